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
KLAYOUT ?= klayout

TOOL_VERSIONS := $(shell $(YOSYS) -V; $(OPENROAD) -version)

# A stage restarts when the content of its inputs changes, not their dates: the stamp is
# rewritten only when the hashes differ, so a fresh checkout over an old build/ reuses it.
# Of the setup file, a stage hashes only the sections that it reads ($3, a regular expression).
define refresh_stamp
	@mkdir -p $(dir $1)
	@{ sha256sum $2; awk '/^# [A-Z ]+$$/ {keep = substr($$0, 3) ~ /^($(strip $3))$$/; next} keep' $4; \
	  echo "$(TOOL_VERSIONS) $(FLOW_HOME)$(if $5, $5)"; } > $1.new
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
# The bench's part of the design file does not reach the layout, so a new test rebuilds nothing
SLICE_DESIGN_HASH = $(shell $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); design.pop("bench"); \
  print(json.dumps(design, sort_keys=True))' $(SLICE_DESIGN) | sha256sum | cut -c1-16)
SLICE_SDC := constraints/rqa_slice.sdc
SLICE_SETUP := flow/rqa_slice/setup.tcl
SLICE_ENV := BUILD_DIR=$(SLICE_BUILD) DESIGN_JSON=$(SLICE_DESIGN)
SLICE_LOGS := $(SLICE_BUILD)/logs

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-eco slice-final slice-views slice-route-image slice-check slice-early slice-image slice-clean
slice-synth: $(SLICE_BUILD)/1_synth.v
slice-floorplan: $(SLICE_BUILD)/2_floorplan.odb
slice-place: $(SLICE_BUILD)/3_place.odb

$(SLICE_BUILD)/synth.stamp: FORCE
	$(call refresh_stamp,$@,$(SLICE_RTL) flow/lib/views.tcl flow/rqa_slice/synth.tcl,\
	  DESIGN|LIBRARIES|SYNTHESIS,$(SLICE_SETUP),$(SLICE_DESIGN_HASH))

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

$(SLICE_BUILD)/cts.stamp: FORCE | $(SLICE_BUILD)/3_place.odb
	$(call refresh_stamp,$@,$(SLICE_BUILD)/3_place.odb $(SLICE_SDC) flow/lib/views.tcl flow/lib/floorplan.tcl \
	  flow/rqa_slice/clock.tcl,\
	  DESIGN|LIBRARIES|CLOCK TREE,$(SLICE_SETUP))

$(SLICE_BUILD)/4_cts.odb: $(SLICE_BUILD)/cts.stamp
	$(call run_stage,$(SLICE_ENV) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/rqa_slice/clock.tcl,$(SLICE_LOGS)/4_cts.log)

$(SLICE_BUILD)/route.stamp: FORCE | $(SLICE_BUILD)/4_cts.odb
	$(call refresh_stamp,$@,$(SLICE_BUILD)/4_cts.odb $(SLICE_SDC) flow/lib/views.tcl flow/rqa_slice/route.tcl flow/rqa_slice/droute.tcl,\
	  DESIGN|LIBRARIES|CLOCK TREE|ROUTING,$(SLICE_SETUP))

# Routing takes its own thread count, so that its result does not follow NUM_CORES. A session that the router's
# incremental update stops writes its database and exits with 3; the next session starts from that database. The
# detailed route then runs in a session of its own.
$(SLICE_BUILD)/5_route.odb: $(SLICE_BUILD)/route.stamp
	@rm -f $(SLICE_BUILD)/5_1_restart.odb
	$(call run_stage,(restart=0; for attempt in 1 2 3; do \
	  $(SLICE_ENV) ROUTE_RESTART=$$restart $(OPENROAD) -exit -no_init flow/rqa_slice/route.tcl; status=$$?; \
	  test $$status -eq 3 || break; restart=1; done; test $$status -eq 0 || exit $$status; \
	  $(SLICE_ENV) $(OPENROAD) -exit -no_init flow/rqa_slice/droute.tcl),$(SLICE_LOGS)/5_route.log)

