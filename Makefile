# acr build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

PYTHON ?= python3
PYTHON_EXE ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
DESIGN_JSON ?= design.json

include flow/settings.mk

FLOW ?= build/flow
RESULTS := $(FLOW)/results
REPORTS := $(FLOW)/reports
LOGS := $(FLOW)/logs
STAMPS := $(FLOW)/stamps
RTL_FILES = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
COMMON = flow/common.tcl flow/settings.mk flow/layer_rc.tcl

export TOP KIT PLATFORM_DIR TECH_LEF STD_LEF STD_LIB_SLOW SRAM_MACROS SRAM_LEFS SRAM_LIBS_SLOW THREADS
export STD_LIB_TYP STD_LIB_FAST SRAM_LIBS_TYP SRAM_LIBS_FAST STD_GDS SRAM_GDS CORNER_SLOW CORNER_TYP CORNER_FAST
export RCX_RULES RC_SCALE_SLOW RC_SCALE_TYP RC_SCALE_FAST
export CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_BUFFERS CTS_TREE_BUFFER CTS_SINK_BUFFER SRAM_CLOCK_LEAD CLOCK_LAYERS
export CLOCK_TAP_FANOUT CLOCK_TRUNK_FANOUT CLOCK_REPEATER_REACH CLOCK_LEAF_SPAN CLOCK_GATE_SPAN CLOCK_LEAF_SLEW_SLOW
export CLOCK_INSERTION_MAX CLOCK_SKEW_MAX CLOCK_SKEW_TARGET LEAF_SINKS_MAX HOLD_MARGIN ROUTE_SETUP_MARGIN ECO_SETUP_MARGIN ECO_HOLD_MARGIN
export LAYER_ADJUST_METAL2 LAYER_ADJUST_METAL3 LAYER_ADJUST_ABOVE ANTENNA_CELL FILL_CELLS
export ABC_PERIOD_PS ABC_DRIVER ABC_LOAD_FF DONT_USE_CELLS SDC_FUNC SDC_SHIFT
export CORE_UTILIZATION CORE_ASPECT CORE_WIDTH CORE_HEIGHT CORE_MARGIN_X CORE_MARGIN_Y MACRO_HALO MACRO_ROW_MARGIN PIN_CHANNEL PIN_STEP_MAX PIN_SPAN_MIN
export PIN_LAYER_EDGE_WEST_EAST PIN_LAYER_EDGE_NORTH_SOUTH PINS_WEST PINS_EAST PINS_NORTH PINS_SOUTH
export RAIL_WIDTH STRIPE_TOPMETAL1_WIDTH STRIPE_TOPMETAL1_PITCH STRIPE_METAL5_WIDTH STRIPE_METAL5_PITCH
export MACRO_STRIPE_WIDTH MACRO_STRIPE_PITCH PLACE_DENSITY CHANNEL_STRIP CHANNEL_EXIT_LENGTH MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export SCAN_CHAINS_CORE SCAN_BALANCE
export RESULTS REPORTS

.PHONY: all synth scan floorplan pdn place-global spares place cts route-global route route-eco timing image gds views \
	clock-report test-clock-report spare-budget signoff signoff-base ci-flow check-floorplan check-floorplan-global test-check-floorplan \
	clean-flow FORCE

all: timing image check-floorplan

$(RESULTS) $(REPORTS) $(LOGS) $(STAMPS):
	mkdir -p $@

FLOW_DIRS = $(RESULTS) $(REPORTS) $(LOGS) $(STAMPS)

# Synthesis
synth: $(RESULTS)/1_synth.v

$(STAMPS)/synth.sha: FORCE | $(FLOW_DIRS)
	@$(PYTHON) flow/stamp.py $@ flow/synth.tcl $(COMMON) $(DESIGN_JSON) $(RTL_FILES)

$(RESULTS)/1_synth.v: $(STAMPS)/synth.sha
	RTL_FILES="$(RTL_FILES)" $(YOSYS) -q -l $(LOGS)/1_synth.log -c flow/synth.tcl
	$(PYTHON) flow/unit_cells.py $(REPORTS)/synth_units.json $(REPORTS)/synth_stat.json > $(REPORTS)/synth_units.txt
	cat $(REPORTS)/synth_units.txt

# OpenROAD stages: name, script, inputs, output database
define openroad_stage
$(STAMPS)/$(1).sha: $(3) FORCE | $(FLOW_DIRS)
	@$(PYTHON) flow/stamp.py $$@ flow/$(2) $(COMMON) $(3)

