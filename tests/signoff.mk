.PHONY: layout-picture clock-report clock-report-fault gated-phase gated-phase-fault test-stop-restart-netlist test-stop-restart-netlist-fault \
  check-pin-order-final broadcast-report-final scan-shift-final signoff-run signoff-own signoff

CLOCK_REPORT_DIR = build/clock_report
CLOCK_REPORT = openroad -no_init -threads 4 -exit scripts/clock_report.tcl

# CLOCK TREES
# Func runs first at each corner, since it writes the domain of every register that the shift run groups by.
clock-report:
	@mkdir -p $(CLOCK_REPORT_DIR)
	@status=0; \
	for corner in slow fast; do \
	  spef=$(FINAL_SPEF_SLOW); [ $$corner = fast ] && spef=$(FINAL_SPEF_FAST); \
	  for mode in func shift; do \
	    CLOCK_ODB=$(FINAL_ODB) CLOCK_SPEF=$$spef CLOCK_CORNER=$$corner CLOCK_MODE=$$mode \
	      CLOCK_DOMAINS=$(CLOCK_REPORT_DIR)/domains_$$corner.txt \
	      CLOCK_REPORT=$(CLOCK_REPORT_DIR)/$${mode}_$$corner.txt \
	      $(CLOCK_REPORT) > $(CLOCK_REPORT_DIR)/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -q "^clock_report $$mode $$corner: " $(CLOCK_REPORT_DIR)/$${mode}_$$corner.log || status=1; \
	  done; \
	done; \
	cat $(CLOCK_REPORT_DIR)/func_slow.txt $(CLOCK_REPORT_DIR)/func_fast.txt \
	  $(CLOCK_REPORT_DIR)/shift_slow.txt $(CLOCK_REPORT_DIR)/shift_fast.txt 2>/dev/null \
	  | grep -v '^mode ' > $(CLOCK_REPORT_DIR)/clock_report.txt; \
	cat $(CLOCK_REPORT_DIR)/clock_report.txt; \
	exit $$status

# The report must fail when one leaf buffer of the core tree is 1 ns slower.
clock-report-fault:
	@mkdir -p $(CLOCK_REPORT_DIR)
	@CLOCK_ODB=$(FINAL_ODB) CLOCK_SPEF=$(FINAL_SPEF_SLOW) CLOCK_CORNER=fast CLOCK_MODE=func \
	  CLOCK_DOMAINS=$(CLOCK_REPORT_DIR)/domains_fault.txt CLOCK_REPORT=$(CLOCK_REPORT_DIR)/fault.txt \
	  FAULT=tests/cases/clock_slow_leaf.tcl $(CLOCK_REPORT) > $(CLOCK_REPORT_DIR)/fault.log 2>&1; status=$$?; \
	grep 'MISS\|clock_report' $(CLOCK_REPORT_DIR)/fault.log; \
	if [ $$status -eq 0 ] || ! grep -q 'MISS core_clk skew' $(CLOCK_REPORT_DIR)/fault.log; then \
	  echo "clock-report-fault: the report passed a slow leaf buffer"; exit 1; fi
	@echo "clock-report-fault: the report failed on the slow leaf buffer, as it must"

# GATED CLOCK PHASES
GATED_PHASE_DIR = build/gated_phase
GATED_PHASE = openroad -no_init -threads 4 -exit scripts/gated_phase.tcl

gated-phase:
	@mkdir -p $(GATED_PHASE_DIR)
	@status=0; \
	for corner in slow fast; do \
	  spef=$(FINAL_SPEF_SLOW); [ $$corner = fast ] && spef=$(FINAL_SPEF_FAST); \
	  PHASE_ODB=$(FINAL_ODB) PHASE_SPEF=$$spef PHASE_CORNER=$$corner \
	    $(GATED_PHASE) > $(GATED_PHASE_DIR)/$$corner.log 2>&1 || status=1; \
	  grep '^root gate\|^worst\|^MISS\|^gated_phase\|Error' $(GATED_PHASE_DIR)/$$corner.log; \
	  grep -q "^gated_phase $$corner: " $(GATED_PHASE_DIR)/$$corner.log || status=1; \
	done; \
	exit $$status

# The check must fail when one gated leaf buffer's rising edge is 1 ns late.
gated-phase-fault:
	@mkdir -p $(GATED_PHASE_DIR)
	@PHASE_ODB=$(FINAL_ODB) PHASE_SPEF=$(FINAL_SPEF_SLOW) PHASE_CORNER=slow FAULT=tests/cases/gated_phase_slow_rise.tcl \
	  $(GATED_PHASE) > $(GATED_PHASE_DIR)/fault.log 2>&1; status=$$?; \
	grep 'MISS\|gated_phase\|Error' $(GATED_PHASE_DIR)/fault.log; \
	if [ $$status -eq 0 ] || ! grep -q '^MISS high phase' $(GATED_PHASE_DIR)/fault.log; then \
	  echo "gated-phase-fault: the check passed a leaf buffer with a late rising edge"; exit 1; fi
	@echo "gated-phase-fault: the check failed on the late rising edge, as it must"

# GATED CLOCK ON THE FINAL NETLIST
FINAL_NETLIST ?= $(FLOW_RESULTS)/6_final.v

test-stop-restart-netlist:
	tests/stop_restart_netlist.sh $(FINAL_NETLIST)

