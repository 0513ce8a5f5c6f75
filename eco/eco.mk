# Late changes on the frozen database, in metal only, on the base's spare cells

# Base revision that both ECOs start from
ECO_BASE ?= $(RESULTS)/6_final.odb
ECO_BASE_SYNTH ?= $(RESULTS)/1_synth.v
ECO_BASE_CHAINS ?= $(REPORTS)/scan_chains.txt

# ECO revision, in the layout of a flow folder
ECO_FLOW ?= build/flow_eco
ECO_RESULTS = $(ECO_FLOW)/results
ECO_REPORTS = $(ECO_FLOW)/reports
ECO_LOGS = $(ECO_FLOW)/logs
ECO_STAMPS = $(ECO_FLOW)/stamps
ECO_SOURCE = $(ECO_FLOW)/source
ECO_PATCHES = eco/eco1.patch eco/eco2.patch
ECO_DIRS = $(ECO_RESULTS) $(ECO_REPORTS)/eco1 $(ECO_REPORTS)/eco2 $(ECO_LOGS) $(ECO_STAMPS)
ECO_SCRIPTS = eco/spares.tcl flow/reroute.tcl flow/macro_diodes.tcl $(COMMON)

# Plan of ECO 2 with spare masters only, which eco/eco2.tcl puts on the spares
ECO2_PLAN ?= $(ECO_REPORTS)/eco2_spare_plan.txt

# Each margin tie of the base gives its net to the register bit of the same number
ECO_MARGIN_TIES = $(foreach bit,0 1 2 3 4 5 6 7,'u_search.u_margin_tie$(bit)=u_regs.margin[$(bit)]_reg')

.PHONY: eco eco1 eco2 eco2-plan eco2-spare-plan eco2-plan-check eco-gds eco-timing eco-scan-flush test-eco-count \
	test-eco2-plan-bad test-eco2-spare-plan-bad test-eco2-spare-cells-bad

eco: eco1 eco2 eco-gds
eco1: $(ECO_REPORTS)/eco1_count.txt
eco2: $(ECO_REPORTS)/eco2_count.txt
eco2-plan: $(ECO_REPORTS)/eco2_plan.txt
eco2-plan-check: $(ECO_REPORTS)/eco2_check.txt
eco-gds: $(ECO_RESULTS)/6_final.gds

$(ECO_DIRS):
	mkdir -p $@

# Synthesis of the base RTL with both patches applied to a copy
$(ECO_STAMPS)/synth.sha: FORCE | $(ECO_DIRS)
	@$(PYTHON) flow/stamp.py $@ flow/synth.tcl $(COMMON) $(DESIGN_JSON) $(RTL_FILES) $(ECO_PATCHES)

$(ECO_RESULTS)/1_synth.v: $(ECO_STAMPS)/synth.sha
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 --fuzz=0 --no-backup-if-mismatch < $$patch; done
	RTL_FILES="$(addprefix $(ECO_SOURCE)/,$(RTL_FILES))" RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) \
	  $(YOSYS) -q -l $(ECO_LOGS)/1_synth.log -c flow/synth.tcl

# ECO 1 on the routed base: the bias net moves to a spare high tie
$(ECO_STAMPS)/eco1.sha: $(ECO_BASE) FORCE | $(ECO_DIRS)
	@$(PYTHON) flow/stamp.py $@ eco/eco1.tcl $(ECO_SCRIPTS) $(ECO_BASE)

$(ECO_RESULTS)/6_eco1.odb: $(ECO_STAMPS)/eco1.sha
	ECO_START=$(ECO_BASE) ECO_RESULT=$(ECO_RESULTS)/6_eco1 REPORTS=$(ECO_REPORTS)/eco1 \
	  $(OPENROAD) -no_init -no_splash -exit eco/eco1.tcl 2>&1 | tee $(ECO_LOGS)/eco1.log

$(ECO_REPORTS)/eco1_count.txt: $(ECO_RESULTS)/6_eco1.odb scripts/eco_count.py
	$(PYTHON) scripts/eco_count.py $(ECO_BASE) $< --name eco1 --report $@