$(RESULTS)/$(4): $(STAMPS)/$(1).sha
	$(OPENROAD) -no_init -no_splash -exit flow/$(2) 2>&1 | tee $(LOGS)/$(1).log
endef

$(eval $(call openroad_stage,scan,scan.tcl,$(RESULTS)/1_synth.v,2_scan.odb))
$(eval $(call openroad_stage,floorplan,floorplan.tcl,$(RESULTS)/2_scan.odb flow/macro_place.tcl flow/pin_place.tcl $(SDC_FUNC),3_floorplan.odb))
$(eval $(call openroad_stage,pdn,pdn.tcl,$(RESULTS)/3_floorplan.odb,4_pdn.odb))
$(eval $(call openroad_stage,place_global,place_global.tcl,$(RESULTS)/4_pdn.odb flow/channel_nets.tcl $(SDC_FUNC),5_1_place_global.odb))
$(eval $(call openroad_stage,spares,spares.tcl,$(RESULTS)/5_1_place_global.odb flow/channel_nets.tcl,5_2_spares.odb))
$(eval $(call openroad_stage,place,place.tcl,$(RESULTS)/5_2_spares.odb flow/scan_stitch.tcl flow/channel_nets.tcl $(SDC_FUNC),5_place.odb))
$(eval $(call openroad_stage,cts,cts.tcl,$(RESULTS)/5_place.odb flow/clock_plan.tcl flow/channel_nets.tcl $(SDC_FUNC),6_cts.odb))
$(eval $(call openroad_stage,route_global,route_global.tcl,$(RESULTS)/6_cts.odb flow/channel_nets.tcl flow/macro_diodes.tcl $(SDC_FUNC),7_route_global.odb))
$(eval $(call openroad_stage,route_detail,route_detail.tcl,$(RESULTS)/7_route_global.odb flow/macro_diodes.tcl,6_route.odb))

# Timing ECO on the routed database, from its extraction at the slow and fast corners
$(STAMPS)/route_eco.sha: $(RESULTS)/6_route.odb FORCE | $(FLOW_DIRS)
	@$(PYTHON) flow/stamp.py $@ flow/route_eco.tcl flow/clock_leaves.tcl flow/channel_nets.tcl flow/macro_diodes.tcl flow/extract.tcl $(COMMON) \
	  $(SDC_FUNC) $(RESULTS)/6_route.odb

$(RESULTS)/6_route_eco1.odb: $(STAMPS)/route_eco.sha
	for corner in slow fast; do \
	  CORNER=$$corner EXTRACT_ODB=$(RESULTS)/6_route.odb EXTRACT_SPEF=$(RESULTS)/6_route_$$corner.spef \
	    $(OPENROAD) -no_init -no_splash -exit flow/extract.tcl 2>&1 | tee $(LOGS)/extract_$$corner.log; \
	done
	rm -f $@
	$(OPENROAD) -no_init -no_splash -exit flow/route_eco.tcl 2>&1 | tee $(LOGS)/route_eco.log
	test -s $@

# Second round (clock slew and hold) on the first round's extraction at each corner
$(STAMPS)/route_eco_hold.sha: $(RESULTS)/6_route_eco1.odb FORCE | $(FLOW_DIRS)
	@$(PYTHON) flow/stamp.py $@ flow/route_eco_hold.tcl flow/reroute.tcl flow/macro_diodes.tcl flow/clock_leaves.tcl flow/via_bridges.tcl scripts/check_via_cuts.py flow/extract.tcl \
	  $(COMMON) $(SDC_FUNC) \
	  $(RESULTS)/6_route_eco1.odb

$(RESULTS)/6_final.odb: $(STAMPS)/route_eco_hold.sha
	pids=; for corner in slow typ fast; do \
	  CORNER=$$corner EXTRACT_ODB=$(RESULTS)/6_route_eco1.odb EXTRACT_SPEF=$(RESULTS)/6_route_eco1_$$corner.spef \
	    $(OPENROAD) -no_init -no_splash -exit flow/extract.tcl > $(LOGS)/extract_eco1_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || exit 1; done
	rm -f $@
	$(OPENROAD) -no_init -no_splash -exit flow/route_eco_hold.tcl 2>&1 | tee $(LOGS)/route_eco_hold.log
	test -s $@

