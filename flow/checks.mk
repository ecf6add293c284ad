# ----------------------------------------------------------------------------
# checks.mk  Scan flush and four-state reset checks
# ----------------------------------------------------------------------------
CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_WORK ?= $(CHECKS_ROOT)/build/checks
PYTHON      ?= python3

.PHONY: scan-flush scan-flush-slice scan-flush-top xcheck

# Reads the routed databases (the top's after its repair) and the chain reports
# of both levels. It builds neither.
scan-flush:
	$(PYTHON) $(CHECKS_ROOT)/scripts/scan_flush.py slice top --out $(CHECKS_WORK)/scan

scan-flush-slice:
	$(PYTHON) $(CHECKS_ROOT)/scripts/scan_flush.py slice --out $(CHECKS_WORK)/scan

scan-flush-top:
	$(PYTHON) $(CHECKS_ROOT)/scripts/scan_flush.py top --out $(CHECKS_WORK)/scan

xcheck:
	$(PYTHON) $(CHECKS_ROOT)/tests/xcheck/run_xcheck.py --out $(CHECKS_WORK)/xcheck
