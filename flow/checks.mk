# Project checks beside sign-off

CHECKS = build/checks

.PHONY: xcheck test-xcheck-bad scan-flush test-scan-flush-bad check-clock-leaves test-check-spares check-via-cuts \
	test-check-via-cuts test-requests-meet-reverts

$(CHECKS):
	mkdir -p $@

# Four-state reset run
xcheck:
	$(PYTHON) scripts/reset_xcheck.py --build $(CHECKS)/xcheck

# Show that the run fails once res_valid loses its reset
test-xcheck-bad: | $(CHECKS)
	@echo "reset_xcheck.py with tests/cases/xcheck_bad/res_valid_no_reset.patch"
	@if $(PYTHON) scripts/reset_xcheck.py --build $(CHECKS)/xcheck_bad \
	    --patch tests/cases/xcheck_bad/res_valid_no_reset.patch 2>&1 | tee $(CHECKS)/xcheck_bad.log; then \
	  echo "the four-state run passed RTL without the reset of res_valid"; exit 1; \
	fi
	@grep -q "FAIL in power-up: res_valid is unknown" $(CHECKS)/xcheck_bad.log || \
	  { echo "the four-state run failed, but not on res_valid"; exit 1; }
	@echo "failed as it should: $$(grep -m1 'res_valid is unknown' $(CHECKS)/xcheck_bad.log | sed 's/^ *//')"

# Scan flush of the final netlist
SCAN_FLUSH_ODB ?= $(RESULTS)/6_final.odb

scan-flush: $(SCAN_FLUSH_ODB)
	$(PYTHON) scripts/scan_flush.py --odb $< --chains $(REPORTS)/scan_chains.txt --build $(CHECKS)/scan_flush

# Show that the flush fails on a chain cut in the middle
test-scan-flush-bad: $(SCAN_FLUSH_ODB) | $(CHECKS)
	@echo "scan_flush.py with tests/cases/scan_broken/cut_chain4.txt"
	@if $(PYTHON) scripts/scan_flush.py --odb $< --chains $(REPORTS)/scan_chains.txt \
	    --build $(CHECKS)/scan_flush_bad --edits tests/cases/scan_broken/cut_chain4.txt \
	    2>&1 | tee $(CHECKS)/scan_flush_bad.log; then \
	  echo "the scan flush passed a netlist with chain 4 cut"; exit 1; \
	fi
	@grep -q "scan_out\[4\] never shows the pattern" $(CHECKS)/scan_flush_bad.log || \
	  { echo "the scan flush failed, but not on chain 4"; exit 1; }
	@echo "failed as it should: $$(grep -m1 'never shows the pattern' $(CHECKS)/scan_flush_bad.log | sed 's/^ *//')"

# Register clock pins on the leaves of the final tree
check-clock-leaves: $(RESULTS)/6_final.odb
	$(CHECK_FLOORPLAN) --routed $(RESULTS)/6_final.def --only settings leaves

# Via cut pairs of different nets that the kit's Magic rules merge, which sign-off's LVS reads as shorts
check-via-cuts: $(RESULTS)/6_final.odb
	$(PYTHON) scripts/check_via_cuts.py $(RESULTS)/6_final.def

# Show that the via cut check passes two cuts 0.29 um apart and fails two cuts 0.22 um apart
VIA_CASES = tests/cases/via_cuts

test-check-via-cuts: | $(CHECKS)
	@echo "check_via_cuts.py on $(VIA_CASES)/good.def and $(VIA_CASES)/bad.def"
	@$(PYTHON) scripts/check_via_cuts.py $(VIA_CASES)/good.def > $(CHECKS)/via_cuts_good.log 2>&1 || \
	  { cat $(CHECKS)/via_cuts_good.log; echo "the via cut check failed the good case"; exit 1; }
	@if $(PYTHON) scripts/check_via_cuts.py $(VIA_CASES)/bad.def > $(CHECKS)/via_cuts_bad.log 2>&1; then \
	  echo "the via cut check passed bad.def"; exit 1; \
	fi
	@grep -q "net_a (10.000, 10.000) with net_b (10.410, 10.000), 0.220 um apart" $(CHECKS)/via_cuts_bad.log || \
	  { cat $(CHECKS)/via_cuts_bad.log; echo "the via cut check failed bad.def, but not on its pair"; exit 1; }
	@echo "  failed as it should: $$(grep -m1 'VIA CUTS FAIL' $(CHECKS)/via_cuts_bad.log)"

