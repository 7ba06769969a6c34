FLAT_DIR ?= build/flat
STA ?= sta
OPENROAD ?= openroad

# Inputs are the final views by default. FLAT_SOURCE=cts or placed times the trees or the placement while the
# routed views are not there yet, with netlists and estimated parasitics written from those databases.
FLAT_SOURCE ?= final
ifeq ($(FLAT_SOURCE),final)
FLAT_SLICE_ODB ?= build/rqa_slice/6_final.odb
FLAT_TOP_ODB ?= build/rqa_top/6_final.odb
FLAT_SLICE_NETLIST ?= build/rqa_slice/6_final.v
FLAT_TOP_NETLIST ?= build/rqa_top/6_final.v
# CORNER in a SPEF name is replaced by SS or FF. The slice writes one SPEF for both.
FLAT_SLICE_SPEF ?= build/rqa_slice/6_final.spef
FLAT_TOP_SPEF ?= build/rqa_top/6_final_CORNER.spef
FLAT_TREE ?= 1
FLAT_IR_SLICE_SPEF ?= $(FLAT_SLICE_SPEF)
FLAT_IR_TOP_SPEF ?= $(subst CORNER,SS,$(FLAT_TOP_SPEF))
else
FLAT_SLICE_ODB ?= build/rqa_slice/$(if $(filter cts,$(FLAT_SOURCE)),4_cts,3_place).odb
FLAT_TOP_ODB ?= build/rqa_top/$(if $(filter cts,$(FLAT_SOURCE)),4_htree,3_place).odb
FLAT_VIEWS := $(FLAT_DIR)/$(FLAT_SOURCE)
FLAT_SLICE_NETLIST := $(FLAT_VIEWS)/rqa_slice/$(basename $(notdir $(FLAT_SLICE_ODB))).v
FLAT_TOP_NETLIST := $(FLAT_VIEWS)/rqa_top/$(basename $(notdir $(FLAT_TOP_ODB))).v
FLAT_SLICE_SPEF := $(FLAT_SLICE_NETLIST:.v=.spef)
FLAT_TOP_SPEF := $(FLAT_TOP_NETLIST:.v=.spef)
FLAT_TREE ?= $(if $(filter cts,$(FLAT_SOURCE)),1,0)
endif
FLAT_REPORTS := $(FLAT_DIR)/$(FLAT_SOURCE)

# One corner in each sta session, because with several loaded the fast view gets slow delays.
# $(1) mode, $(2) corner, $(3) report folder, $(4) bad input or nothing.
define flat_session
MODE=$(1) CORNER=$(2) TREE=$(FLAT_TREE) REPORT_DIR=$(3) CASE=$(4) \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
  TOP_SPEF=$(subst CORNER,$(2),$(FLAT_TOP_SPEF)) SLICE_SPEF=$(subst CORNER,$(2),$(FLAT_SLICE_SPEF)) \
  timeout 3600 $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl > $(3)/flat_$(1)_$(2).log 2>&1
endef

.PHONY: flat-views flat-timing flat-timing-bad flat-clocks-bad flat-unconstrained-bad flat-link-bad flat-ir flat-ir-bad flat-checks

# ESTIMATED VIEWS
# The databases are named as plain files, never as prerequisites, so that no stage of the flow is run from here.
flat-views:
ifneq ($(FLAT_SOURCE),final)
	@for level in slice top; do \
	  if [ $$level = slice ]; then odb=$(FLAT_SLICE_ODB); netlist=$(FLAT_SLICE_NETLIST); lib=; \
	  else odb=$(FLAT_TOP_ODB); netlist=$(FLAT_TOP_NETLIST); lib=build/rqa_top/slice/rqa_slice_SS.lib; fi; \
	  test -f $$odb || { echo "FAIL flat views: no $$odb"; exit 1; }; \
	  if [ ! -f $$netlist ] || [ $$odb -nt $$netlist ]; then \
	    mkdir -p $$(dirname $$netlist); \
	    echo "flat views: writing $$netlist and its estimated SPEF from $$odb"; \
	    ODB=$$odb OUT_DIR=$$(dirname $$netlist) SLICE_LIB=$$lib \
	      $(OPENROAD) -exit -no_init -no_splash scripts/flat_estimated_views.tcl > $$(dirname $$netlist)/views.log 2>&1 \
	      || { tail -5 $$(dirname $$netlist)/views.log; exit 1; }; \
	  fi; \
	done
