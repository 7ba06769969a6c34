TOP_BUILD ?= build/rqa_top
TOP_FLOW := flow/rqa_top
TOP_SDC := constraints/rqa_top_common.sdc constraints/rqa_top_func.sdc constraints/rqa_top_shift.sdc
TOP_CORES ?= 4
OPENROAD ?= openroad
YOSYS ?= yosys
SIGNOFF ?= signoff

# The slice abstract comes from the slice's most advanced database under build/rqa_slice.
SLICE_ODB ?= $(firstword $(foreach stage,final route cts place floorplan,$(wildcard build/rqa_slice/*$(stage)*.odb)))
TOP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# STAGE STAMPS
# Each stage is stamped with a hash of its inputs and of the stamps before it, and not with file times,
# because build/ outlives a fresh checkout. $(1) stage, $(2) output, $(3) inputs, $(4) earlier stages, $(5) command.
define top_stage
	@mkdir -p $(TOP_BUILD)/logs
	@hash=$$( { echo "$(3)"; cat $(3) $(foreach stage,$(4),$(TOP_BUILD)/$(stage).stamp); } | sha256sum | cut -c1-16) && \
	if [ -f $(2) ] && [ "$$(cat $(TOP_BUILD)/$(1).stamp 2>/dev/null)" = "$$hash" ]; then \
		echo "top $(1): up to date"; \
	else \
		echo "top $(1): running, log in $(TOP_BUILD)/logs/$(1).log"; \
		rm -f $(TOP_BUILD)/$(1).stamp; \
		( $(5) ) > $(TOP_BUILD)/logs/$(1).log 2>&1 || { tail -30 $(TOP_BUILD)/logs/$(1).log; exit 1; }; \
		echo "$$hash" > $(TOP_BUILD)/$(1).stamp; \
	fi
endef

TOP_OPENROAD = NUM_CORES=$(TOP_CORES) TOP_BUILD=$(TOP_BUILD) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit

.PHONY: top-abstract top-synth top-floorplan top-place top-htree top-early

# While the slice is being rebuilt, the views made from its last database stand.
top-abstract:
ifeq ($(SLICE_ODB),)
	@test -f $(TOP_BUILD)/slice/rqa_slice.lef || { echo "top abstract: no slice database under build/rqa_slice"; exit 1; }
	@echo "top abstract: no slice database under build/rqa_slice, keeping the views in $(TOP_BUILD)/slice"
else
	$(call top_stage,abstract,$(TOP_BUILD)/slice/rqa_slice.lef,$(SLICE_ODB) $(TOP_FLOW)/slice_abstract.tcl $(TOP_FLOW)/setup.tcl,,\
		for corner in SS TT FF; do SLICE_ODB=$(SLICE_ODB) CORNER=$$corner $(TOP_OPENROAD) $(TOP_FLOW)/slice_abstract.tcl || exit 1; done)
endif

top-synth:
	$(call top_stage,synth,$(TOP_BUILD)/1_synth.v,$(TOP_RTL) $(TOP_FLOW)/synth.tcl $(TOP_FLOW)/setup.tcl,,\
		TOP_BUILD=$(TOP_BUILD) TOP_RTL="$(TOP_RTL)" $(YOSYS) -c $(TOP_FLOW)/synth.tcl)
	@grep -E "^SYNTH" $(TOP_BUILD)/logs/synth.log

top-floorplan: top-synth top-abstract
	$(call top_stage,floorplan,$(TOP_BUILD)/2_floorplan.odb,$(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/setup.tcl $(TOP_SDC),synth abstract,\
		$(TOP_OPENROAD) $(TOP_FLOW)/floorplan.tcl)
	@grep -E "^(DIE|SPINE|REGION)" $(TOP_BUILD)/logs/floorplan.log

top-place: top-floorplan
	$(call top_stage,place,$(TOP_BUILD)/3_place.odb,$(TOP_FLOW)/place.tcl $(TOP_FLOW)/setup.tcl $(TOP_SDC),floorplan,\
		$(TOP_OPENROAD) $(TOP_FLOW)/place.tcl)
	@grep -E "^PLACED" $(TOP_BUILD)/logs/place.log

top-htree: top-place
	$(call top_stage,htree,$(TOP_BUILD)/4_htree.odb,$(TOP_FLOW)/htree.tcl $(TOP_FLOW)/tap_report.tcl $(TOP_FLOW)/setup.tcl $(TOP_SDC),place,\
		$(TOP_OPENROAD) $(TOP_FLOW)/htree.tcl)
	@status=0; for corner in SS FF; do \
		rm -f $(TOP_BUILD)/tap_report_$$corner.txt; \
		CORNER=$$corner $(TOP_OPENROAD) $(TOP_FLOW)/tap_report.tcl > $(TOP_BUILD)/logs/tap_report_$$corner.log 2>&1 || status=1; \
		cat $(TOP_BUILD)/tap_report_$$corner.txt 2>/dev/null || tail -20 $(TOP_BUILD)/logs/tap_report_$$corner.log; \
	done; exit $$status

top-early: top-synth
	$(SIGNOFF) run signoff/rqa_top.toml -j $(TOP_CORES) --early $(TOP_BUILD)/1_synth.v --out build/signoff_early_top
