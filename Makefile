SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

NUM_CORES ?= 8
PYTHON ?= python3
PYTHON_EXE ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff

TOOL_VERSIONS := $(shell $(YOSYS) -V; $(OPENROAD) -version)

# A stage restarts when the content of its inputs changes, not their dates: the stamp is
# rewritten only when the hashes differ, so a fresh checkout over an old build/ reuses it.
# Of the setup file, a stage hashes only the sections that it reads ($3, a regular expression).
define refresh_stamp
	@mkdir -p $(dir $1)
	@{ sha256sum $2; awk '/^# [A-Z ]+$$/ {keep = substr($$0, 3) ~ /^($(strip $3))$$/; next} keep' $4; \
	  echo "$(TOOL_VERSIONS) $(FLOW_HOME)"; } > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi
endef

# Runs one stage with its log, and shows the end of the log when the stage fails.
define run_stage
	@mkdir -p $(dir $2)
	@echo "$(notdir $2): started $$(date +%T)"
	@$1 > $2 2>&1 || { tail -n 30 $2; exit 1; }
	@echo "$(notdir $2): finished $$(date +%T)"
endef

json_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $1)

# SLICE
SLICE_DESIGN ?= designs/rqa_slice.json
SLICE_BUILD ?= build/rqa_slice
SLICE_RTL = $(call json_files,$(SLICE_DESIGN))
SLICE_SDC := constraints/rqa_slice.sdc
SLICE_SETUP := flow/rqa_slice/setup.tcl
SLICE_ENV := BUILD_DIR=$(SLICE_BUILD) DESIGN_JSON=$(SLICE_DESIGN)
SLICE_LOGS := $(SLICE_BUILD)/logs

.PHONY: slice-synth slice-floorplan slice-place slice-check slice-early slice-image slice-clean
slice-synth: $(SLICE_BUILD)/1_synth.v
slice-floorplan: $(SLICE_BUILD)/2_floorplan.odb
slice-place: $(SLICE_BUILD)/3_place.odb

$(SLICE_BUILD)/synth.stamp: FORCE
	$(call refresh_stamp,$@,$(SLICE_DESIGN) $(SLICE_RTL) flow/lib/views.tcl flow/rqa_slice/synth.tcl,\
	  DESIGN|LIBRARIES|SYNTHESIS,$(SLICE_SETUP))

$(SLICE_BUILD)/1_synth.v: $(SLICE_BUILD)/synth.stamp
	$(call run_stage,$(SLICE_ENV) $(YOSYS) -c flow/rqa_slice/synth.tcl,$(SLICE_LOGS)/1_synth.log)

$(SLICE_BUILD)/floorplan.stamp: FORCE | $(SLICE_BUILD)/1_synth.v
	$(call refresh_stamp,$@,$(SLICE_BUILD)/1_synth.v $(SLICE_SDC) flow/lib/views.tcl flow/lib/floorplan.tcl \
	  flow/lib/scan.tcl flow/rqa_slice/floorplan.tcl flow/rqa_slice/pdn.tcl,\
	  DESIGN|LIBRARIES|FLOORPLAN|PINS|POWER GRID|SCAN,$(SLICE_SETUP))

$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_BUILD)/floorplan.stamp
	$(call run_stage,$(SLICE_ENV) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/rqa_slice/floorplan.tcl,$(SLICE_LOGS)/2_floorplan.log)

$(SLICE_BUILD)/place.stamp: FORCE | $(SLICE_BUILD)/2_floorplan.odb
	$(call refresh_stamp,$@,$(SLICE_BUILD)/2_floorplan.odb $(SLICE_SDC) flow/lib/views.tcl \
	  flow/lib/floorplan.tcl flow/lib/scan.tcl flow/rqa_slice/place.tcl,\
	  DESIGN|LIBRARIES|PLACEMENT|SCAN,$(SLICE_SETUP))

$(SLICE_BUILD)/3_place.odb: $(SLICE_BUILD)/place.stamp
	$(call run_stage,$(SLICE_ENV) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/rqa_slice/place.tcl,$(SLICE_LOGS)/3_place.log)

slice-check: $(SLICE_BUILD)/3_place.odb
	ODB=$(SLICE_BUILD)/3_place.odb SETUP=flow/rqa_slice/setup.tcl \
	  $(OPENROAD) -exit -no_init -no_splash scripts/check_slice_floorplan.tcl

slice-early: $(SLICE_BUILD)/3_place.odb
	$(SIGNOFF) run signoff/rqa_slice.toml -j $(NUM_CORES) --early $(SLICE_BUILD)/3_place.odb --out build/signoff_early_slice

slice-image: $(SLICE_BUILD)/3_place.odb
	ODB=$< BOXES=$(SLICE_BUILD)/reports/3_place_boxes.txt $(OPENROAD) -exit -no_init -no_splash scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_image.py $(SLICE_BUILD)/reports/3_place_boxes.txt $(SLICE_BUILD)/reports/3_place.png

slice-clean:
	rm -rf $(SLICE_BUILD)

# TOP
include flow/rqa_top/top.mk

# CI
.PHONY: ci
ci:
	bash scripts/ci_steps.sh

# OWN CHECKS
.PHONY: count-cells
count-cells: $(SLICE_BUILD)/3_place.odb
	SLICE_ODB=$(SLICE_BUILD)/3_place.odb TOP_ODB=$(TOP_BUILD)/3_place.odb $(OPENROAD) -exit -no_init -no_splash scripts/check_cell_count.tcl

include scripts/checks.mk
include scripts/flat.mk