# ECO 2: the changed registers' cones from the two syntheses
$(ECO_REPORTS)/eco2_plan.txt: $(ECO_RESULTS)/1_synth.v $(ECO_BASE_SYNTH) eco/eco2_cones.py | $(ECO_DIRS)
	$(PYTHON) eco/eco2_cones.py $(ECO_BASE_SYNTH) $< --liberty $(STD_LIB_SLOW) $(SRAM_LIBS_SLOW) \
	  --replace $(ECO_MARGIN_TIES) --prefix eco2 --plan $@ 2>&1 | tee $(ECO_LOGS)/eco2_cones.log

# The plan on the spare cells: gates on the spare logic masters, registers on the spare flop, whose scan pins
# the ECO script joins to a chain
ECO2_SPARE_CELLS = sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_o21ai_1 sg13g2_a21oi_1 sg13g2_xor2_1 sg13g2_xnor2_1 \
	sg13g2_mux2_1 sg13g2_inv_1 sg13g2_buf_4 sg13g2_buf_8
ECO2_SPARE_FLOP = sg13g2_sdfrbpq_1

eco2-spare-plan: $(ECO_REPORTS)/eco2_spare_plan.txt

$(ECO_REPORTS)/eco2_spare_plan.txt: $(ECO_REPORTS)/eco2_plan.txt eco/eco2_map.py | $(ECO_DIRS)
	$(PYTHON) eco/eco2_map.py $< --liberty $(STD_LIB_SLOW) --cells $(ECO2_SPARE_CELLS) --flop $(ECO2_SPARE_FLOP) \
	  --yosys $(YOSYS) --build $(ECO_FLOW)/eco2_map --mapped $@ 2>&1 | tee $(ECO_LOGS)/eco2_map.log

# Proof of the spare plan on the base synthesis, which the database waits for
ECO2_CHECK = $(PYTHON) eco/eco2_check.py $(ECO_BASE_SYNTH) $(ECO_RESULTS)/1_synth.v \
	--liberty $(STD_LIB_SLOW) $(SRAM_LIBS_SLOW) --yosys $(YOSYS) --top $(TOP)
ECO2_SPARE_CHECK = $(ECO2_CHECK) --spare-cells $(ECO2_SPARE_CELLS) --spare-flop $(ECO2_SPARE_FLOP)

$(ECO_REPORTS)/eco2_check.txt: $(ECO2_PLAN) $(ECO_RESULTS)/1_synth.v $(ECO_BASE_SYNTH) eco/eco2_check.py \
		eco/eco2_check.tcl | $(ECO_DIRS)
	$(ECO2_SPARE_CHECK) --plan $< --build $(ECO_FLOW)/eco2_check 2>&1 | tee $(ECO_LOGS)/eco2_check.log
	grep -q "^ECO2 CHECK PASS" $(ECO_LOGS)/eco2_check.log
	cp $(ECO_LOGS)/eco2_check.log $@

# ECO 1 at the slow corner, whose clock leaf arrivals steer ECO 2's flops to the early leaves
$(ECO_RESULTS)/6_eco1_slow.spef: $(ECO_RESULTS)/6_eco1.odb flow/extract.tcl $(COMMON)
	CORNER=slow EXTRACT_ODB=$< EXTRACT_SPEF=$@ \
	  $(OPENROAD) -no_init -no_splash -exit flow/extract.tcl 2>&1 | tee $(ECO_LOGS)/eco1_extract_slow.log

$(ECO_STAMPS)/eco2.sha: $(ECO_RESULTS)/6_eco1.odb $(ECO_RESULTS)/6_eco1_slow.spef $(ECO2_PLAN) \
		$(ECO_REPORTS)/eco2_check.txt FORCE | $(ECO_DIRS)
	@$(PYTHON) flow/stamp.py $@ eco/eco2.tcl eco/eco2_repair.tcl $(ECO_SCRIPTS) flow/clock_leaves.tcl flow/via_bridges.tcl scripts/check_via_cuts.py \
	  flow/extract.tcl $(ECO_RESULTS)/6_eco1.odb $(ECO_RESULTS)/6_eco1_slow.spef $(ECO2_PLAN) $(ECO_BASE_CHAINS)

