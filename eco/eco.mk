# RELEASE 1.1: GAP CAUSE REGISTER BY FUNCTIONAL ECO
# Release 1.0's sources stay as they are. The patches below are applied to a copy in build/eco/src, from
# which the gap cause module is synthesized alone for the layout and the whole RTL is synthesized as the
# reference for equivalence. The layout is release 1.0's routed database with the module inserted.
ECO_SRC = build/eco/src
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/tb.patch eco/sdc.patch
ECO_SIGNOFF_CONFIG = signoff/shiso_ec_eco.toml
ECO_MODULE_WORK = build/eco/module
ECO_MODULE_RESULTS = $(ECO_MODULE_WORK)/results/ihp-sg13g2/gap_cause/base
ECO_REFERENCE_WORK = build/eco/reference
ECO_REFERENCE_RESULTS = $(ECO_REFERENCE_WORK)/results/ihp-sg13g2/shiso_ec/base
GAP_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/shiso_ec/gapcause
GAP_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/shiso_ec/gapcause
GAP_THREADS = 8
ECO_STAMPS = build/eco/stamps

.PHONY: eco-source eco-bench eco-function eco-mutants gap-cause-module eco-reference eco-layout signoff-eco-run signoff-eco-own \
  signoff-eco views-eco

# PATCHED COPY
# A patch that does not apply exactly stops the build. The copy is replaced only when its content
# changes, so that a run reading it is never left without its files.
eco-source:
	@rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	@cp -r rtl model tb constraints $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch --quiet -d $(ECO_SRC).new < $$patch \
	    || { echo "eco-source: $$patch does not apply"; exit 1; }; \
	done
	@if diff -r -q $(ECO_SRC).new $(ECO_SRC) > /dev/null 2>&1; then rm -rf $(ECO_SRC).new; \
	else rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC); fi
	@echo "eco-source: $(ECO_SRC) from release 1.0 and $(ECO_PATCHES)"

eco-bench: eco-source
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/eco_bench

eco-function: eco-source
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/eco_function

# Mutants drawn in the new logic alone (signoff/shiso_ec_eco_mutants.toml keeps release 1.0's modules).
eco-mutants: eco-source
	signoff run signoff/shiso_ec_eco_mutants.toml --only lock,design,bench,mutants --out build/signoff/eco_mutants

# SYNTHESIS
# The module alone, by the flow's own synthesis, written again as JSON for the layout script.
ECO_MODULE_RTL = $(ECO_SRC)/rtl/bit_sync.sv $(ECO_SRC)/rtl/gap_cause.sv
gap-cause-module: eco-source
	@mkdir -p $(ECO_STAMPS)
	@hash=$$(cat $(ECO_MODULE_RTL) eco/gap_cause_config.mk eco/gap_cause.sdc | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO_MODULE_RESULTS)/gap_cause.json ] && [ "$$(cat $(ECO_STAMPS)/module 2>/dev/null)" = "$$hash" ]; then \
	  echo "gap-cause-module: up to date ($(ECO_MODULE_RESULTS)/gap_cause.json)"; \
	else \
	  rm -f $(ECO_STAMPS)/module && \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/eco/gap_cause_config.mk \
	    WORK_HOME=$(CURDIR)/$(ECO_MODULE_WORK) VERILOG_FILES="$(abspath $(ECO_MODULE_RTL))" \
	    do-yosys-canonicalize do-yosys && \
	  yosys -q -p "read_liberty -lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
	    read_verilog $(ECO_MODULE_RESULTS)/1_2_yosys.v; hierarchy -top gap_cause; \
	    tee -o $(ECO_MODULE_RESULTS)/gap_cause_stat.txt stat -liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
	    write_json $(ECO_MODULE_RESULTS)/gap_cause.json" && \
	  echo $$hash > $(ECO_STAMPS)/module; \
	fi