# Show that the spare, chain and leaf checks pass the good case and fail on each bad one
SPARE_CASES = tests/cases/spares
CHECK_SPARE_CASE = $(PYTHON) scripts/check_floorplan.py --settings $(SPARE_CASES)/settings.mk --lef $(LEFS)

test-check-spares: | $(CHECKS)
	@mkdir -p $(CHECKS)/spares
	@echo "check_floorplan.py --only spares and --only leaves on $(SPARE_CASES)/good.def"
	@$(CHECK_SPARE_CASE) --placed $(SPARE_CASES)/good.def --only spares > $(CHECKS)/spares/good_spares.log 2>&1 || \
	  { cat $(CHECKS)/spares/good_spares.log; echo "the spares check failed the good case"; exit 1; }
	@$(CHECK_SPARE_CASE) --routed $(SPARE_CASES)/good.def --only leaves > $(CHECKS)/spares/good_leaves.log 2>&1 || \
	  { cat $(CHECKS)/spares/good_leaves.log; echo "the leaves check failed the good case"; exit 1; }
	@echo "  passed as it should"
	@for case in "spare_in_channel|--placed|spares|lies inside the pin channel" \
	    "wrong_mix|--placed|spares|has the wrong dense mix" \
	    "tie_nine_loads|--placed|spares|drives 9 pins, over 8" \
	    "tiehi_open|--placed|spares|high tie spare_d00_tiehi_0 is on no net" \
	    "chain_through_spare|--chains --placed|chains|passes through the spare flop" \
	    "leaf_seven|--routed|leaves|carries 7 register clock pins"; do \
	  IFS="|" read -r name option check symptom <<< "$$case"; \
	  log=$(CHECKS)/spares/$$name.log; \
	  echo "check_floorplan.py --only $$check on $(SPARE_CASES)/$$name.def"; \
	  if $(CHECK_SPARE_CASE) $$option $(SPARE_CASES)/$$name.def --only $$check > $$log 2>&1; then \
	    echo "the $$check check passed $$name.def"; exit 1; \
	  fi; \
	  grep -q "$$symptom" $$log || \
	    { cat $$log; echo "the $$check check failed $$name.def, but not on its defect"; exit 1; }; \
	  echo "  failed as it should: $$(grep -m1 "$$symptom" $$log | sed 's/^ *//')"; \
	done

# Show that bench case requests_meet fails on the RTL with each of its four repairs taken back alone
REVERT_CASES = tests/cases/requests_meet_reverts
REVERTS = restart_slots best_range returned_start ring_resets

test-requests-meet-reverts: $(foreach name,$(REVERTS),$(CHECKS)/reverts/$(name).failed)

$(CHECKS)/reverts/%.failed: $(REVERT_CASES)/%.patch $(REVERT_CASES)/%.expect FORCE | $(CHECKS)
	@rm -rf $(CHECKS)/reverts/$* $@
	@mkdir -p $(CHECKS)/reverts/$*
	@cp -r rtl tb $(CHECKS)/reverts/$*/
	@patch -d $(CHECKS)/reverts/$* -p1 --fuzz=0 --no-backup-if-mismatch --reject-file=- -i $(CURDIR)/$< > /dev/null
	@cd $(CHECKS)/reverts/$* && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL -j 2 --top-module acr_tb --Mdir obj -o bench $(ECO_KIT_MODELS) \
	  $(shell $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' $(DESIGN_JSON)) \
	  > build.log 2>&1 || { tail -n 30 build.log; exit 1; }
	@if $(CHECKS)/reverts/$*/obj/bench +case=requests_meet +case_dir=$(CURDIR)/tests/cases +period_ns=8.68 \
	    > $(CHECKS)/reverts/$*/bench.log 2>&1 && grep -qx "BENCH PASS" $(CHECKS)/reverts/$*/bench.log; then \
	  echo "requests_meet passed with $< applied"; exit 1; \
	fi
	@grep -qF "$$(cat $(REVERT_CASES)/$*.expect)" $(CHECKS)/reverts/$*/bench.log || \
	  { tail -n 20 $(CHECKS)/reverts/$*/bench.log; echo "requests_meet failed with $< applied, but not on its own part"; exit 1; }
	@echo "requests_meet with $*.patch failed as it should: $$(grep -m1 'BENCH FAIL' $(CHECKS)/reverts/$*/bench.log | sed 's/^.*FAIL: //')"
	@touch $@
