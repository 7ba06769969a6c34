HANDOFF_DIR ?= build/handoff
HANDOFF_SLICE_BUILD ?= build/rqa_slice
HANDOFF_TOP_BUILD ?= build/rqa_top
HANDOFF_SLICE_ODB := $(HANDOFF_SLICE_BUILD)/6_final.odb
HANDOFF_TOP_ODB := $(HANDOFF_TOP_BUILD)/6_final.odb
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_OPENROAD := NUM_CORES=1 QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash -threads 1
HANDOFF_LEVELS ?= slice top
HANDOFF_CASE ?= tests/cases/handoff_empty_ff_liberty.sh

# The final databases and the flow's files beside them are named as plain files and never as prerequisites, so
# that nothing here starts a stage of the flow. A view is written again when it is missing or older than any of
# its sources.
# $(1) view, $(2) its sources.
define handoff_stale
{ [ ! -s $(1) ] || [ -n "$$(find $(2) -newer $(1))" ]; }
endef

# $(1) level, $(2) final database, $(3) the files that must stand beside it.
define handoff_inputs
@for input in $(2) $(3); do \
  test -s $$input || { echo "FAIL handoff $(1): $$input is missing or empty; make $(1)-final writes it"; exit 1; }; \
done
endef

# $(1) flow file, $(2) view.
define handoff_copy
@if $(call handoff_stale,$(2),$(1)); then cp $(1) $(2).part && mv $(2).part $(2) && echo "handoff: $(2) from $(1)"; \
else echo "handoff: $(2) up to date"; fi
endef

.PHONY: handoff handoff-slice handoff-top handoff-check handoff-bad

handoff: handoff-slice handoff-top
	@scripts/handoff_check.sh $(HANDOFF_DIR) slice top

# SLICE
HANDOFF_SLICE_SOURCES := $(HANDOFF_SLICE_ODB) $(HANDOFF_SLICE_BUILD)/6_final.spef
handoff-slice:
	$(call handoff_inputs,slice,$(HANDOFF_SLICE_ODB),$(addprefix $(HANDOFF_SLICE_BUILD)/6_final.,gds v spef))
	@mkdir -p $(HANDOFF_LOGS)
	$(call handoff_copy,$(HANDOFF_SLICE_BUILD)/6_final.gds,$(HANDOFF_DIR)/rqa_slice.gds)
	$(call handoff_copy,$(HANDOFF_SLICE_BUILD)/6_final.v,$(HANDOFF_DIR)/rqa_slice.v)
	$(call handoff_copy,$(HANDOFF_SLICE_BUILD)/6_final.spef,$(HANDOFF_DIR)/rqa_slice.spef)

# The abstract and the timing models come from the top's own script, one session for each corner, SS with the LEF.
	@for corner in SS TT FF; do \
	  views=$(HANDOFF_DIR)/rqa_slice_$$corner.lib; \
	  [ $$corner = SS ] && views="$$views $(HANDOFF_DIR)/rqa_slice.lef"; \
	  stale=0; for view in $$views; do \
	    $(call handoff_stale,$$view,$(HANDOFF_SLICE_SOURCES) flow/rqa_top/slice_abstract.tcl) && stale=1; \
	  done; \
	  if [ $$stale = 1 ]; then \
	    SLICE_ODB=$(HANDOFF_SLICE_ODB) SLICE_VIEWS=$(HANDOFF_DIR) CORNER=$$corner \
	      $(HANDOFF_OPENROAD) flow/rqa_top/slice_abstract.tcl > $(HANDOFF_LOGS)/slice_abstract_$$corner.log 2>&1 \
	      || { tail -5 $(HANDOFF_LOGS)/slice_abstract_$$corner.log; rm -f $$views; exit 1; }; \
	    grep "^ABSTRACT" $(HANDOFF_LOGS)/slice_abstract_$$corner.log; \
	  else echo "handoff: $$views up to date"; fi; \
	done

	@for mode in func shift; do \
	  sdc=$(HANDOFF_DIR)/rqa_slice_$$mode.sdc; \
	  if $(call handoff_stale,$$sdc,$(HANDOFF_SLICE_SOURCES) constraints/rqa_slice.sdc flow/lib/handoff_views.tcl); then \
	    LEVEL=slice MODE=$$mode OUT_DIR=$(HANDOFF_DIR) ODB=$(HANDOFF_SLICE_ODB) SPEF=$(HANDOFF_SLICE_BUILD)/6_final.spef \
	      $(HANDOFF_OPENROAD) flow/lib/handoff_views.tcl > $(HANDOFF_LOGS)/slice_$$mode.log 2>&1 \
	      || { tail -5 $(HANDOFF_LOGS)/slice_$$mode.log; rm -f $$sdc; exit 1; }; \
	    grep "^HANDOFF" $(HANDOFF_LOGS)/slice_$$mode.log; \
	  else echo "handoff: $$sdc up to date"; fi; \
	done
	@scripts/handoff_check.sh $(HANDOFF_DIR) slice