# The whole patched RTL, only as the reference that sign-off's equivalence check reads.
eco-reference: eco-source
	@mkdir -p $(ECO_STAMPS)
	@hash=$$( { cat $(addprefix $(ECO_SRC)/,$(FLOW_RTL)) $(ECO_SRC)/rtl/gap_cause.sv $(ECO_SRC)/constraints/shiso_ec_func.sdc flow/config.mk; } \
	  | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO_REFERENCE_RESULTS)/1_2_yosys.v ] && [ "$$(cat $(ECO_STAMPS)/reference 2>/dev/null)" = "$$hash" ]; then \
	  echo "eco-reference: up to date ($(ECO_REFERENCE_RESULTS)/1_2_yosys.v)"; \
	else \
	  rm -f $(ECO_STAMPS)/reference && \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	    WORK_HOME=$(CURDIR)/$(ECO_REFERENCE_WORK) NUM_CORES=8 \
	    VERILOG_FILES="$(abspath $(ECO_SRC)/rtl/gap_cause.sv $(addprefix $(ECO_SRC)/,$(FLOW_RTL)))" \
	    SDC_FILE=$(CURDIR)/$(ECO_SRC)/constraints/shiso_ec_func.sdc \
	    do-yosys-canonicalize do-yosys && \
	  echo $$hash > $(ECO_STAMPS)/reference; \
	fi

# LAYOUT
# Release 1.0's final layout, as make eco builds it, with its extraction, is the start. The module goes in,
# is repaired for func and routed, then a shift round repairs hold on its extraction. The antenna round,
# the flow's report and GDS as the variant gapcause, and the extraction that the own checks read follow.
GAP_INPUTS = eco/gap_cause.tcl eco/gap_cause_procs.tcl eco/gap_cause_shift.tcl eco/gap_cause_antenna.tcl flow/fences.tcl flow/set_rc.tcl \
  flow/fastroute.tcl flow/extract.sh flow/extract.tcl
GAP_SETTINGS = GAP_DIR=$(GAP_RESULTS) GAP_SETUP_MARGIN=0.05 GAP_HOLD_MARGIN=0.05 \
  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 FLOW_SCAN_ENABLE_FREE=1

eco-layout: eco gap-cause-module
	@mkdir -p $(ECO_STAMPS) $(GAP_RESULTS) $(GAP_LOGS)
	@hash=$$( { cat $(GAP_INPUTS) $(ECO_MODULE_RESULTS)/gap_cause.json $(ECO_SRC)/constraints/shiso_ec_func.sdc \
	  $(ECO_SRC)/constraints/shiso_ec_shift.sdc $(FLOW_STAMPS)/eco; } | sha256sum | cut -d' ' -f1); \
	if [ -f $(GAP_RESULTS)/6_final.gds ] && [ -f $(GAP_RESULTS)/6_final_extracted.slow.spef ] && \
	   [ "$$(cat $(ECO_STAMPS)/layout 2>/dev/null)" = "$$hash" ]; then \
	  echo "eco-layout: up to date ($(GAP_RESULTS)/6_final.gds)"; \
	else \
	  rm -f $(ECO_STAMPS)/layout && \
	  GAP_IN=$(ECO_RESULTS)/6_final.odb GAP_SPEF=$(ECO_RESULTS)/6_final_extracted \
	    GAP_SDC=$(ECO_SRC)/constraints/shiso_ec_func.sdc GAP_JSON=$(ECO_MODULE_RESULTS)/gap_cause.json \
	    GAP_OUT=$(GAP_RESULTS)/6_0_gap_cause.odb $(GAP_SETTINGS) \
	    openroad -no_init -threads $(GAP_THREADS) -exit eco/gap_cause.tcl > $(GAP_LOGS)/6_0_gap_cause.log 2>&1 && \
	  flow/extract.sh $(GAP_RESULTS)/6_0_gap_cause.odb $(GAP_RESULTS)/6_0_gap_cause && \
	  GAP_IN=$(GAP_RESULTS)/6_0_gap_cause.odb GAP_SPEF=$(GAP_RESULTS)/6_0_gap_cause \
	    GAP_SDC=$(ECO_SRC)/constraints/shiso_ec_shift.sdc GAP_OUT=$(GAP_RESULTS)/6_0_gap_shift.odb $(GAP_SETTINGS) \
	    openroad -no_init -threads $(GAP_THREADS) -exit eco/gap_cause_shift.tcl > $(GAP_LOGS)/6_0_gap_shift.log 2>&1 && \
	  GAP_IN=$(GAP_RESULTS)/6_0_gap_shift.odb GAP_OUT=$(GAP_RESULTS)/6_1_fill.odb $(GAP_SETTINGS) \
	    openroad -no_init -threads $(GAP_THREADS) -exit eco/gap_cause_antenna.tcl > $(GAP_LOGS)/6_0_gap_antenna.log 2>&1 && \
	  cp $(ECO_SRC)/constraints/shiso_ec_func.sdc $(GAP_RESULTS)/6_1_fill.sdc && \
	  cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.sdc $(GAP_RESULTS)/ && \
	  $(FLOW_ORFS) FLOW_VARIANT=gapcause do-6_report do-gds && \
	  flow/extract.sh $(GAP_RESULTS)/6_final.odb $(GAP_RESULTS)/6_final_extracted && \
	  test -f $(GAP_RESULTS)/6_final.gds && echo $$hash > $(ECO_STAMPS)/layout; \
	fi