# Timing reports at the slow corner, one session for each mode
$(REPORTS)/%_timing_func.rpt $(REPORTS)/%_timing_shift.rpt: $(RESULTS)/%.odb flow/timing.tcl $(COMMON) $(SDC_FUNC) $(SDC_SHIFT)
	MODE=func STAGE=$* $(OPENROAD) -no_init -no_splash -exit flow/timing.tcl 2>&1 | tee $(LOGS)/$*_timing_func.log
	MODE=shift STAGE=$* $(OPENROAD) -no_init -no_splash -exit flow/timing.tcl 2>&1 | tee $(LOGS)/$*_timing_shift.log

timing: $(REPORTS)/5_place_timing_func.rpt $(REPORTS)/6_cts_timing_func.rpt

# Layout pictures
image: $(REPORTS)/5_place.png $(REPORTS)/6_final.png

$(REPORTS)/5_place.png: $(RESULTS)/5_place.odb flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py $(RESULTS)/5_place.def $@ $(LEFS)

$(REPORTS)/6_final.png: $(RESULTS)/6_final.gds flow/gds_image.py
	$(PYTHON_EXE) flow/gds_image.py $< $@

# GDS with the cells' and SRAMs' own layout
gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(RESULTS)/6_final.def $@ 2>&1 | tee $(LOGS)/gds.log

# Hand-off views, each timing model and parasitics file in a session of its own corner
VIEWS = build/views/base
VIEW_FILES = $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_shift.sdc \
	$(foreach corner,$(CORNER_SLOW) $(CORNER_TYP) $(CORNER_FAST),$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_$(corner).spef)

views: $(VIEW_FILES)

$(VIEWS):
	mkdir -p $@

$(VIEWS)/$(TOP).gds: $(RESULTS)/6_final.gds | $(VIEWS)
	cp $< $@

$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_shift.sdc &: \
		$(RESULTS)/6_final.odb flow/views.tcl $(COMMON) $(SDC_FUNC) $(SDC_SHIFT) | $(VIEWS)
	MODE=func VIEWS=$(VIEWS) $(OPENROAD) -no_init -no_splash -exit flow/views.tcl 2>&1 | tee $(LOGS)/views_func.log
	MODE=shift VIEWS=$(VIEWS) $(OPENROAD) -no_init -no_splash -exit flow/views.tcl 2>&1 | tee $(LOGS)/views_shift.log

define corner_views
$(VIEWS)/$(TOP)_$(2).lib $(VIEWS)/$(TOP)_$(2).spef &: $(RESULTS)/6_final.odb flow/view_corner.tcl $(COMMON) $(SDC_FUNC) | $(VIEWS)
	CORNER=$(1) VIEWS=$(VIEWS) $(OPENROAD) -no_init -no_splash -exit flow/view_corner.tcl 2>&1 | tee $(LOGS)/views_$(1).log
endef
$(eval $(call corner_views,slow,$(CORNER_SLOW)))
$(eval $(call corner_views,typ,$(CORNER_TYP)))
$(eval $(call corner_views,fast,$(CORNER_FAST)))

# Insertion delay and skew of clk_core over every sink, one corner a session, on the extracted views
# A corner that fails must not stop the others under pipefail, so the verdict is read from each log.
CLOCK_REPORT = $(OPENROAD) -no_init -no_splash -exit scripts/clock_report.tcl

clock-report: views | $(LOGS)
	@status=0; \
	for corner in slow typ fast; do \
	  CORNER=$$corner VIEWS=$(VIEWS) $(CLOCK_REPORT) 2>&1 | tee $(LOGS)/clock_report_$$corner.log || true; \
	  grep -q "^PASS" $(LOGS)/clock_report_$$corner.log || status=1; \
	done; \
	exit $$status

# Show that the clock report fails once its skew limit is lowered below the tree's
test-clock-report: views | $(LOGS)
	@echo "clock_report.tcl at the fast corner with a skew limit of 0.05 ns"
	@CORNER=fast VIEWS=$(VIEWS) CLOCK_SKEW_MAX=0.05 $(CLOCK_REPORT) > $(LOGS)/test_clock_report.log 2>&1 || true
	@grep -q "^FAIL.*skew" $(LOGS)/test_clock_report.log || \
	  { cat $(LOGS)/test_clock_report.log; echo "the clock report passed a skew over its limit"; exit 1; }
	@echo "  failed as it should: $$(grep -m1 '^FAIL' $(LOGS)/test_clock_report.log)"

# Everything from the RTL to GDS and views, then sign-off and the project's own checks
# The base's sign-off runs beside the ECO revision, which starts from the base's routed database. The
# project's checks run whatever the verdict, and make fails if any of it did.
signoff: timing $(RESULTS)/6_final.gds $(REPORTS)/6_final.png views
	$(MAKE) -k -j2 signoff-base signoff-eco

