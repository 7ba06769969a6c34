TOP_BUILD ?= build/rqa_top
TOP_FLOW := flow/rqa_top
TOP_SDC := constraints/rqa_top_common.sdc constraints/rqa_top_func.sdc constraints/rqa_top_shift.sdc
TOP_CORES ?= 4
OPENROAD ?= openroad
YOSYS ?= yosys
SIGNOFF ?= signoff

# The slice abstract comes from the slice's most advanced database under build/rqa_slice.
SLICE_ODB ?= $(firstword $(foreach stage,final route cts place floorplan,$(wildcard build/rqa_slice/*$(stage)*.odb)))
TOP_SCAN := $(TOP_FLOW)/scan.tcl flow/lib/scan.tcl
TOP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# STAGE STAMPS
# Each stage is stamped with a hash of its inputs and of the stamps before it, and not with file times,
# because build/ outlives a fresh checkout. Of the setup file, a stage hashes only the sections that it reads.
# $(1) stage, $(2) output, $(3) inputs, $(4) setup sections (a regular expression), $(5) earlier stages, $(6) command.
TOP_SETUP := $(TOP_FLOW)/setup.tcl

define top_stage
	@mkdir -p $(TOP_BUILD)/logs
	@hash=$$( { echo "$(3) $(strip $(4))"; cat $(3) $(foreach stage,$(5),$(TOP_BUILD)/$(stage).stamp); \
	  awk '/^# [A-Z ]+$$/ {keep = substr($$0, 3) ~ /^($(strip $(4)))$$/; next} keep' $(TOP_SETUP); } | sha256sum | cut -c1-16) && \
	if [ -f $(2) ] && [ "$$(cat $(TOP_BUILD)/$(1).stamp 2>/dev/null)" = "$$hash" ]; then \
		echo "top $(1): up to date"; \
	else \
		echo "top $(1): running, log in $(TOP_BUILD)/logs/$(1).log"; \
		rm -f $(TOP_BUILD)/$(1).stamp; \
		( $(6) ) > $(TOP_BUILD)/logs/$(1).log 2>&1 || { tail -30 $(TOP_BUILD)/logs/$(1).log; exit 1; }; \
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
	$(call top_stage,abstract,$(TOP_BUILD)/slice/rqa_slice.lef,$(SLICE_ODB) $(wildcard $(basename $(SLICE_ODB)).spef) $(TOP_FLOW)/slice_abstract.tcl,\
		DESIGN|PLATFORM,,\
		for corner in SS TT FF; do SLICE_ODB=$(SLICE_ODB) CORNER=$$corner $(TOP_OPENROAD) $(TOP_FLOW)/slice_abstract.tcl || exit 1; done)
endif

top-synth:
	$(call top_stage,synth,$(TOP_BUILD)/1_synth.v,$(TOP_RTL) $(TOP_FLOW)/synth.tcl,DESIGN|PLATFORM|SYNTHESIS,,\
		TOP_BUILD=$(TOP_BUILD) TOP_RTL="$(TOP_RTL)" $(YOSYS) -c $(TOP_FLOW)/synth.tcl)
	@grep -E "^SYNTH" $(TOP_BUILD)/logs/synth.log

top-floorplan: top-synth top-abstract
	$(call top_stage,floorplan,$(TOP_BUILD)/2_floorplan.odb,$(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pdn.tcl $(TOP_SCAN) $(TOP_SDC),\
		DESIGN|PLATFORM|FLOORPLAN|SCAN,synth abstract,\
		$(TOP_OPENROAD) $(TOP_FLOW)/floorplan.tcl)
	@grep -E "^(DIE|SPINE|REGION)" $(TOP_BUILD)/logs/floorplan.log

top-place: top-floorplan
	$(call top_stage,place,$(TOP_BUILD)/3_place.odb,$(TOP_FLOW)/place.tcl $(TOP_SCAN) $(TOP_SDC),\
		DESIGN|PLATFORM|SYNTHESIS|PLACEMENT|CLOCK|SCAN,floorplan,\
		$(TOP_OPENROAD) $(TOP_FLOW)/place.tcl)
	@grep -E "^PLACED" $(TOP_BUILD)/logs/place.log

top-htree: top-place
	$(call top_stage,htree,$(TOP_BUILD)/4_htree.odb,$(TOP_FLOW)/htree.tcl $(TOP_FLOW)/htree_balance.tcl $(TOP_FLOW)/clock_figures.tcl \
		$(TOP_SDC),DESIGN|PLATFORM|SYNTHESIS|FLOORPLAN|CLOCK,place,\
		$(TOP_OPENROAD) $(TOP_FLOW)/htree.tcl && SLICE_ODB=$(SLICE_ODB) $(TOP_OPENROAD) $(TOP_FLOW)/htree_balance.tcl)
	@grep -E "^(HTREE|BALANCE|SKEW)" $(TOP_BUILD)/logs/htree.log
	@$(MAKE) --no-print-directory top-tap-report TAP_STAGE=4_htree

# TAP REPORT
# The spread of the eight tap arrivals at SS and FF, on the tree's database or, with TAP_STAGE=6_final, on the
# extracted layout. It fails above the limit, on either corner.
TAP_STAGE ?= 4_htree
.PHONY: top-tap-report top-tap-bad
top-tap-report:
	@status=0; for corner in SS FF; do \
		spef=$(TOP_BUILD)/$(TAP_STAGE)_$$corner.spef; \
		CORNER=$$corner TAP_ODB=$(TOP_BUILD)/$(TAP_STAGE).odb TAP_REPORT=$(TOP_BUILD)/$(TAP_STAGE).tap_$$corner.txt \
		  TAP_SPEF=$$(test -f $$spef && echo $$spef) $(TOP_OPENROAD) $(TOP_FLOW)/tap_report.tcl \
		  > $(TOP_BUILD)/logs/tap_report_$(TAP_STAGE)_$$corner.log 2>&1 || status=1; \
		grep -E "^(spread|TAP)" $(TOP_BUILD)/logs/tap_report_$(TAP_STAGE)_$$corner.log \
		  || tail -5 $(TOP_BUILD)/logs/tap_report_$(TAP_STAGE)_$$corner.log; \
	done; exit $$status

# The bad input moves tap 2 up the spine. The target passes only when the tap report fails on it for the spread.
top-tap-bad:
	@mkdir -p $(TOP_BUILD)/tests $(TOP_BUILD)/logs
	TAP_IN=$(TOP_BUILD)/4_htree.odb TAP_OUT=$(TOP_BUILD)/tests/4_htree_tap_moved.odb \
	  $(TOP_OPENROAD) tests/cases/top_tap_moved.tcl > $(TOP_BUILD)/logs/tap_bad_edit.log 2>&1
	@if CORNER=SS TAP_ODB=$(TOP_BUILD)/tests/4_htree_tap_moved.odb TAP_REPORT=$(TOP_BUILD)/tests/tap_moved_SS.txt \
	  $(TOP_OPENROAD) $(TOP_FLOW)/tap_report.tcl > $(TOP_BUILD)/logs/tap_bad.log 2>&1; then \
		echo "tap report passed a moved tap"; exit 1; \
	fi; \
	cat $(TOP_BUILD)/tests/tap_moved_SS.txt; grep -q "^TAP SPREAD FAIL" $(TOP_BUILD)/logs/tap_bad.log || \
	  { echo "tap report stopped without judging the spread"; tail -5 $(TOP_BUILD)/logs/tap_bad.log; exit 1; }; \
	grep "^TAP SPREAD FAIL" $(TOP_BUILD)/logs/tap_bad.log

.PHONY: top-groute top-route top-eco top-final top-gds top-signoff
top-groute: top-htree
	$(call top_stage,route,$(TOP_BUILD)/5_1_grt.odb,$(TOP_FLOW)/route.tcl $(TOP_SDC),DESIGN|PLATFORM|SYNTHESIS|CLOCK|ROUTING,htree,\
		$(TOP_OPENROAD) $(TOP_FLOW)/route.tcl)
	@grep -E "^SLACK|GRT-0096|Total overflow" $(TOP_BUILD)/logs/route.log

# Detailed routing and fillers, restartable from the global route's database.
top-route: top-groute
	$(call top_stage,droute,$(TOP_BUILD)/5_route.odb,$(TOP_FLOW)/droute.tcl,DESIGN|PLATFORM|ROUTING,route,\
		$(TOP_OPENROAD) $(TOP_FLOW)/droute.tcl)
	@grep -E "^ROUTED|DRT-0199" $(TOP_BUILD)/logs/droute.log | tail -3

# ECO on the routed top: slew and hold repair against its extraction, and routing of the changed nets. A second
# round repairs the slew and capacitance that the routed ECO still misses, and ends at once when there is none.
# A detailed route that stops on DRT-1231 frees the pin's net and asks for a new session (exit code 3).
TOP_ECO_ROUTE = for attempt in 1 2 3; do \
	$(TOP_OPENROAD) $(TOP_FLOW)/eco_route.tcl > $(TOP_BUILD)/logs/eco_route.log 2>&1; status=$$?; \
	cat $(TOP_BUILD)/logs/eco_route.log; test $$status -eq 3 || break; \
	done; test $$status -eq 0
top-eco: top-route
	$(call top_stage,eco,$(TOP_BUILD)/5_3_eco.odb,$(TOP_FLOW)/eco_extract.tcl $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/eco_route.tcl \
		$(TOP_FLOW)/net_names.tcl $(TOP_SDC),DESIGN|PLATFORM|CLOCK|ROUTING|ECO|FINISH,droute,\
		$(TOP_OPENROAD) $(TOP_FLOW)/eco_extract.tcl && $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl && $(TOP_ECO_ROUTE) && \
		ECO_ROUND=2 $(TOP_OPENROAD) $(TOP_FLOW)/eco_extract.tcl && \
		{ ECO_ROUND=2 $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl; status=$$?; test $$status -eq 4 || \
		{ test $$status -eq 0 && $(TOP_ECO_ROUTE); }; })
	@grep -E "^ECO" $(TOP_BUILD)/logs/eco.log

top-final: top-eco
	$(call top_stage,final,$(TOP_BUILD)/6_final.odb,$(TOP_FLOW)/final.tcl $(TOP_FLOW)/net_names.tcl $(TOP_SDC),DESIGN|PLATFORM|ROUTING|FINISH,eco,\
		$(TOP_OPENROAD) $(TOP_FLOW)/final.tcl)
	@grep -E "^FINAL" $(TOP_BUILD)/logs/final.log
	@$(MAKE) --no-print-directory top-tap-report TAP_STAGE=6_final
	@$(MAKE) --no-print-directory top-gds

# GDS
# The routed top's DEF is streamed with the cells' GDS and the slice's own. The SRAM macros inside the slice have
# no layout in the kit, so their cells may stay empty.
SLICE_GDS ?= build/rqa_slice/6_final.gds
TOP_GDS_CELLS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_BUILD)/slice/rqa_slice.lef

top-gds:
	@test -f $(SLICE_GDS) || { echo "top gds: $(SLICE_GDS) does not exist yet, so the top's GDS can't be completed"; exit 1; }
	$(call top_stage,gds,$(TOP_BUILD)/6_final.gds,$(SLICE_GDS) $(TOP_BUILD)/6_final.def,DESIGN,final,\
		$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		  --output $(TOP_BUILD)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD) && \
		GDS_ALLOW_EMPTY="fake.*" klayout -zz -rd design_name=rqa_top -rd in_def=$(TOP_BUILD)/6_final.def \
		  -rd in_files="$(TOP_GDS_CELLS) $(SLICE_GDS)" -rd seal_file="" -rd layer_map="" \
		  -rd out_file=$(TOP_BUILD)/6_final.gds -rd tech_file=$(TOP_BUILD)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py)
	@grep -E "ERROR|All LEF cells|No orphan" $(TOP_BUILD)/logs/gds.log

# FEED POINTS
# Sign-off's IR check feeds the top's grid at the bumps. The points follow the M9 straps of the routed top.
.PHONY: bump-sources
bump-sources:
	ODB=$(TOP_BUILD)/6_final.odb OUT=signoff/rqa_top.bumps.toml $(TOP_OPENROAD) scripts/bump_sources.tcl | grep "^BUMPS"

top-signoff:
	$(SIGNOFF) run signoff/rqa_top.toml -j $(TOP_CORES) --out build/signoff_top > build/signoff_top.log 2>&1; \
	  status=$$?; tail -40 build/signoff_top.log; exit $$status

top-early: top-synth
	$(SIGNOFF) run signoff/rqa_top.toml -j $(TOP_CORES) --early $(TOP_BUILD)/1_synth.v --out build/signoff_early_top