# SIGN-OFF OF RELEASE 1.1
# Sign-off's run and the own checks of release 1.0, on the ECO's layout and patched RTL, side by side. The
# own scripts read constraints/, so the ECO's copies must differ from it in comments alone.
ECO_OWN = eco-sdc-comments eco-sdc-comments-fault scan-shift-final test-xprop test-xprop-fault test-stop-restart \
  test-stop-restart-fault test-stop-restart-netlist test-stop-restart-netlist-fault clock-report clock-report-fault \
  gated-phase gated-phase-fault reset-timing reset-timing-fault check-outline check-outline-fault tm2-spacing \
  tm2-spacing-fault check-pin-order-final broadcast-report-final broadcast-report-fault
ECO_SDC_DIR ?= $(ECO_SRC)/constraints

.PHONY: eco-sdc-comments eco-sdc-comments-fault
eco-sdc-comments:
	@for mode in func shift; do \
	  if ! diff <(sed '/^[[:space:]]*#/d' constraints/shiso_ec_$$mode.sdc) \
	            <(sed '/^[[:space:]]*#/d' $(ECO_SDC_DIR)/shiso_ec_$$mode.sdc) > /dev/null; then \
	    echo "eco-sdc-comments: $(ECO_SDC_DIR)/shiso_ec_$$mode.sdc differs from release 1.0's beyond comments"; exit 1; \
	  fi; \
	done
	@echo "eco-sdc-comments: the ECO's SDC copies differ from release 1.0's in comments alone"