endif

# FLAT TIMING AND CLOCK FIGURES
# Two sessions run at once, each on one core.
flat-timing: flat-views
	@mkdir -p $(FLAT_REPORTS)
	@status=0; \
	for mode in func shift; do \
	  ( $(call flat_session,$${mode},SS,$(FLAT_REPORTS),) ) & first=$$!; \
	  ( $(call flat_session,$${mode},FF,$(FLAT_REPORTS),) ) & second=$$!; \
	  wait $$first || status=1; \
	  wait $$second || status=1; \
	done; \
	for mode in func shift; do for corner in SS FF; do \
	  grep -E "^(FAIL|FLAT)" $(FLAT_REPORTS)/flat_$${mode}_$$corner.txt 2>/dev/null \
	    || { echo "FAIL flat $$mode $$corner left no report, see $(FLAT_REPORTS)/flat_$${mode}_$$corner.log"; status=1; }; \
	done; done; \
	exit $$status

# Must fail: slice 1's clock arrives 400 ps late.
flat-timing-bad: flat-views
	@mkdir -p $(FLAT_REPORTS)/bad
	$(call flat_session,func,FF,$(FLAT_REPORTS)/bad,tests/cases/flat_late_tap_1.tcl) \
	  || { grep -E "^(FAIL|FLAT)" $(FLAT_REPORTS)/bad/flat_func_FF.txt; exit 1; }

# Must fail: slice 5's tap is 30 ps slow.
flat-clocks-bad: flat-views
	@mkdir -p $(FLAT_REPORTS)/bad_tap
	$(call flat_session,func,SS,$(FLAT_REPORTS)/bad_tap,tests/cases/flat_slow_tap_5.tcl) \
	  || { grep -E "^(FAIL|FLAT)" $(FLAT_REPORTS)/bad_tap/flat_func_SS.txt; exit 1; }

# Must fail: the grant byte inputs lose their constraint in func mode.
flat-unconstrained-bad: flat-views
	@mkdir -p $(FLAT_REPORTS)/bad_unconstrained
	$(call flat_session,func,SS,$(FLAT_REPORTS)/bad_unconstrained,tests/cases/flat_unconstrained_grant.tcl) \
	  || { grep -E "^(FAIL|FLAT)" $(FLAT_REPORTS)/bad_unconstrained/flat_func_SS.txt; exit 1; }

# Must fail: the slice netlist holds no rqa_slice, so the eight slices stay unlinked.
flat-link-bad: FLAT_SLICE_NETLIST := tests/cases/flat_slice_renamed.v
flat-link-bad:
	@mkdir -p $(FLAT_REPORTS)/bad_link
	$(call flat_session,func,FF,$(FLAT_REPORTS)/bad_link,) \
	  || { grep -E "^(FAIL|FLAT)" $(FLAT_REPORTS)/bad_link/flat_func_FF.txt; exit 1; }

# STATIC IR DROP
# The slice runs first: the top takes its power, and the sum takes its drop.
# $(1) report folder, $(2) and $(3) bad inputs of the slice and of the top, or nothing.
define ir_levels
mkdir -p $(1); status=0; \
LEVEL=slice TREE=$(FLAT_TREE) REPORT_DIR=$(1) ODB=$(FLAT_SLICE_ODB) TOP_ODB=$(FLAT_TOP_ODB) SPEF=$(FLAT_IR_SLICE_SPEF) CASE=$(2) \
  timeout 3600 $(OPENROAD) -exit -no_init -no_splash -threads 2 scripts/flat_ir.tcl > $(1)/ir_slice.log 2>&1 || status=1; \
