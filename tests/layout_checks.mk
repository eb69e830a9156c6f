.PHONY: reset-timing reset-timing-fault tm2-spacing tm2-spacing-fault check-outline check-outline-fault \
  antenna-strict antenna-strict-fault

FINAL_ODB ?= $(FLOW_RESULTS)/6_final.odb
FINAL_SPEF_SLOW ?= $(FLOW_RESULTS)/6_final.spef
FINAL_SPEF_FAST ?= $(FLOW_RESULTS)/6_final.spef
FINAL_GDS ?= $(FLOW_RESULTS)/6_final.gds
OUTLINE_FLOORPLAN_ODB ?= $(FLOW_RESULTS)/2_1_floorplan.odb
LAYOUT_CHECKS = build/layout_checks

# RECOVERY AND REMOVAL
RESET_TIMING = openroad -no_init -threads 4 -exit scripts/reset_timing.tcl

# Both modes of one corner run side by side, four threads each.
reset-timing:
	@mkdir -p $(LAYOUT_CHECKS)
	@status=0; \
	for corner in slow fast; do \
	  spef=$(FINAL_SPEF_SLOW); [ $$corner = fast ] && spef=$(FINAL_SPEF_FAST); \
	  pids=""; \
	  for mode in func shift; do \
	    MODE=$$mode CORNER=$$corner FINAL_ODB=$(FINAL_ODB) FINAL_SPEF=$$spef \
	      REPORT=$(LAYOUT_CHECKS)/reset_timing_$${mode}_$$corner.txt \
	      $(RESET_TIMING) > $(LAYOUT_CHECKS)/reset_timing_$${mode}_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	done; \
	{ printf '%-6s %-5s %-6s %9s %9s  %-60s %9s  %s\n' mode corner domain endpoints recovery \
	    "worst recovery endpoint" removal "worst removal endpoint"; \
	  for run in func_slow shift_slow func_fast shift_fast; do \
	    cat $(LAYOUT_CHECKS)/reset_timing_$$run.txt 2>/dev/null || echo "$$run: no report"; \
	  done; } > $(LAYOUT_CHECKS)/reset_timing.txt; \
	cat $(LAYOUT_CHECKS)/reset_timing.txt; \
	grep -h '^reset_timing: ' $(LAYOUT_CHECKS)/reset_timing_*_*.log; \
	exit $$status

# The check must fail when one core reset endpoint is clocked 10 ns late.
reset-timing-fault:
	@mkdir -p $(LAYOUT_CHECKS)
	@MODE=func CORNER=slow FINAL_ODB=$(FINAL_ODB) FINAL_SPEF=$(FINAL_SPEF_SLOW) \
	  REPORT=$(LAYOUT_CHECKS)/reset_timing_fault.txt FAULT=tests/cases/reset_late_clock.tcl \
	  $(RESET_TIMING) > $(LAYOUT_CHECKS)/reset_timing_fault.log 2>&1; status=$$?; \
	grep '^reset_timing: ' $(LAYOUT_CHECKS)/reset_timing_fault.log; \
	if [ $$status -eq 0 ] || ! grep -q 'negative removal slack' $(LAYOUT_CHECKS)/reset_timing_fault.log; then \
	  echo "reset-timing-fault: the check did not report the late endpoint clock"; exit 1; fi
	@echo "reset-timing-fault: the check failed on the late endpoint clock, as it must"

# STRICT ANTENNA CHECK
# The GDS with the SRAMs' own metal and gates, in a copy of the kit's antenna deck in which a driver or
# diode counts only from the metal that joins it (scripts/antenna_strict.py). Over half an hour on the block.
ANTENNA_DIR = build/antenna_strict
ANTENNA_THREADS ?= 4

antenna-strict:
	$(PYTHON_EXE) scripts/antenna_strict.py $(FINAL_GDS) shiso_ec $(ANTENNA_DIR)/final --threads $(ANTENNA_THREADS)