# The first round puts the plan on spares and routes it; the second times the first on its own extraction at
# each corner and closes what fails with other spares and routing alone
$(ECO_RESULTS)/6_final.odb $(ECO_REPORTS)/scan_chains.txt &: $(ECO_STAMPS)/eco2.sha
	ECO_START=$(ECO_RESULTS)/6_eco1.odb ECO_START_SPEF=$(ECO_RESULTS)/6_eco1_slow.spef ECO_PLAN=$(ECO2_PLAN) \
	  ECO_CHAINS_START=$(ECO_BASE_CHAINS) ECO_CHAINS=$(ECO_REPORTS)/scan_chains.txt \
	  ECO_RESULT=$(ECO_RESULTS)/6_eco2_first REPORTS=$(ECO_REPORTS)/eco2 \
	  $(OPENROAD) -no_init -no_splash -exit eco/eco2.tcl 2>&1 | tee $(ECO_LOGS)/eco2.log
	for corner in slow fast; do \
	  CORNER=$$corner EXTRACT_ODB=$(ECO_RESULTS)/6_eco2_first.odb \
	  EXTRACT_SPEF=$(ECO_RESULTS)/6_eco2_first_$$corner.spef \
	    $(OPENROAD) -no_init -no_splash -exit flow/extract.tcl 2>&1 | tee $(ECO_LOGS)/eco2_extract_$$corner.log; \
	done
	ECO_START=$(ECO_RESULTS)/6_eco2_first.odb \
	  ECO_START_SPEF_SLOW=$(ECO_RESULTS)/6_eco2_first_slow.spef \
	  ECO_START_SPEF_FAST=$(ECO_RESULTS)/6_eco2_first_fast.spef \
	  ECO_RESULT=$(ECO_RESULTS)/6_final REPORTS=$(ECO_REPORTS)/eco2 \
	  $(OPENROAD) -no_init -no_splash -exit eco/eco2_repair.tcl 2>&1 | tee $(ECO_LOGS)/eco2_repair.log

$(ECO_REPORTS)/eco2_count.txt: $(ECO_RESULTS)/6_final.odb scripts/eco_count.py
	$(PYTHON) scripts/eco_count.py $(ECO_RESULTS)/6_eco1.odb $< --name eco2 --report $@

# GDS of the ECO revision
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(ECO_RESULTS)/6_final.def $@ 2>&1 | tee $(ECO_LOGS)/gds.log

# Timing of the ECO revision in both modes, on its extraction at nominal RC
eco-timing: $(ECO_REPORTS)/6_final_timing_func.rpt

$(ECO_REPORTS)/6_final_timing_func.rpt $(ECO_REPORTS)/6_final_timing_shift.rpt &: \
		$(ECO_RESULTS)/6_final.odb flow/timing.tcl $(COMMON) $(SDC_FUNC) $(SDC_SHIFT)
	for mode in func shift; do \
	  MODE=$$mode STAGE=6_final RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) \
	    $(OPENROAD) -no_init -no_splash -exit flow/timing.tcl 2>&1 | tee $(ECO_LOGS)/timing_$$mode.log; \
	done

# Scan flush of the ECO revision, with its own chain report
eco-scan-flush: $(ECO_RESULTS)/6_final.odb $(ECO_REPORTS)/scan_chains.txt | $(CHECKS)
	$(PYTHON) scripts/scan_flush.py --odb $< --chains $(ECO_REPORTS)/scan_chains.txt --build $(CHECKS)/eco_scan_flush

# Show that the count fails on a block moved in the floorplan and on a resized spare, and lists a reconnected one
ECO_COUNT_CASES = tests/cases/eco_count

