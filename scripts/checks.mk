# OWN CHECKS
# Each check reads the most advanced database of its level unless one is named.
CHECKS_BUILD := build/own_checks
CHECK_SLICE_ODB ?= $(firstword $(wildcard $(foreach stage,6_final 5_route 4_cts 3_place,build/rqa_slice/$(stage).odb)))
CHECK_TOP_ODB ?= $(firstword $(wildcard $(foreach stage,6_final 5_route 4_cts 3_place,build/rqa_top/$(stage).odb)))
CHECK_OPENROAD := openroad -exit -no_init -no_splash
SCAN_CASE ?= tests/cases/scan_link_inverted.tcl
RESET_CASE ?= tests/cases/reset_xcheck_no_main_reset.args
PULSE_CASE ?= tests/cases/reset_pulse_no_edge.args
SCAN_EXIT_CASE ?= tests/cases/scan_exit_stamp_no_reset.tcl

.PHONY: own-checks check-reset check-reset-pulse check-reset-pulse-bad check-scan-slice check-scan-top check-shares-slice check-shares-top
.PHONY: check-reset-bad check-scan-bad check-shares-bad check-bad-inputs check-scan-exit check-scan-exit-bad scan-exit-sweep

own-checks: check-reset check-reset-pulse check-scan-slice check-scan-top check-scan-exit check-shares-slice check-shares-top

# RESET
check-reset:
	scripts/reset_xcheck.sh

check-reset-bad:
	scripts/reset_xcheck.sh $(RESET_CASE)

# A main reset pulse after initialization: grant_ready stays low through the slices' new initialization. The bad
# input is a pulse that spans no rising edge of clk, shorter than the interface note allows.
check-reset-pulse:
	scripts/reset_pulse.sh

check-reset-pulse-bad:
	scripts/reset_pulse.sh $(PULSE_CASE)

# SCAN SHIFT
check-scan-slice:
	@test -n "$(CHECK_SLICE_ODB)" || { echo "FAIL no slice database under build/rqa_slice"; exit 1; }
	scripts/scan_shift_check.sh rqa_slice $(CHECK_SLICE_ODB)

# The top's chains run through the slices, so the slice netlist is simulated inside it.
check-scan-top:
	@test -n "$(CHECK_TOP_ODB)" || { echo "FAIL no top database under build/rqa_top"; exit 1; }
	@test -n "$(CHECK_SLICE_ODB)" || { echo "FAIL no slice database under build/rqa_slice"; exit 1; }
	SCAN_TIMEOUT=7200 scripts/scan_shift_check.sh rqa_top $(CHECK_TOP_ODB) $(CHECK_SLICE_ODB)

check-scan-bad:
	@test -n "$(CHECK_SLICE_ODB)" || { echo "FAIL no slice database under build/rqa_slice"; exit 1; }
	CASE=$(SCAN_CASE) scripts/scan_shift_check.sh rqa_slice $(CHECK_SLICE_ODB)

# SCAN EXIT
# Two copies of the slice's netlist leave scan shift with opposite contents, take the main reset and initialization,
# then the same traffic, and must answer alike. The bad input keeps the top bit of the list's age counter through
# the reset.
check-scan-exit:
	@test -n "$(CHECK_SLICE_ODB)" || { echo "FAIL no slice database under build/rqa_slice"; exit 1; }
	scripts/scan_exit_check.sh $(CHECK_SLICE_ODB)

check-scan-exit-bad:
	@test -n "$(CHECK_SLICE_ODB)" || { echo "FAIL no slice database under build/rqa_slice"; exit 1; }
	CASE=$(SCAN_EXIT_CASE) scripts/scan_exit_check.sh $(CHECK_SLICE_ODB)

# Takes the reset away from one flop at a time and lists which ones the bench sees. A measurement, not a check.
scan-exit-sweep:
	@test -n "$(CHECK_SLICE_ODB)" || { echo "FAIL no slice database under build/rqa_slice"; exit 1; }
	CASE=tests/cases/scan_exit_reset_sweep.tcl scripts/scan_exit_check.sh $(CHECK_SLICE_ODB)

# SLVT AND HOLD-BUFFER SHARES
check-shares-slice:
	@test -n "$(CHECK_SLICE_ODB)" || { echo "FAIL no slice database under build/rqa_slice"; exit 1; }
	ODB=$(CHECK_SLICE_ODB) $(CHECK_OPENROAD) scripts/check_cell_shares.tcl

check-shares-top:
	@test -n "$(CHECK_TOP_ODB)" || { echo "FAIL no top database under build/rqa_top"; exit 1; }
	ODB=$(CHECK_TOP_ODB) $(CHECK_OPENROAD) scripts/check_cell_shares.tcl

check-shares-bad:
	@test -n "$(CHECK_SLICE_ODB)" || { echo "FAIL no slice database under build/rqa_slice"; exit 1; }
	@mkdir -p $(CHECKS_BUILD)/shares
	ODB=$(CHECK_SLICE_ODB) OUT=$(CHECKS_BUILD)/shares/case.odb $(CHECK_OPENROAD) tests/cases/cell_shares_slvt_and_hold.tcl
	ODB=$(CHECKS_BUILD)/shares/case.odb $(CHECK_OPENROAD) scripts/check_cell_shares.tcl

# Passes only when every check fails on its bad input with its own verdict, not for a missing file.
check-bad-inputs:
	@mkdir -p $(CHECKS_BUILD)
	@status=0; for entry in "check-reset-bad:reset xcheck: FAIL" "check-reset-pulse-bad:reset pulse: FAIL" "check-scan-bad:scan shift: FAIL" \
		"check-shares-bad:FAIL (slvt|hold)-share" "power-table-bad:power table: FAIL .*no column" \
		"check-scan-exit-bad:FAIL [0-9]+ output mismatches between the two instances"; do \
		target=$${entry%%:*}; verdict=$${entry#*:}; log=$(CHECKS_BUILD)/$$target.log; \
		if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target > $$log 2>&1; then \
			echo "FAIL $$target passed on its bad input"; status=1; \
		elif grep -Eq "^$$verdict" $$log; then \
			echo "pass $$target failed as it must, log in $$log"; \
		else \
			echo "FAIL $$target stopped without its check's verdict, log in $$log"; status=1; \
		fi; \
	done; exit $$status
