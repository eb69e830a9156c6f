.PHONY: scan-shift scan-shift-fault

SCAN_ODB ?= build/flow/results/ihp-sg13g2/shiso_ec/base/3_place.odb

scan-shift:
	SCAN_ODB=$(SCAN_ODB) tests/scan_shift/run.sh

# The check must fail when one flop of chain 3 loses its scan enable.
scan-shift-fault:
	@if SCAN_ODB=$(SCAN_ODB) SCAN_OUT=build/scan_shift/fault tests/scan_shift/run.sh tests/scan_shift/fault_scan_enable.tcl; then \
	  echo "scan-shift-fault: the check passed a chain with a flop out of shift"; exit 1; fi
	@echo "scan-shift-fault: the check failed on the flop out of shift, as it must"
