FLOW_WORK ?= build/flow
FLOW_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || echo rtl/*.sv)
FLOW_SDC = constraints/shiso_ec_func.sdc constraints/shiso_ec_shift.sdc
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/shiso_ec/base
FLOW_STAMPS = $(FLOW_WORK)/stamps
# The stages' thread count. Each stage repeats exactly at a fixed count; a layout run names the count
# that it used (make route FLOW_THREADS=14).
FLOW_THREADS ?= 8
FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) \
  VERILOG_FILES="$(abspath $(FLOW_RTL))"

FLOW_SYNTH_INPUTS = $(FLOW_RTL) $(FLOW_SDC) flow/config.mk
FLOW_FLOORPLAN_INPUTS = flow/config.mk flow/floorplan.tcl flow/tracks.tcl flow/fastroute.tcl \
  flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/set_rc.tcl flow/place_pins.tcl flow/pin_positions.tcl \
  flow/fences.tcl
FLOW_PLACE_INPUTS = flow/config.mk flow/scan.tcl flow/post_place.tcl flow/sram_capture.tcl flow/fence_update.tcl \
  flow/fences.tcl flow/spares.tcl flow/spares.tsv
FLOW_CTS_INPUTS = flow/config.mk flow/clone_gates.tcl flow/post_cts.tcl flow/fences.tcl $(FLOW_SDC)
FLOW_ROUTE_INPUTS = flow/config.mk flow/fastroute.tcl flow/clock_trim.tcl flow/clock_trim_body.tcl \
  flow/clock_trim_run.tcl flow/set_rc.tcl flow/extract.sh flow/extract.tcl flow/route_diodes.tcl \
  flow/macro_diodes.tcl $(FLOW_SDC)
# The route stage's hook before global routing puts a diode beside each SRAM pin and each gate that an
# SRAM drives (flow/route_diodes.tcl).
FLOW_ROUTE_HOOKS = PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/route_diodes.tcl
FLOW_FINAL_INPUTS = flow/config.mk

# A stage is run again when the content of its inputs or of the stage before it changes, whatever
# the files' dates. Arguments: stage, inputs, previous stage, ORFS targets, product.
define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$( { echo "$(FLOW_RTL)"; cat $(2) $(if $(3),$(FLOW_STAMPS)/$(3)); } | sha256sum | cut -d' ' -f1); \
	if [ -f $(FLOW_RESULTS)/$(5) ] && [ "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): up to date ($(FLOW_RESULTS)/$(5))"; \
	else \
	  rm -f $(FLOW_STAMPS)/$(1) && $(FLOW_ORFS) $(4) && test -f $(FLOW_RESULTS)/$(5) && echo $$hash > $(FLOW_STAMPS)/$(1); \
	fi
endef

.PHONY: synth floorplan place cts global-route route final check-floorplan check-floorplan-fault place-timing

synth:
	$(call flow_stage,synth,$(FLOW_SYNTH_INPUTS),,do-yosys-canonicalize do-yosys do-1_synth,1_synth.odb)

floorplan: synth
	$(call flow_stage,floorplan,$(FLOW_FLOORPLAN_INPUTS),synth,do-floorplan,2_floorplan.odb)

place: floorplan
	$(call flow_stage,place,$(FLOW_PLACE_INPUTS),floorplan,do-place,3_place.odb)

cts: place
	$(call flow_stage,cts,$(FLOW_CTS_INPUTS),place,do-cts,4_cts.odb)

route: cts
	$(call flow_stage,route,$(FLOW_ROUTE_INPUTS),cts,$(FLOW_ROUTE_HOOKS) do-route,5_route.odb)

# Global route alone, to judge a placement and tree before detailed routing.
global-route: cts
	$(FLOW_ORFS) $(FLOW_ROUTE_HOOKS) do-5_1_grt

final: route
	$(call flow_stage,final,$(FLOW_FINAL_INPUTS),route,do-finish do-gds,6_final.gds)

# FLOORPLAN AND SCAN TARGETS
FLOW_SETTINGS = $(FLOW_WORK)/settings.tcl
FLOW_CHECK = openroad -no_init -threads 8 -exit scripts/check_floorplan.tcl

FLOW_SETTING_NAMES = MAX_ROUTING_LAYER MIN_ROUTING_LAYER IO_PLACER_H IO_PLACER_V MACRO_PLACE_HALO \
  FLOORPLAN_UTILIZATION FLOORPLAN_ASPECT SCAN_MAX_LENGTH

$(FLOW_SETTINGS): flow/config.mk
	@mkdir -p $(dir $@)
	@$(MAKE) --no-print-directory -s -f flow/config.mk \
	  --eval 'flow-settings: ; @$$(foreach name,$(FLOW_SETTING_NAMES),echo "set settings($$(name)) {$$($$(name))}";)' \
	  flow-settings > $@

check-floorplan: place $(FLOW_SETTINGS)
	FLOORPLAN_ODB=$(FLOW_RESULTS)/2_1_floorplan.odb PLACED_ODB=$(FLOW_RESULTS)/3_place.odb \
	  SETTINGS=$(FLOW_SETTINGS) $(FLOW_CHECK)

# The check must fail on a database whose macro has been moved, on one whose APB register has left its
# fence, on one with a scan flip-flop off every chain that is not in the spare list, and on settings that
# route signals on TopMetal1.
check-floorplan-fault: place $(FLOW_SETTINGS)
	@if FLOORPLAN_ODB=$(FLOW_RESULTS)/2_1_floorplan.odb PLACED_ODB=$(FLOW_RESULTS)/3_place.odb \
	  SETTINGS=tests/cases/floorplan_top_layer.tcl $(FLOW_CHECK); then \
	  echo "check-floorplan-fault: the check passed on signals above Metal5"; exit 1; fi
	@if FLOORPLAN_ODB=$(FLOW_RESULTS)/2_1_floorplan.odb PLACED_ODB=$(FLOW_RESULTS)/3_place.odb \
	  SETTINGS=$(FLOW_SETTINGS) FAULT=tests/cases/floorplan_moved_macro.tcl $(FLOW_CHECK); then \
	  echo "check-floorplan-fault: the check passed on a moved macro"; exit 1; fi
	@if FLOORPLAN_ODB=$(FLOW_RESULTS)/2_1_floorplan.odb PLACED_ODB=$(FLOW_RESULTS)/3_place.odb \
	  SETTINGS=$(FLOW_SETTINGS) FAULT=tests/cases/floorplan_moved_fence.tcl $(FLOW_CHECK); then \
	  echo "check-floorplan-fault: the check passed on an APB register out of its fence"; exit 1; fi
	@if FLOORPLAN_ODB=$(FLOW_RESULTS)/2_1_floorplan.odb PLACED_ODB=$(FLOW_RESULTS)/3_place.odb \
	  SETTINGS=$(FLOW_SETTINGS) FAULT=tests/cases/floorplan_unlisted_spare.tcl $(FLOW_CHECK); then \
	  echo "check-floorplan-fault: the check passed on an unlisted scan flip-flop off every chain"; exit 1; fi
	@echo "check-floorplan-fault: the check failed on all four bad inputs, as it must"

place-timing: place
	PLACED_ODB=$(FLOW_RESULTS)/3_place.odb PLACED_SDC=$(FLOW_RESULTS)/3_place.sdc \
	  openroad -no_init -threads 8 -exit scripts/report_placed_timing.tcl

# ECO
# Scripted rounds on the routed database: functional repair, shift hold repair, a touch-up of slew,
# capacitance and func setup, antenna repair, a last mend of the slew and capacitance misses that those
# left, a mend of clock fanout, of the slew, capacitance and hold misses left, a last shift hold repair with
# func's critical nets held, a buffer for each clock pin over the slew limit, a last func setup repair by stronger
# cells only, and antenna repair again, each with its routing, and the timing rounds run on the layout extracted
# as sign-off extracts it. Then the flow's report and GDS as the variant eco, and the final
# layout's extraction for the own checks.
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/shiso_ec/eco
ECO_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/shiso_ec/eco
ECO_INPUTS = flow/eco.tcl flow/macro_diodes.tcl flow/func_guard.tcl flow/eco_antenna.tcl flow/spares_lock.tcl flow/spares.tsv flow/extract.tcl flow/extract.sh flow/set_rc.tcl flow/fences.tcl $(FLOW_SDC)
# The rounds' detailed routing takes most of their time, and nothing else runs beside them.
ECO_THREADS = 14
# The shift round holds the nets of func paths with less setup slack than this (flow/func_guard.tcl): a hold
# buffer at the slow corner adds up to about 1 ns.
ECO_GUARD_SLACK = 1.0
# Clock pins over this slew at the slow corner get a buffer of their own in the clock round: sign-off's
# 150 ps at the typical corner reads about 1.6 times as much at the slow one.
ECO_CLOCK_SLEW = 0.2
# The setup round's margin: the antenna round after it routes again the nets that it repairs.
ECO_LAST_SETUP_MARGIN = 0.1
ECO_SETTINGS = ECO_DIR=$(ECO_RESULTS) ECO_SETUP_MARGIN=0.05 ECO_HOLD_MARGIN=0.05 \
  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5

.PHONY: eco
# Each round, and each extraction between rounds, has a stamp of its own: the hash of the rounds' inputs,
# of the final stage's stamp and of the round's name. A round whose stamp and product are in place is
# not run again, so a run stopped between rounds goes on from the first round without one; once a
# round runs, every later one runs too. The stamps from the setup round on also hash that round's own
# script, which no earlier round reads.
ECO_LAST_INPUTS = flow/eco_setup.tcl
eco: final
	@mkdir -p $(FLOW_STAMPS) $(ECO_RESULTS) $(ECO_LOGS)
	@hash=$$( { cat $(ECO_INPUTS) $(FLOW_STAMPS)/final; } | sha256sum | cut -d' ' -f1); \
	last=$$( { echo $$hash; cat $(ECO_LAST_INPUTS); } | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO_RESULTS)/6_final.gds ] && [ -f $(ECO_RESULTS)/6_final_extracted.slow.spef ] && \
	   [ "$$(cat $(FLOW_STAMPS)/eco 2>/dev/null)" = "$$last" ]; then \
	  echo "eco: up to date ($(ECO_RESULTS)/6_final.gds)"; \
	else \
	  rm -f $(FLOW_STAMPS)/eco; rerun=0; \
	  round() { \
	    stamp=$$(echo "$$hash $$1$${4:+ $$4}" | sha256sum | cut -d' ' -f1); \
	    if [ $$rerun = 0 ] && [ -f "$$2" ] && [ "$$(cat $(FLOW_STAMPS)/eco_$$1 2>/dev/null)" = "$$stamp" ]; then \
	      echo "eco round $$1: up to date ($$2)"; return 0; fi; \
	    rerun=1; rm -f $(FLOW_STAMPS)/eco_$$1; echo "eco round $$1: $$(date -u +%H:%M:%S)"; \
	    eval "$$3" && test -f "$$2" && echo $$stamp > $(FLOW_STAMPS)/eco_$$1; \
	  }; \
	  round base_spef $(ECO_RESULTS)/6_final_base.slow.spef \
	    'flow/extract.sh $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final_base' && \
	  round func $(ECO_RESULTS)/6_0_eco_func.odb \
	    'ECO_IN=$(FLOW_RESULTS)/6_final.odb ECO_OUT=$(ECO_RESULTS)/6_0_eco_func.odb ECO_MODE=func \
	    ECO_SPEF=$(ECO_RESULTS)/6_final_base ECO_SDC=constraints/shiso_ec_func.sdc FLOW_SCAN_ENABLE_FREE=1 \
	    $(ECO_SETTINGS) openroad -no_init -threads $(ECO_THREADS) -exit flow/eco.tcl > $(ECO_LOGS)/6_0_eco_func.log 2>&1' && \
	  round func_spef $(ECO_RESULTS)/6_0_eco_func.slow.spef \
	    'flow/extract.sh $(ECO_RESULTS)/6_0_eco_func.odb $(ECO_RESULTS)/6_0_eco_func' && \
	  round guard $(ECO_RESULTS)/6_0_eco_func.guard \
	    'ECO_IN=$(ECO_RESULTS)/6_0_eco_func.odb ECO_SPEF=$(ECO_RESULTS)/6_0_eco_func ECO_SDC=constraints/shiso_ec_func.sdc \
	    ECO_GUARD=$(ECO_RESULTS)/6_0_eco_func.guard ECO_GUARD_SLACK=$(ECO_GUARD_SLACK) \
	    openroad -no_init -threads 8 -exit flow/func_guard.tcl > $(ECO_LOGS)/6_0_eco_guard.log 2>&1' && \
	  round shift $(ECO_RESULTS)/6_0_eco_shift.odb \
	    'ECO_IN=$(ECO_RESULTS)/6_0_eco_func.odb ECO_OUT=$(ECO_RESULTS)/6_0_eco_shift.odb ECO_MODE=shift \
	    ECO_SPEF=$(ECO_RESULTS)/6_0_eco_func ECO_SDC=constraints/shiso_ec_shift.sdc ECO_GUARD=$(ECO_RESULTS)/6_0_eco_func.guard \
	    $(ECO_SETTINGS) openroad -no_init -threads $(ECO_THREADS) -exit flow/eco.tcl > $(ECO_LOGS)/6_0_eco_shift.log 2>&1' && \
	  round shift_spef $(ECO_RESULTS)/6_0_eco_shift.slow.spef \
	    'flow/extract.sh $(ECO_RESULTS)/6_0_eco_shift.odb $(ECO_RESULTS)/6_0_eco_shift' && \
	  round touchup $(ECO_RESULTS)/6_0_eco_touchup.odb \
	    'ECO_IN=$(ECO_RESULTS)/6_0_eco_shift.odb ECO_OUT=$(ECO_RESULTS)/6_0_eco_touchup.odb ECO_MODE=touchup \
	    ECO_SPEF=$(ECO_RESULTS)/6_0_eco_shift ECO_SDC=constraints/shiso_ec_func.sdc \
	    $(ECO_SETTINGS) openroad -no_init -threads $(ECO_THREADS) -exit flow/eco.tcl > $(ECO_LOGS)/6_0_eco_touchup.log 2>&1' && \
	  round antenna $(ECO_RESULTS)/6_0_eco_antenna.odb \
	    'ECO_IN=$(ECO_RESULTS)/6_0_eco_touchup.odb ECO_OUT=$(ECO_RESULTS)/6_0_eco_antenna.odb ECO_DIR=$(ECO_RESULTS) \
	    openroad -no_init -threads $(ECO_THREADS) -exit flow/eco_antenna.tcl > $(ECO_LOGS)/6_0_eco_antenna.log 2>&1' && \
	  round antenna_spef $(ECO_RESULTS)/6_0_eco_antenna.slow.spef \
	    'flow/extract.sh $(ECO_RESULTS)/6_0_eco_antenna.odb $(ECO_RESULTS)/6_0_eco_antenna' && \
	  round electrical $(ECO_RESULTS)/6_0_eco_electrical.odb \
	    'ECO_IN=$(ECO_RESULTS)/6_0_eco_antenna.odb ECO_OUT=$(ECO_RESULTS)/6_0_eco_electrical.odb ECO_MODE=electrical \
	    ECO_SPEF=$(ECO_RESULTS)/6_0_eco_antenna ECO_SDC=constraints/shiso_ec_func.sdc \
	    $(ECO_SETTINGS) openroad -no_init -threads $(ECO_THREADS) -exit flow/eco.tcl > $(ECO_LOGS)/6_0_eco_electrical.log 2>&1' && \
	  round electrical_spef $(ECO_RESULTS)/6_0_eco_electrical.slow.spef \
	    'flow/extract.sh $(ECO_RESULTS)/6_0_eco_electrical.odb $(ECO_RESULTS)/6_0_eco_electrical' && \
	  round mend $(ECO_RESULTS)/6_0_eco_mend.odb \
	    'ECO_IN=$(ECO_RESULTS)/6_0_eco_electrical.odb ECO_OUT=$(ECO_RESULTS)/6_0_eco_mend.odb ECO_MODE=mend \
	    ECO_SPEF=$(ECO_RESULTS)/6_0_eco_electrical ECO_SDC=constraints/shiso_ec_func.sdc \
	    $(ECO_SETTINGS) openroad -no_init -threads $(ECO_THREADS) -exit flow/eco.tcl > $(ECO_LOGS)/6_0_eco_mend.log 2>&1' && \
	  round mend_spef $(ECO_RESULTS)/6_0_eco_mend.slow.spef \
	    'flow/extract.sh $(ECO_RESULTS)/6_0_eco_mend.odb $(ECO_RESULTS)/6_0_eco_mend' && \
	  round guard_mend $(ECO_RESULTS)/6_0_eco_mend.guard \
	    'ECO_IN=$(ECO_RESULTS)/6_0_eco_mend.odb ECO_SPEF=$(ECO_RESULTS)/6_0_eco_mend ECO_SDC=constraints/shiso_ec_func.sdc \
	    ECO_GUARD=$(ECO_RESULTS)/6_0_eco_mend.guard ECO_GUARD_SLACK=$(ECO_GUARD_SLACK) \
	    openroad -no_init -threads 8 -exit flow/func_guard.tcl > $(ECO_LOGS)/6_0_eco_guard_mend.log 2>&1' && \
	  round shift_mend $(ECO_RESULTS)/6_0_eco_shift_mend.odb \
	    'ECO_IN=$(ECO_RESULTS)/6_0_eco_mend.odb ECO_OUT=$(ECO_RESULTS)/6_0_eco_shift_mend.odb ECO_MODE=shift_mend \
	    ECO_SPEF=$(ECO_RESULTS)/6_0_eco_mend ECO_SDC=constraints/shiso_ec_shift.sdc ECO_GUARD=$(ECO_RESULTS)/6_0_eco_mend.guard \
	    $(ECO_SETTINGS) openroad -no_init -threads $(ECO_THREADS) -exit flow/eco.tcl > $(ECO_LOGS)/6_0_eco_shift_mend.log 2>&1' && \
	  round shift_mend_spef $(ECO_RESULTS)/6_0_eco_shift_mend.slow.spef \
	    'flow/extract.sh $(ECO_RESULTS)/6_0_eco_shift_mend.odb $(ECO_RESULTS)/6_0_eco_shift_mend' && \
	  round clock $(ECO_RESULTS)/6_0_eco_clock.odb \
	    'ECO_IN=$(ECO_RESULTS)/6_0_eco_shift_mend.odb ECO_OUT=$(ECO_RESULTS)/6_0_eco_clock.odb ECO_MODE=clock \
	    ECO_SPEF=$(ECO_RESULTS)/6_0_eco_shift_mend ECO_SDC=constraints/shiso_ec_func.sdc ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) \
	    $(ECO_SETTINGS) openroad -no_init -threads $(ECO_THREADS) -exit flow/eco.tcl > $(ECO_LOGS)/6_0_eco_clock.log 2>&1' && \
	  round clock_spef $(ECO_RESULTS)/6_0_eco_clock.slow.spef \
	    'flow/extract.sh $(ECO_RESULTS)/6_0_eco_clock.odb $(ECO_RESULTS)/6_0_eco_clock' && \
	  round setup $(ECO_RESULTS)/6_0_eco_setup.odb \
	    'ECO_IN=$(ECO_RESULTS)/6_0_eco_clock.odb ECO_OUT=$(ECO_RESULTS)/6_0_eco_setup.odb \
	    ECO_SPEF=$(ECO_RESULTS)/6_0_eco_clock ECO_SDC=constraints/shiso_ec_func.sdc \
	    $(ECO_SETTINGS) ECO_SETUP_MARGIN=$(ECO_LAST_SETUP_MARGIN) \
	    openroad -no_init -threads $(ECO_THREADS) -exit flow/eco_setup.tcl > $(ECO_LOGS)/6_0_eco_setup.log 2>&1' $$last && \
	  round antenna_last $(ECO_RESULTS)/6_1_fill.odb \
	    'ECO_IN=$(ECO_RESULTS)/6_0_eco_setup.odb ECO_OUT=$(ECO_RESULTS)/6_1_fill.odb ECO_DIR=$(ECO_RESULTS) \
	    openroad -no_init -threads $(ECO_THREADS) -exit flow/eco_antenna.tcl > $(ECO_LOGS)/6_0_eco_antenna_last.log 2>&1' $$last && \
	  round report $(ECO_RESULTS)/6_final.gds \
	    'cp $(FLOW_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
	    cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.sdc $(ECO_RESULTS)/ && \
	    rm -f $(ECO_RESULTS)/6_final.gds && $(FLOW_ORFS) FLOW_VARIANT=eco do-6_report do-gds' $$last && \
	  round final_spef $(ECO_RESULTS)/6_final_extracted.slow.spef \
	    'flow/extract.sh $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final_extracted' $$last && \
	  test -f $(ECO_RESULTS)/6_final.gds && echo $$last > $(FLOW_STAMPS)/eco; \
	fi

# PIN POSITIONS
# Written once from the layout whose pin orders were handed over (PIN_ODB), and committed.
.PHONY: pin-positions
pin-positions:
	test -n "$(PIN_ODB)"
	PIN_ODB=$(PIN_ODB) PIN_TCL=flow/pin_positions.tcl openroad -no_init -exit scripts/pin_positions.tcl