LEVEL=top TREE=$(FLAT_TREE) REPORT_DIR=$(1) ODB=$(FLAT_TOP_ODB) SPEF=$(FLAT_IR_TOP_SPEF) CASE=$(3) \
  SLICE_LIB=build/rqa_top/slice/rqa_slice_TT.lib \
  SLICE_FIGURES=$(1)/ir_slice.txt \
  timeout 3600 $(OPENROAD) -exit -no_init -no_splash -threads 2 scripts/flat_ir.tcl > $(1)/ir_top.log 2>&1 || status=1; \
cat $(1)/ir_slice.txt $(1)/ir_top.txt 2>/dev/null | grep -E "^(pass|FAIL|IR|VDD|VSS|slice power|top power)" \
  || { echo "FAIL the IR check left no report, see $(1)/ir_slice.log and $(1)/ir_top.log"; status=1; }; \
exit $$status
endef

flat-ir:
	@$(call ir_levels,$(FLAT_REPORTS)/ir,,)

# Must fail at both levels: the slice is fed only along its north edge, and the top only from its north band.
flat-ir-bad:
	@$(call ir_levels,$(FLAT_REPORTS)/ir_bad,tests/cases/ir_slice_north_feed.tcl,tests/cases/ir_top_north_bumps.tcl)

flat-checks: flat-timing flat-ir

# SLICE BUDGETS BY PLACEMENT
# Each of the eight slice copies against the slice's own port budgets, on the same flat views. The slice's views can
# be named apart, for example the final slice under a top that has only its tree.
BUDGET_SLICE_NETLIST ?= $(FLAT_SLICE_NETLIST)
BUDGET_SLICE_SPEF ?= $(FLAT_SLICE_SPEF)
BUDGET_REPORTS ?= $(FLAT_REPORTS)/budget

# $(1) corner, $(2) report folder, $(3) bad input or nothing.
define budget_session
CORNER=$(1) TREE=$(FLAT_TREE) REPORT_DIR=$(2) CASE=$(3) \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) SLICE_NETLIST=$(BUDGET_SLICE_NETLIST) \
  TOP_SPEF=$(subst CORNER,$(1),$(FLAT_TOP_SPEF)) SLICE_SPEF=$(subst CORNER,$(1),$(BUDGET_SLICE_SPEF)) \
  timeout 3600 $(STA) -no_init -no_splash -exit scripts/budget_report.tcl > $(2)/budget_$(1).log 2>&1
endef

.PHONY: budget-report budget-report-bad
budget-report: flat-views
	@mkdir -p $(BUDGET_REPORTS)
	@for view in $(FLAT_TOP_NETLIST) $(BUDGET_SLICE_NETLIST) $(subst CORNER,SS,$(FLAT_TOP_SPEF) $(BUDGET_SLICE_SPEF)); do \
	  test -s $$view || { echo "FAIL budget report: $$view is missing or empty"; exit 1; }; \
	done
	@status=0; \
	( $(call budget_session,SS,$(BUDGET_REPORTS),) ) & first=$$!; \
	( $(call budget_session,FF,$(BUDGET_REPORTS),) ) & second=$$!; \
	wait $$first || status=1; \
	wait $$second || status=1; \
	for corner in SS FF; do \
	  grep -E "^(FAIL|BUDGET)" $(BUDGET_REPORTS)/budget_$$corner.txt 2>/dev/null \
	    || { echo "FAIL budget $$corner left no report, see $(BUDGET_REPORTS)/budget_$$corner.log"; status=1; }; \
	done; \
	exit $$status

# Must fail: the spine wires into slice 5's grant byte pins take 600 ps.
budget-report-bad: flat-views
	@mkdir -p $(BUDGET_REPORTS)/bad
	$(call budget_session,SS,$(BUDGET_REPORTS)/bad,tests/cases/budget_slow_grant_5.tcl) \
	  || { grep -E "^(FAIL|BUDGET)" $(BUDGET_REPORTS)/bad/budget_SS.txt; exit 1; }