# The check must fail on a copy with one constraint more.
eco-sdc-comments-fault: eco-source
	@rm -rf build/eco/sdc_fault && mkdir -p build/eco/sdc_fault
	@cp $(ECO_SRC)/constraints/*.sdc build/eco/sdc_fault/
	@echo 'set_false_path -from [get_ports core_rst_n]' >> build/eco/sdc_fault/shiso_ec_func.sdc
	@if $(MAKE) --no-print-directory eco-sdc-comments ECO_SDC_DIR=build/eco/sdc_fault > /dev/null; then \
	  echo "eco-sdc-comments-fault: the check passed an added constraint"; exit 1; fi
	@echo "eco-sdc-comments-fault: the check failed on an added constraint, as it must"

signoff-eco-run:
	signoff run $(ECO_SIGNOFF_CONFIG) --record --out build/signoff/shiso_ec_eco

signoff-eco-own: eco-source
	RTL_DIR=$(ECO_SRC)/rtl $(MAKE) --no-print-directory signoff-own SIGNOFF_RESULTS=$(GAP_RESULTS) SIGNOFF_OWN="$(ECO_OWN)"

signoff-eco: eco-layout eco-reference
	@status=0; \
	$(MAKE) --no-print-directory signoff-eco-run > build/signoff_eco_run.log 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory signoff-eco-own > build/signoff_eco_own.log 2>&1 || status=1; \
	wait $$run || status=1; \
	tail -n 3 build/signoff_eco_run.log; tail -n 2 build/signoff_eco_own.log; \
	exit $$status

# HAND-OFF VIEWS OF RELEASE 1.1
views-eco: eco-layout
	$(MAKE) --no-print-directory views VIEW_DIR=build/views_eco VIEW_ODB=$(GAP_RESULTS)/6_final.odb \
	  VIEW_GDS=$(GAP_RESULTS)/6_final.gds VIEW_SPEF_SLOW=$(GAP_RESULTS)/6_final_extracted.slow.spef \
	  VIEW_SPEF_FAST=$(GAP_RESULTS)/6_final_extracted.fast.spef VIEW_SPEF_TYP=$(GAP_RESULTS)/6_final_extracted.typ.spef

# NEW PATHS
# The worst setup and hold slack of the paths that the ECO added, beside the worst of all paths, in each
# mode at each corner, from the ECO's final layout and extraction (eco/new_paths.tcl). A report: sign-off's
# slack judges every path.
NEW_PATHS_DIR = build/eco/new_paths
.PHONY: eco-new-paths
eco-new-paths: eco-layout
	@rm -rf $(NEW_PATHS_DIR) && mkdir -p $(NEW_PATHS_DIR)
	@status=0; pids=""; \
	for mode in func shift; do for corner in slow typ fast; do \
	  MODE=$$mode CORNER=$$corner NEW_PATHS_SDC=$(ECO_SRC)/constraints/shiso_ec_$$mode.sdc START_ODB=$(ECO_RESULTS)/6_final.odb \
	    ECO_ODB=$(GAP_RESULTS)/6_final.odb ECO_SPEF=$(GAP_RESULTS)/6_final_extracted.$$corner.spef \
	    openroad -no_init -threads 1 -exit eco/new_paths.tcl > $(NEW_PATHS_DIR)/$${mode}_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for mode in func shift; do for corner in slow typ fast; do \
	  log=$(NEW_PATHS_DIR)/$${mode}_$$corner.log; \
	  if [ $$(grep -c '^new_paths: \(setup\|hold\) \(all\|new\) ' $$log) -ne 4 ]; then \
	    grep -i 'error\|signal' $$log | head -3; echo "eco-new-paths: $$log is incomplete"; status=1; fi; \
	  grep '^new_paths: ' $$log; \
	done; done; \
	exit $$status

# LAYOUT PICTURE OF RELEASE 1.1
# doc/layout_1_1.png: release 1.0's cells grey, the instances that the ECO added red. Committed with its
# generator (eco/gap_cause_dump.tcl, eco/gap_cause_picture.py).
.PHONY: layout-picture-eco
layout-picture-eco: eco-layout
	@mkdir -p build/layout_picture
	START_ODB=$(ECO_RESULTS)/6_final.odb ECO_ODB=$(GAP_RESULTS)/6_final.odb DUMP_FILE=build/layout_picture/gapcause.txt \
	  openroad -no_init -exit eco/gap_cause_dump.tcl > build/layout_picture/gapcause.log 2>&1 \
	  || { tail -5 build/layout_picture/gapcause.log; exit 1; }
	@grep '^gap_cause_dump:' build/layout_picture/gapcause.log
	DUMP_FILE=build/layout_picture/gapcause.txt PICTURE=doc/layout_1_1.png $(PYTHON_EXE) eco/gap_cause_picture.py

# LANDING CHECK
CI_STEPS += eco-bench