test-eco-count: | $(CHECKS)
	@echo "eco_count.py on $(ECO_COUNT_CASES)/moved_block.def"
	@if $(PYTHON) scripts/eco_count.py $(ECO_COUNT_CASES)/start.def $(ECO_COUNT_CASES)/moved_block.def \
	    --name moved_block > $(CHECKS)/test_eco_count.log 2>&1; then \
	  cat $(CHECKS)/test_eco_count.log; echo "the ECO count passed a moved SRAM"; exit 1; \
	fi
	@grep -q "cells_moved 1 is over the budget" $(CHECKS)/test_eco_count.log || \
	  { cat $(CHECKS)/test_eco_count.log; echo "the ECO count failed, but not on the moved SRAM"; exit 1; }
	@echo "  failed as it should: $$(grep -m1 'ECO COUNT FAIL' $(CHECKS)/test_eco_count.log)"
	@echo "eco_count.py on $(ECO_COUNT_CASES)/spare_resized.def"
	@if $(PYTHON) scripts/eco_count.py $(ECO_COUNT_CASES)/spare_start.def $(ECO_COUNT_CASES)/spare_resized.def \
	    --name spare_resized > $(CHECKS)/test_eco_count_resized.log 2>&1; then \
	  cat $(CHECKS)/test_eco_count_resized.log; echo "the ECO count passed a resized spare"; exit 1; \
	fi
	@grep -q "cells_resized 1 is over the budget" $(CHECKS)/test_eco_count_resized.log || \
	  { cat $(CHECKS)/test_eco_count_resized.log; echo "the ECO count failed, but not on the resized spare"; exit 1; }
	@echo "  failed as it should: $$(grep -m1 'ECO COUNT FAIL' $(CHECKS)/test_eco_count_resized.log)"
	@echo "eco_count.py on $(ECO_COUNT_CASES)/spare_reconnected.def"
	@$(PYTHON) scripts/eco_count.py $(ECO_COUNT_CASES)/spare_start.def $(ECO_COUNT_CASES)/spare_reconnected.def \
	    --name spare_reconnected --report $(CHECKS)/test_eco_count_reconnected.txt \
	    > $(CHECKS)/test_eco_count_reconnected.log 2>&1 || \
	  { cat $(CHECKS)/test_eco_count_reconnected.log; echo "the ECO count failed a change in metal only"; exit 1; }
	@grep -q "^reconnected spare_d07_nand2_0 " $(CHECKS)/test_eco_count_reconnected.txt || \
	  { cat $(CHECKS)/test_eco_count_reconnected.txt; echo "the ECO count did not list the reconnected spare"; exit 1; }
	@echo "  passed and listed: $$(grep -m1 '^reconnected' $(CHECKS)/test_eco_count_reconnected.txt)"

# Show that the proof fails on a plan whose margin[5] flop holds its own output
test-eco2-plan-bad: $(ECO_RESULTS)/1_synth.v $(ECO_BASE_SYNTH) | $(CHECKS)
	@echo "eco2_check.py on tests/cases/eco2/margin_hold_plan.txt"
	@if $(ECO2_CHECK) --plan tests/cases/eco2/margin_hold_plan.txt --build $(CHECKS)/test_eco2_plan_bad \
	    > $(CHECKS)/test_eco2_plan_bad.log 2>&1; then \
	  cat $(CHECKS)/test_eco2_plan_bad.log; echo "the ECO 2 proof passed a plan with margin[5] stuck"; exit 1; \
	fi
	@grep -q "ECO2 CHECK FAIL: .*u_regs.margin\[5\]_reg.D" $(CHECKS)/test_eco2_plan_bad.log || \
	  { cat $(CHECKS)/test_eco2_plan_bad.log; echo "the ECO 2 proof failed, but not on margin[5]"; exit 1; }
	@echo "  failed as it should: $$(grep -m1 'ECO2 CHECK FAIL' $(CHECKS)/test_eco2_plan_bad.log)"

