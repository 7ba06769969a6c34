# STAGE POWER
# The slice's power at TT on one stage's database, with the activity of slice 0 in the bench's workload.
# POWER_BENCH_ROOT holds the RTL and bench that the database was built from.
STAGE ?= 4_cts
POWER_WINDOW ?= throughput
POWER_BENCH_ROOT ?= .
POWER_SPEF ?=
POWER_THREADS ?= 4
POWER_ODB = $(SLICE_BUILD)/$(STAGE).odb
POWER_WORK = $(SLICE_BUILD)/power/$(STAGE)_$(POWER_WINDOW)
POWER_REPORT ?= $(SLICE_BUILD)/reports/$(STAGE)_power.txt
POWER_ENV = ODB=$(POWER_ODB) VCD=$(POWER_WORK)/activity.vcd SHADOW_LOG=$(POWER_WORK)/simulation.log SPEF=$(POWER_SPEF)

.PHONY: slice-power slice-power-bad
slice-power: $(POWER_REPORT)

# The stage's database is only read here, never rebuilt, so the dump follows its content through a stamp.
$(POWER_WORK)/activity.stamp: FORCE
	$(call refresh_stamp,$@,$(POWER_ODB) tb/power_shadow.sv tb/power_shadow.vlt scripts/slice_power.sh \
	  scripts/power_netlist.tcl scripts/power_names.tcl,,$(SLICE_SETUP),$(POWER_WINDOW) $(POWER_BENCH_ROOT))

$(POWER_WORK)/activity.vcd: $(POWER_WORK)/activity.stamp
	$(call run_stage,POWER_WINDOW=$(POWER_WINDOW) BENCH_ROOT=$(POWER_BENCH_ROOT) POWER_THREADS=$(POWER_THREADS) \
	  scripts/slice_power.sh $(POWER_ODB) $(POWER_WORK),$(POWER_WORK)/activity.log)

$(POWER_REPORT): $(POWER_WORK)/activity.vcd flow/rqa_slice/power_report.tcl scripts/power_names.tcl
	$(call run_stage,$(POWER_ENV) REPORT=$@ $(OPENROAD) -exit -no_init -no_splash -threads $(POWER_THREADS) \
	  flow/rqa_slice/power_report.tcl,$(POWER_WORK)/report.log)
	@cat $@

# Passes only when the report refuses a dump scope that holds none of the slice's cells.
slice-power-bad: $(POWER_WORK)/activity.vcd
	@if $(POWER_ENV) REPORT=$(POWER_WORK)/bad_scope.txt VCD_SCOPE=power_shadow/bench \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(POWER_THREADS) flow/rqa_slice/power_report.tcl \
	  > $(POWER_WORK)/bad_scope.log 2>&1; then \
	  echo "FAIL the power report passed with the bench's scope"; exit 1; \
	elif grep -q 'pins (.*) took their activity from the dump in scope .* or the clock' $(POWER_WORK)/bad_scope.log; then \
	  grep -m1 'Error' $(POWER_WORK)/bad_scope.log; echo "pass the power report failed as it must"; \
	else \
	  tail -n 20 $(POWER_WORK)/bad_scope.log; echo "FAIL the power report stopped without its verdict"; exit 1; \
	fi

# POWER TABLE
# The table of sign-off's power by kind and unit must refuse an instance table without a leakage column.
.PHONY: power-table-bad
power-table-bad:
	$(PYTHON) scripts/power_table.py tests/cases/power_table_missing_column.tsv build/signoff/rqa_slice/activity/activity.tcl \
	  $(SLICE_BUILD)/6_final.v build/signoff/rqa_slice/report.json $(FLOW_HOME)/platforms/asap7/lib/NLDM