# The check must fail on an SRAM whose A_ADDR[7] pin has a bare Metal2 wire of 250 um, at Metal2 and above.
antenna-strict-fault:
	@mkdir -p $(ANTENNA_DIR)/fault
	$(PYTHON_EXE) tests/cases/antenna_long_sram_wire.py $(ANTENNA_DIR)/fault/case.gds
	@$(PYTHON_EXE) scripts/antenna_strict.py $(ANTENNA_DIR)/fault/case.gds antenna_case $(ANTENNA_DIR)/fault \
	  --threads 2 > $(ANTENNA_DIR)/fault.log 2>&1; status=$$?; cat $(ANTENNA_DIR)/fault.log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL   Ant.b_Metal2 ' $(ANTENNA_DIR)/fault.log; then \
	  echo "antenna-strict-fault: the check did not fail on the bare wire at Metal2"; exit 1; fi
	@echo "antenna-strict-fault: the check failed on the bare Metal2 wire at the SRAM pin, as it must"

# TOPMETAL2 SPACING
tm2-spacing:
	FINAL_GDS=$(FINAL_GDS) $(PYTHON_EXE) scripts/tm2_spacing.py

# The check must fail on two pairs of TopMetal2 lines closer than TM2.bR allows, and pass the two pairs beside
# them that the rule leaves alone.
tm2-spacing-fault:
	@mkdir -p $(LAYOUT_CHECKS)
	$(PYTHON_EXE) tests/cases/tm2_close_lines.py $(LAYOUT_CHECKS)/tm2_close_lines.gds
	@FINAL_GDS=$(LAYOUT_CHECKS)/tm2_close_lines.gds $(PYTHON_EXE) scripts/tm2_spacing.py \
	  > $(LAYOUT_CHECKS)/tm2_spacing_fault.log 2>&1; status=$$?; cat $(LAYOUT_CHECKS)/tm2_spacing_fault.log; \
	if [ $$status -eq 0 ] || ! grep -q '7 shapes, 2 spacing violations' $(LAYOUT_CHECKS)/tm2_spacing_fault.log; then \
	  echo "tm2-spacing-fault: the check did not find exactly the two close pairs"; exit 1; fi
	@echo "tm2-spacing-fault: the check failed on the two close pairs, as it must"

# OUTLINE AND UTILIZATION
CHECK_OUTLINE = openroad -no_init -threads 4 -exit scripts/check_outline.tcl

check-outline:
	FLOORPLAN_ODB=$(OUTLINE_FLOORPLAN_ODB) FINAL_ODB=$(FINAL_ODB) $(CHECK_OUTLINE)

# The check must fail on a final die twice as tall, and on a floorplan with a tenth more core each way.
check-outline-fault:
	@mkdir -p $(LAYOUT_CHECKS)
	@FLOORPLAN_ODB=$(OUTLINE_FLOORPLAN_ODB) FINAL_ODB=$(FINAL_ODB) FAULT=tests/cases/outline_tall_die.tcl \
	  $(CHECK_OUTLINE) > $(LAYOUT_CHECKS)/outline_tall_die.log 2>&1; status=$$?; \
	grep 'MISSED\|check_outline' $(LAYOUT_CHECKS)/outline_tall_die.log; \
	if [ $$status -eq 0 ] || ! grep -q 'final die aspect ratio .*MISSED' $(LAYOUT_CHECKS)/outline_tall_die.log; then \
	  echo "check-outline-fault: the check passed a die twice as tall"; exit 1; fi
	@FLOORPLAN_ODB=$(OUTLINE_FLOORPLAN_ODB) FINAL_ODB=$(FINAL_ODB) FAULT=tests/cases/outline_loose_floorplan.tcl \
	  $(CHECK_OUTLINE) > $(LAYOUT_CHECKS)/outline_loose_floorplan.log 2>&1; status=$$?; \
	grep 'MISSED\|check_outline' $(LAYOUT_CHECKS)/outline_loose_floorplan.log; \
	if [ $$status -eq 0 ] || ! grep -q 'floorplan utilization .*MISSED' $(LAYOUT_CHECKS)/outline_loose_floorplan.log; then \
	  echo "check-outline-fault: the check passed a floorplan at the wrong utilization"; exit 1; fi
	@echo "check-outline-fault: the check failed on both bad outlines, as it must"
