# SIGN-OFF
# One command from a clean checkout: both levels to GDS with their ECO stages, sign-off at both levels under the
# release bars, the own checks on the final views of both levels (the cell count on the placed ones) and the hand-off
# views. Each step runs even when one before it failed (a step that needs a missing result then fails for want of it).
# build/signoff_summary.txt lists each step with its result and time, and the target fails unless both levels read
# SIGNOFF PASS and every own check passes. Under the release bars sign-off compares its main figures with
# runs/signoff.csv and cannot write it, so a change that moves them is recorded first by a run of its own with --record.
SIGNOFF_SUMMARY := build/signoff_summary.txt
SIGNOFF_LOGS := build/signoff_logs
SIGNOFF_TOP_CORES ?= 8
SIGNOFF_CHECK_CORES ?= 6

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_SUMMARY); \
	echo "signoff: started $$(date +%FT%T) at $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with changes')" \
	  | tee $(SIGNOFF_SUMMARY); \
	step() { local name=$$1; shift; local start=$$(date +%s); \
	  if "$$@" > $(SIGNOFF_LOGS)/$$name.log 2>&1; then result=pass; else result=FAIL; fi; \
	  verdict=$$(grep -Eo "SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" $(SIGNOFF_LOGS)/$$name.log | tail -1); \
	  if [ -n "$$verdict" ] && [ "$$verdict" != "SIGNOFF PASS" ]; then result=FAIL; fi; \
	  echo "$$name $$result $$(( ($$(date +%s) - start) / 60 )) min $$verdict" | tee -a $(SIGNOFF_SUMMARY); }; \
	step slice_build $(MAKE) --no-print-directory slice-final NUM_CORES=$(NUM_CORES); \
	step slice_signoff $(SIGNOFF) run signoff/rqa_slice.toml -j $(SIGNOFF_CHECK_CORES) --release & \
	step top_build $(MAKE) --no-print-directory top-final TOP_CORES=$(SIGNOFF_TOP_CORES); \
	wait; \
	step top_signoff $(SIGNOFF) run signoff/rqa_top.toml -j $(SIGNOFF_TOP_CORES) --release & \
	{ step check_reset $(MAKE) --no-print-directory check-reset; \
	  step count_cells $(MAKE) --no-print-directory count-cells; \
	  step check_scan_slice $(MAKE) --no-print-directory check-scan-slice; \
	  step check_scan_exit $(MAKE) --no-print-directory check-scan-exit; \
	  step check_shares_slice $(MAKE) --no-print-directory check-shares-slice; \
	  step check_shares_top $(MAKE) --no-print-directory check-shares-top; \
	  step flat_timing $(MAKE) --no-print-directory flat-timing; \
	  step flat_ir $(MAKE) --no-print-directory flat-ir; \
	  step budget_report $(MAKE) --no-print-directory budget-report; \
	  step top_tap_report $(MAKE) --no-print-directory top-tap-report TAP_STAGE=6_final; \
	  step handoff $(MAKE) --no-print-directory handoff; } & \
	step check_scan_top $(MAKE) --no-print-directory check-scan-top; \
	wait; \
	echo "signoff: ended $$(date +%FT%T)" | tee -a $(SIGNOFF_SUMMARY); \
	! grep -q " FAIL " $(SIGNOFF_SUMMARY)