# Show that the proof fails on a spare plan whose write decode has a nor2 for a nand2
test-eco2-spare-plan-bad: $(ECO_RESULTS)/1_synth.v $(ECO_BASE_SYNTH) | $(CHECKS)
	@echo "eco2_check.py on tests/cases/eco2/spare_decode_plan.txt"
	@if $(ECO2_SPARE_CHECK) --plan tests/cases/eco2/spare_decode_plan.txt --build $(CHECKS)/test_eco2_spare_plan_bad \
	    > $(CHECKS)/test_eco2_spare_plan_bad.log 2>&1; then \
	  cat $(CHECKS)/test_eco2_spare_plan_bad.log; echo "the ECO 2 proof passed a spare plan with a wrong decode"; exit 1; \
	fi
	@grep -Eq "ECO2 CHECK FAIL: .*Output u_regs\.(margin|access_read_data)\[[0-7]\]_reg\.D" \
	    $(CHECKS)/test_eco2_spare_plan_bad.log || \
	  { cat $(CHECKS)/test_eco2_spare_plan_bad.log; echo "the ECO 2 proof failed, but not on MARGIN"; exit 1; }
	@echo "  failed as it should: $$(grep -m1 'ECO2 CHECK FAIL' $(CHECKS)/test_eco2_spare_plan_bad.log)"

# Show that the check refuses a spare plan with a gate that is no spare, and one that ties a flop's scan enable
test-eco2-spare-cells-bad: $(ECO_RESULTS)/1_synth.v $(ECO_BASE_SYNTH) | $(CHECKS)
	@echo "eco2_check.py on tests/cases/eco2/spare_master_plan.txt"
	@if $(ECO2_SPARE_CHECK) --plan tests/cases/eco2/spare_master_plan.txt \
	    --build $(CHECKS)/test_eco2_spare_master_bad > $(CHECKS)/test_eco2_spare_master_bad.log 2>&1; then \
	  cat $(CHECKS)/test_eco2_spare_master_bad.log; echo "the ECO 2 check passed a plan with a nand2_2"; exit 1; \
	fi
	@grep -q "ECO2 CHECK FAIL: gate eco2_43 is a sg13g2_nand2_2" $(CHECKS)/test_eco2_spare_master_bad.log || \
	  { cat $(CHECKS)/test_eco2_spare_master_bad.log; echo "the ECO 2 check failed, but not on the nand2_2"; exit 1; }
	@echo "  failed as it should: $$(grep -m1 'ECO2 CHECK FAIL' $(CHECKS)/test_eco2_spare_master_bad.log)"
	@echo "eco2_check.py on tests/cases/eco2/spare_scan_pin_plan.txt"
	@if $(ECO2_SPARE_CHECK) --plan tests/cases/eco2/spare_scan_pin_plan.txt \
	    --build $(CHECKS)/test_eco2_spare_scan_bad > $(CHECKS)/test_eco2_spare_scan_bad.log 2>&1; then \
	  cat $(CHECKS)/test_eco2_spare_scan_bad.log; echo "the ECO 2 check passed a plan that ties SCE"; exit 1; \
	fi
	@grep -q "ECO2 CHECK FAIL: the plan connects .*margin.*0.*_reg/SCE" $(CHECKS)/test_eco2_spare_scan_bad.log || \
	  { cat $(CHECKS)/test_eco2_spare_scan_bad.log; echo "the ECO 2 check failed, but not on the scan enable"; exit 1; }
	@echo "  failed as it should: $$(grep -m1 'ECO2 CHECK FAIL' $(CHECKS)/test_eco2_spare_scan_bad.log)"