signoff-base: timing $(RESULTS)/6_final.gds $(REPORTS)/6_final.png views
	status=0; \
	signoff run signoff/acr.toml --record || status=1; \
	$(MAKE) -k clock-report test-clock-report check-floorplan check-clock-leaves check-via-cuts test-check-via-cuts \
	  test-check-spares spare-budget \
	  scan-flush test-scan-flush-bad xcheck test-xcheck-bad power-table clock-table || status=1; \
	exit $$status

# Power by group and unit from the last sign-off run, and the clock network on its typical extraction
POWER_SIGNOFF ?= build/signoff/acr
POWER_ODB ?= $(RESULTS)/6_final.odb

.PHONY: power-table clock-table activity-table

power-table: | $(REPORTS)
	$(PYTHON) scripts/power_table.py $(POWER_SIGNOFF) --report $(REPORTS)/power_table.txt

clock-table: | $(REPORTS)
	test -s $(POWER_ODB)
	TABLE_ODB=$(POWER_ODB) TABLE_SPEF=$(POWER_SIGNOFF)/parasitics/typ_1p20V_25C.spef \
	  TABLE_REPORT=$(REPORTS)/clock_table.txt $(OPENROAD) -no_init -no_splash -exit scripts/clock_tree_table.tcl

# Load duty of each register bank and SRAM on the workload, from the RTL
activity-table: | $(REPORTS)
	$(PYTHON) scripts/activity_table.py $(REPORTS)/activity_table.txt --work build/activity

# Count, area and leakage of the spare cells
spare-budget: $(REPORTS)/spare_budget.txt

$(REPORTS)/spare_budget.txt: $(RESULTS)/5_place.odb scripts/spare_budget.py
	$(PYTHON) scripts/spare_budget.py $(RESULTS)/5_place.def --lef $(LEFS) --liberty $(STD_LIB_TYP) --report $@

# Floorplan and scan check
LEFS = $(TECH_LEF) $(STD_LEF) $(SRAM_LEFS)
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --settings flow/settings.mk --lef $(LEFS)

check-floorplan: $(RESULTS)/5_place.odb
	$(CHECK_FLOORPLAN) --floorplan $(RESULTS)/3_floorplan.def --placed $(RESULTS)/5_place.def --chains

# Before legalization cells may still overlap halos, and the chains are not stitched yet
check-floorplan-global: $(RESULTS)/5_1_place_global.odb
	$(CHECK_FLOORPLAN) --floorplan $(RESULTS)/3_floorplan.def --placed $(RESULTS)/5_1_place_global.def \
	  --only settings outline macros pins layers

# Show that the check fails on a macro in R90, on a pin on the wrong edge and on a row against a macro
test-check-floorplan: | $(LOGS)
	@for case in "macros:placed in W" "pins:is on the west edge" "rows:comes within"; do \
	  check=$${case%%:*}; symptom=$${case#*:}; \
	  echo "check_floorplan.py --only $$check on tests/cases/floorplan_bad.def"; \
	  if $(PYTHON) scripts/check_floorplan.py --settings tests/cases/floorplan_bad.mk --lef $(LEFS) \
	      --floorplan tests/cases/floorplan_bad.def --only $$check > $(LOGS)/test_check_$$check.log 2>&1; then \
	    echo "the $$check check passed a bad floorplan"; exit 1; \
	  fi; \
	  grep -q "$$symptom" $(LOGS)/test_check_$$check.log || { cat $(LOGS)/test_check_$$check.log; exit 1; }; \
	  echo "  failed as it should: $$(grep -m1 "$$symptom" $(LOGS)/test_check_$$check.log | sed 's/^ *//')"; \
	done

# Synthesis to global placement with its checks, for CI
ci-flow: test-check-floorplan check-floorplan-global $(REPORTS)/5_1_place_global_timing_func.rpt

scan: $(RESULTS)/2_scan.odb
floorplan: $(RESULTS)/3_floorplan.odb
pdn: $(RESULTS)/4_pdn.odb
place-global: $(RESULTS)/5_1_place_global.odb
spares: $(RESULTS)/5_2_spares.odb
place: $(RESULTS)/5_place.odb
cts: $(RESULTS)/6_cts.odb
route-global: $(RESULTS)/7_route_global.odb
route: $(RESULTS)/6_route.odb
route-eco: $(RESULTS)/6_final.odb

clean-flow:
	rm -rf $(FLOW)

# Project test command, as CI runs it
.PHONY: test
test:
	$(PYTHON) scripts/run_tests.py

include flow/checks.mk
include eco/eco.mk
