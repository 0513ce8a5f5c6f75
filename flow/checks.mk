# Project checks beside sign-off

CHECKS = build/checks

.PHONY: xcheck test-xcheck-bad scan-flush test-scan-flush-bad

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