# The ECO repairs what the extracted slice still misses, and routes the nets that it changed. A detailed route that
# stops on DRT-1231 frees the pin's net and asks for a new session (exit code 3).
$(SLICE_BUILD)/eco.stamp: FORCE | $(SLICE_BUILD)/5_route.odb
	$(call refresh_stamp,$@,$(SLICE_BUILD)/5_route.odb $(SLICE_SDC) flow/lib/views.tcl flow/rqa_slice/eco.tcl \
	  flow/rqa_slice/eco_apply.tcl flow/rqa_slice/eco_route.tcl,\
	  DESIGN|LIBRARIES|CLOCK TREE|ROUTING|ECO|FINISH,$(SLICE_SETUP))

$(SLICE_BUILD)/5_3_eco.odb: $(SLICE_BUILD)/eco.stamp
	$(call run_stage,$(SLICE_ENV) $(OPENROAD) -exit -no_init flow/rqa_slice/eco.tcl,$(SLICE_LOGS)/5_3_eco.log)
	$(call run_stage,$(SLICE_ENV) $(OPENROAD) -exit -no_init flow/rqa_slice/eco_apply.tcl,$(SLICE_LOGS)/5_3_eco_apply.log)
	$(call run_stage,(for attempt in 1 2 3; do \
	  $(SLICE_ENV) ECO_ROUTE_LOG=$(SLICE_LOGS)/5_3_eco_route_session.log $(OPENROAD) -exit -no_init flow/rqa_slice/eco_route.tcl \
	    > $(SLICE_LOGS)/5_3_eco_route_session.log 2>&1; status=$$?; cat $(SLICE_LOGS)/5_3_eco_route_session.log; \
	  test $$status -eq 3 || break; done; exit $$status),$(SLICE_LOGS)/5_3_eco_route.log)

$(SLICE_BUILD)/final.stamp: FORCE | $(SLICE_BUILD)/5_3_eco.odb
	$(call refresh_stamp,$@,$(SLICE_BUILD)/5_3_eco.odb $(SLICE_SDC) flow/lib/views.tcl flow/rqa_slice/final.tcl,\
	  DESIGN|LIBRARIES|FINISH,$(SLICE_SETUP))

$(SLICE_BUILD)/6_final.odb: $(SLICE_BUILD)/final.stamp
	$(call run_stage,$(SLICE_ENV) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/rqa_slice/final.tcl,$(SLICE_LOGS)/6_final.log)

# The GDS merge is the platform's own. Its technology file's LEF paths count from the DEF's folder.
SLICE_LYT := $(SLICE_BUILD)/objects/klayout.lyt
SLICE_LEFS := $(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a \
  asap7sc7p5t_28_SL_1x_220121a fakeregfile_128x64 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lef/$(lef).lef)
SLICE_CELL_GDS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE_BUILD)/6_final.gds: $(SLICE_BUILD)/6_final.odb
	@mkdir -p $(dir $(SLICE_LYT))
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(SLICE_LYT) --lef-files $(SLICE_LEFS) --reference-dir $(SLICE_BUILD)
	$(call run_stage,GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=rqa_slice -rd in_def=$(SLICE_BUILD)/6_final.def \
	  -rd in_files="$(SLICE_CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(SLICE_LYT) -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py,$(SLICE_LOGS)/6_gds.log)

# Final timing, one corner a session, in the functional mode with the extracted parasitics
$(SLICE_BUILD)/reports/6_final_timing_%.txt: $(SLICE_BUILD)/6_final.odb flow/rqa_slice/final_timing.tcl
	$(call run_stage,$(SLICE_ENV) CORNER=$* $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/rqa_slice/final_timing.tcl,$(SLICE_LOGS)/6_timing_$*.log)

slice-cts: $(SLICE_BUILD)/4_cts.odb
slice-route: $(SLICE_BUILD)/5_route.odb
slice-eco: $(SLICE_BUILD)/5_3_eco.odb
slice-final: $(SLICE_BUILD)/6_final.gds $(SLICE_BUILD)/reports/6_final_timing_ss.txt $(SLICE_BUILD)/reports/6_final_timing_ff.txt

slice-route-image: $(SLICE_BUILD)/6_final.gds
	$(PYTHON_EXE) flow/rqa_slice/gds_image.py $< $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp $(SLICE_BUILD)/reports/6_final.png

# The abstract and timing views come from the top's rule, which takes the slice's most advanced database.
slice-views: slice-final
	$(MAKE) top-abstract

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
include scripts/power.mk
include scripts/flat.mk

# HAND-OFF VIEWS
include scripts/handoff.mk

# SIGN-OFF
include scripts/signoff.mk