# TOP
# Its timing session reads the slice's SS model from the hand-off itself. The extraction rules have one corner, so
# the flow's SS and FF files must hold the same parasitics, and one of them is handed over.
HANDOFF_TOP_SOURCES := $(HANDOFF_TOP_ODB) $(HANDOFF_TOP_BUILD)/6_final_SS.spef $(HANDOFF_DIR)/rqa_slice_SS.lib
handoff-top: handoff-slice
	$(call handoff_inputs,top,$(HANDOFF_TOP_ODB),$(addprefix $(HANDOFF_TOP_BUILD)/6_final,.gds .v _SS.spef _FF.spef))
	@cmp -s <(grep -v '^\*DATE' $(HANDOFF_TOP_BUILD)/6_final_SS.spef) <(grep -v '^\*DATE' $(HANDOFF_TOP_BUILD)/6_final_FF.spef) \
	  || { echo "FAIL handoff top: the SS and FF parasitics differ, so one SPEF can't serve every corner"; exit 1; }
	$(call handoff_copy,$(HANDOFF_TOP_BUILD)/6_final.gds,$(HANDOFF_DIR)/rqa_top.gds)
	$(call handoff_copy,$(HANDOFF_TOP_BUILD)/6_final.v,$(HANDOFF_DIR)/rqa_top.v)
	$(call handoff_copy,$(HANDOFF_TOP_BUILD)/6_final_SS.spef,$(HANDOFF_DIR)/rqa_top.spef)

	@for mode in func shift; do \
	  sdc=$(HANDOFF_DIR)/rqa_top_$$mode.sdc; \
	  lef=$$([ $$mode = func ] && echo $(HANDOFF_DIR)/rqa_top.lef); \
	  if $(call handoff_stale,$$sdc,$(HANDOFF_TOP_SOURCES) constraints/rqa_top_$$mode.sdc constraints/rqa_top_common.sdc flow/lib/handoff_views.tcl) \
	    || { [ -n "$$lef" ] && $(call handoff_stale,$$lef,$(HANDOFF_TOP_ODB) flow/lib/handoff_views.tcl); }; then \
	    LEVEL=top MODE=$$mode OUT_DIR=$(HANDOFF_DIR) LEF=$$lef ODB=$(HANDOFF_TOP_ODB) SPEF=$(HANDOFF_TOP_BUILD)/6_final_SS.spef \
	      SLICE_LIB=$(HANDOFF_DIR)/rqa_slice_SS.lib \
	      $(HANDOFF_OPENROAD) flow/lib/handoff_views.tcl > $(HANDOFF_LOGS)/top_$$mode.log 2>&1 \
	      || { tail -5 $(HANDOFF_LOGS)/top_$$mode.log; rm -f $$sdc $$lef; exit 1; }; \
	    grep "^HANDOFF" $(HANDOFF_LOGS)/top_$$mode.log; \
	  else echo "handoff: $$sdc$${lef:+ and $$lef} up to date"; fi; \
	done
	@scripts/handoff_check.sh $(HANDOFF_DIR) top

# CHECK
# Every view of the named levels must be there and not empty. HANDOFF_DIR can name any folder.
handoff-check:
	@scripts/handoff_check.sh $(HANDOFF_DIR) $(HANDOFF_LEVELS)

# Must fail: a copy of the slice's views with the FF timing model empty.
handoff-bad:
	@test -s $(HANDOFF_DIR)/rqa_slice.gds || { echo "FAIL handoff-bad: no slice views in $(HANDOFF_DIR) to copy"; exit 1; }
	@$(HANDOFF_CASE) $(HANDOFF_DIR) build/handoff_bad
	@scripts/handoff_check.sh build/handoff_bad slice

# SLICE PIN TABLE
# The integration notes carry the slice's pins as its final database places them.
.PHONY: slice-pin-table
slice-pin-table:
	@test -s $(HANDOFF_SLICE_ODB) || { echo "FAIL slice pin table: $(HANDOFF_SLICE_ODB) is missing or empty"; exit 1; }
	ODB=$(HANDOFF_SLICE_ODB) DOCUMENT=doc/integration.rst $(HANDOFF_OPENROAD) scripts/slice_pin_table.tcl | grep "^PINS"