# ECO revision's RTL and testbench, both patches applied to a copy of rtl/ and tb/
ECO_RTL ?= build/eco/rtl
ECO_RTL_PATCHES ?= eco/eco1.patch eco/eco2.patch
ECO_BENCH ?= build/eco/bench
ECO_BENCH_CASES = tests/cases/eco
ECO_BENCH_RUNS ?= $(notdir $(patsubst %/,%,$(dir $(wildcard $(ECO_BENCH_CASES)/*/script.txt))))
ECO_KIT_MODELS = $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	-v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# Design file of the copy: its RTL and bench, and one run a case of tests/cases/eco, workload first
define ECO_DESIGN
import json, sys
from pathlib import Path
design = json.load(open(sys.argv[1]))
copy, cases = sys.argv[2], sys.argv[3]
design["files"] = [f"{copy}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{copy}/{name}" for name in design["bench"]["files"]]
design["bench"]["data"] = [cases]
names = [run.split("=", 1)[1] for run in design["bench"]["plusargs"]]
names += sorted(p.parent.name for p in Path(cases).glob("*/script.txt") if p.parent.name not in names)
design["bench"]["plusargs"] = [f"+case={name} +case_dir={cases}" for name in names]
json.dump(design, open(f"{copy}/design.json", "w"), indent=2)
print(f"{copy}/design.json: {len(design['files'])} RTL files, {len(names)} runs")
endef
export ECO_DESIGN

.PHONY: eco-rtl eco-bench test-eco-bench-bad

eco-rtl: $(ECO_RTL)/design.json
eco-bench: $(addprefix $(ECO_BENCH)/,$(addsuffix .passed,$(ECO_BENCH_RUNS)))
	@echo "ECO bench: $(words $(ECO_BENCH_RUNS)) runs passed on $(ECO_RTL)"

$(ECO_RTL)/source.sha: FORCE
	@$(PYTHON) flow/stamp.py $@ $(ECO_RTL_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv))

$(ECO_RTL)/cases.sha: FORCE
	@$(PYTHON) flow/stamp.py $@ $(DESIGN_JSON) $(sort $(wildcard $(ECO_BENCH_CASES)/*/script.txt))

# Copy and patch; a hunk that needs fuzz fails like a rejected one
$(ECO_RTL)/patched: $(ECO_RTL)/source.sha
	rm -rf $(ECO_RTL)/rtl $(ECO_RTL)/tb
	cp -r rtl tb $(ECO_RTL)/
	for patch in $(ECO_RTL_PATCHES); do \
	  patch -d $(ECO_RTL) -p1 --fuzz=0 --no-backup-if-mismatch --reject-file=- -i $(CURDIR)/$$patch; \
	done
	touch $@

$(ECO_RTL)/design.json: $(ECO_RTL)/patched $(ECO_RTL)/cases.sha
	$(PYTHON) -c "$$ECO_DESIGN" $(DESIGN_JSON) $(ECO_RTL) $(ECO_BENCH_CASES)

$(ECO_BENCH)/obj/bench: $(ECO_RTL)/patched | $(ECO_RTL)/design.json
	rm -rf $(ECO_BENCH)/obj
	mkdir -p $(ECO_BENCH)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  -Wno-SPECIFYIGN -DFUNCTIONAL -j 4 --top-module acr_tb --Mdir $(ECO_BENCH)/obj -o bench \
	  $(ECO_KIT_MODELS) $(shell $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    print(" ".join(d["files"] + d["bench"]["files"]))' $(ECO_RTL)/design.json) \
	  > $(ECO_BENCH)/build.log 2>&1 || { tail -n 30 $(ECO_BENCH)/build.log; exit 1; }

# One run a case. A run passes only with BENCH PASS, no BENCH FAIL, no error and a clean exit.
$(ECO_BENCH)/%.passed: $(ECO_BENCH)/obj/bench FORCE
	@rm -f $@; \
	start=$$(date +%s%N); \
	status=0; $(ECO_BENCH)/obj/bench +case=$* +case_dir=$(ECO_BENCH_CASES) +period_ns=8.68 \
	  > $(ECO_BENCH)/$*.log 2>&1 || status=$$?; \
	seconds=$$(awk "BEGIN { print ($$(date +%s%N) - $$start) / 1e9 }"); \
	log=$(ECO_BENCH)/$*.log; \
	if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL\|%Error" $$log; then \
	  printf "ECO bench %-14s passed in %.1f s\n" $* $$seconds; \
	  touch $@; \
	else \
	  printf "ECO bench %-14s FAILED in %.1f s: %s\n" $* $$seconds "$$(grep -m1 'BENCH FAIL\|%Error' $$log)"; \
	  exit 1; \
	fi

# Show that the bench fails on the ECO 2 cases with ECO 1 alone
test-eco-bench-bad:
	@echo "ECO bench of the margin case with eco/eco1.patch alone"
	@mkdir -p build/eco/bad
	@if $(MAKE) --no-print-directory eco-bench ECO_RTL_PATCHES=eco/eco1.patch ECO_RTL=build/eco/bad/rtl \
	    ECO_BENCH=build/eco/bad/bench ECO_BENCH_RUNS=margin > build/eco/bad.log 2>&1; then \
	  cat build/eco/bad.log; echo "the ECO bench passed the margin case without ECO 2"; exit 1; \
	fi
	@grep -q "BENCH FAIL: ring frame 0a000d" build/eco/bad/bench/margin.log || \
	  { cat build/eco/bad.log; echo "the ECO bench failed, but not on a MARGIN read"; exit 1; }
	@echo "  failed as it should: $$(grep -m1 'BENCH FAIL' build/eco/bad/bench/margin.log | sed 's/^.*FAIL: //')"

# Hand-off views of the ECO revision, each timing model and parasitics file in a session of its own corner
ECO_VIEWS = build/views/eco

.PHONY: eco-views eco-clock-report signoff-eco eco-check-via-cuts

eco-views: $(ECO_VIEWS)/views.done

$(ECO_VIEWS)/views.done: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds flow/views.tcl flow/view_corner.tcl \
		$(COMMON) $(SDC_FUNC) $(SDC_SHIFT)
	mkdir -p $(ECO_VIEWS)
	cp $(ECO_RESULTS)/6_final.gds $(ECO_VIEWS)/$(TOP).gds
	for mode in func shift; do \
	  MODE=$$mode VIEWS=$(ECO_VIEWS) RESULTS=$(ECO_RESULTS) \
	    $(OPENROAD) -no_init -no_splash -exit flow/views.tcl 2>&1 | tee $(ECO_LOGS)/views_$$mode.log; \
	done
	for corner in slow typ fast; do \
	  CORNER=$$corner VIEWS=$(ECO_VIEWS) RESULTS=$(ECO_RESULTS) \
	    $(OPENROAD) -no_init -no_splash -exit flow/view_corner.tcl 2>&1 | tee $(ECO_LOGS)/views_$$corner.log; \
	done
	touch $@

# Insertion delay and skew of clk_core of the ECO revision at each corner
eco-clock-report: eco-views
	@status=0; \
	for corner in slow typ fast; do \
	  CORNER=$$corner VIEWS=$(ECO_VIEWS) RESULTS=$(ECO_RESULTS) $(CLOCK_REPORT) 2>&1 | \
	    tee $(ECO_LOGS)/clock_report_$$corner.log || true; \
	  grep -q "^PASS" $(ECO_LOGS)/clock_report_$$corner.log || status=1; \
	done; \
	exit $$status

# Sign-off of the ECO revision and its own checks, whatever the verdict
# Via cut pairs that Magic merges, on the ECO revision's routed database
eco-check-via-cuts: $(ECO_RESULTS)/6_final.odb
	$(PYTHON) scripts/check_via_cuts.py $(ECO_RESULTS)/6_final.def

signoff-eco: eco eco-rtl eco-views
	status=0; \
	signoff run signoff/acr_eco.toml --record || status=1; \
	$(MAKE) -k eco-clock-report eco-scan-flush eco-check-via-cuts test-eco2-plan-bad test-eco2-spare-plan-bad \
	  test-eco2-spare-cells-bad || status=1; \
	$(MAKE) -k power-table clock-table POWER_SIGNOFF=build/signoff/acr_eco POWER_ODB=$(ECO_RESULTS)/6_final.odb \
	  REPORTS=$(ECO_REPORTS) || status=1; \
	exit $$status