# The netlist run must fail with the root gate's cell replaced by a plain AND.
test-stop-restart-netlist-fault:
	@if tests/stop_restart_netlist.sh $(FINAL_NETLIST) stop_restart_netlist_plain_and; then \
	  echo "test-stop-restart-netlist-fault: the bench passed a root gate without its latch"; exit 1; fi
	@grep -q "phase under 45%" build/stop_restart_netlist/stop_restart_netlist_plain_and/run.log
	@echo "test-stop-restart-netlist-fault: the bench failed on the plain AND gate, as it must"

check-pin-order-final:
	$(MAKE) --no-print-directory check-pin-order PIN_ORDER_ODB=$(FINAL_ODB)

# SIGN-OFF
# The whole flow to GDS and its ECO round, sign-off's full run in both modes at both corners, then the project's own checks
# on the same layout. Every step runs, and the summary names each one that failed.
SIGNOFF_OUT = build/signoff/shiso_ec
SIGNOFF_OWN = scan-shift-final test-xprop test-xprop-fault test-stop-restart test-stop-restart-fault \
  test-stop-restart-netlist test-stop-restart-netlist-fault clock-report clock-report-fault \
  gated-phase gated-phase-fault reset-timing reset-timing-fault check-outline check-outline-fault \
  tm2-spacing tm2-spacing-fault antenna-strict antenna-strict-fault check-pin-order-final broadcast-report-final broadcast-report-fault \
  views views-fault

broadcast-report-final:
	$(MAKE) --no-print-directory broadcast-report BROADCAST_ODB=$(FINAL_ODB) BROADCAST_SPEF=$(FINAL_SPEF_SLOW)

scan-shift-final:
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$(FINAL_ODB) SCAN_OUT=build/scan_shift/final

signoff-run:
	signoff run $(SIGNOFF_CONFIG) --record --out $(SIGNOFF_OUT)

# The setup endpoints within 0.1 ns of the worst at each mode and corner, from sign-off's timing facts of
# the run in NEAR_OUT (a report, no check; it stops on a missing or unreadable file).
NEAR_OUT ?= $(SIGNOFF_OUT)
.PHONY: near-critical
near-critical:
	$(PYTHON_EXE) scripts/near_critical.py $(NEAR_OUT) 0.1 40

# The own checks read the same layout as sign-off, the ECO's, extracted as sign-off extracts it.
SIGNOFF_RESULTS = $(ECO_RESULTS)
SIGNOFF_LAYOUT = FINAL_ODB=$(SIGNOFF_RESULTS)/6_final.odb FINAL_GDS=$(SIGNOFF_RESULTS)/6_final.gds \
  FINAL_SPEF_SLOW=$(SIGNOFF_RESULTS)/6_final_extracted.slow.spef \
  FINAL_SPEF_FAST=$(SIGNOFF_RESULTS)/6_final_extracted.fast.spef \
  FINAL_NETLIST=$(SIGNOFF_RESULTS)/6_final.v VIEW_ODB=$(SIGNOFF_RESULTS)/6_final.odb \
  VIEW_GDS=$(SIGNOFF_RESULTS)/6_final.gds VIEW_SPEF_SLOW=$(SIGNOFF_RESULTS)/6_final_extracted.slow.spef \
  VIEW_SPEF_FAST=$(SIGNOFF_RESULTS)/6_final_extracted.fast.spef \
  VIEW_SPEF_TYP=$(SIGNOFF_RESULTS)/6_final_extracted.typ.spef

signoff-own:
	@passed=0; failed=0; missed=""; \
	for step in $(SIGNOFF_OWN); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step $(SIGNOFF_LAYOUT); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "own checks failed:$$missed"; fi; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off's run and the own checks go side by side, each with its log.
# The current-density check reads sign-off's IR run, so it follows the run, which empties its folder first.
signoff: eco
	@status=0; \
	$(MAKE) --no-print-directory signoff-run > build/signoff_run.log 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory signoff-own > build/signoff_own.log 2>&1 || status=1; \
	wait $$run || status=1; \
	$(MAKE) --no-print-directory current-density current-density-fault > build/signoff_current.log 2>&1 \
	  || { status=1; echo "current density: failed (build/signoff_current.log)"; }; \
	tail -n 3 build/signoff_run.log; tail -n 2 build/signoff_own.log; tail -n 4 build/signoff_current.log; \
	exit $$status

# LAYOUT PICTURE
# doc/layout_1_3.png (registers by unit, spare cells in black) and doc/clock_tree.png (the flow's picture of the
# core_clk tree at the slow corner) come from the ECO's final database by this target and are committed
# with it. doc/layout.png and doc/layout_1_2.png are release 1.0's and release 1.2's pictures, drawn by this
# target at the time.
LAYOUT_PICTURE ?= doc/layout_1_3.png
LAYOUT_PICTURE_ODB ?= $(ECO_RESULTS)/6_final.odb
layout-picture:
	@mkdir -p build/layout_picture
	PLACED_ODB=$(LAYOUT_PICTURE_ODB) DUMP_FILE=build/layout_picture/final.txt openroad -no_init -exit scripts/dump_placement.tcl
	DUMP_FILE=build/layout_picture/final.txt PICTURE=$(LAYOUT_PICTURE) $(PYTHON_EXE) scripts/layout_picture.py
	convert $(FLOW_WORK)/reports/ihp-sg13g2/shiso_ec/eco/cts_slow_core_clk_layout.webp.png -resize 1600x doc/clock_tree.png
