.PHONY: views view-files views-fault

VIEW_DIR ?= build/views
VIEW_FAULT_DIR = $(VIEW_DIR)/logs/fault
VIEW_ODB ?= $(ECO_RESULTS)/6_final.odb
VIEW_GDS ?= $(ECO_RESULTS)/6_final.gds
VIEW_SPEF_SLOW ?=
VIEW_SPEF_FAST ?=
VIEW_SPEF_TYP ?=
VIEW_OPENROAD = openroad -no_init -threads 1 -exit
VIEW_STA = sta -no_init -exit
VIEW_CORNERS = slow fast typ
VIEW_MODES = func shift

# CORNERS
# Sign-off extracts once and scales the capacitance of each corner's copy by its unit line, resistance as
# it is. A SPEF given for a corner must carry that corner's unit.
view_unit_slow = 1.12
view_unit_fast = 0.88
view_unit_typ = 1
view_spef_slow = $(VIEW_SPEF_SLOW)
view_spef_fast = $(VIEW_SPEF_FAST)
view_spef_typ = $(VIEW_SPEF_TYP)

view_libraries = $(shell $(MAKE) --no-print-directory -s -f flow/config.mk \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 --eval 'view-libraries: ; @echo $$($(1))' view-libraries)
view_liberty_slow = $(call view_libraries,SLOW_LIB_FILES)
view_liberty_fast = $(call view_libraries,FAST_LIB_FILES)
view_liberty_typ = $(call view_libraries,LIB_FILES)

VIEW_FILES = shiso_ec.gds shiso_ec.lef shiso_ec.v \
  $(foreach corner,$(VIEW_CORNERS),shiso_ec_$(corner).spef shiso_ec_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),shiso_ec_$(mode)_$(corner).sdc)) \
  pins_north.txt pins_south.txt
VIEW_CHECKS = $(VIEW_DIR)/logs/abstract.log \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/logs/read_back_$(mode)_$(corner).log))
VIEW_EXTRACTED = $(VIEW_DIR)/logs/extracted.spef

# One openroad session with its log. Arguments: log name, script, settings.
define view_session
	@echo "views: $(1), log in $(VIEW_DIR)/logs/$(1).log"
	@$(3) $(VIEW_OPENROAD) $(2) > $(VIEW_DIR)/logs/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || grep -q '^\[ERROR\|^Error' $(VIEW_DIR)/logs/$(1).log; then \
	  grep '^\[ERROR\|^Error' $(VIEW_DIR)/logs/$(1).log | cut -c1-300; tail -5 $(VIEW_DIR)/logs/$(1).log | cut -c1-300; \
	  echo "views: the $(1) session failed (status $$status)"; exit 1; fi
endef

# HAND-OFF
# Every view comes from one database into VIEW_DIR, which is emptied first. The sessions run four at a
# time with one thread each.
views:
	@case "$(VIEW_DIR)" in build/?*) ;; *) echo "views: VIEW_DIR must be a folder under build/"; exit 1 ;; esac
	test -s $(VIEW_ODB)
	test -s $(VIEW_GDS)
	rm -rf $(VIEW_DIR)
	mkdir -p $(VIEW_DIR)/logs
	@date -u '+%Y-%m-%d %H:%M:%S UTC' > $(VIEW_DIR)/logs/started
	$(MAKE) --no-print-directory -j4 view-files
	rm -f $(VIEW_EXTRACTED)

# PIN ORDERS
	$(MAKE) --no-print-directory check-pin-order PIN_ORDER_ODB=$(VIEW_ODB)
	cp constraints/pins_north.txt constraints/pins_south.txt $(VIEW_DIR)/

# MANIFEST
	@missing=0; for file in $(VIEW_FILES); do \
	  if [ ! -s $(VIEW_DIR)/$$file ]; then echo "views: $(VIEW_DIR)/$$file is missing or empty"; missing=1; fi; \
	done; [ $$missing -eq 0 ]
	@commit=$$(git rev-parse HEAD) && { [ -z "$$(git --no-optional-locks status --porcelain)" ] || commit=$$commit-dirty; } && { \
	  echo "Hand-off views of shiso_ec"; \
	  echo "commit    $$commit"; \
	  echo "run       make views, started $$(cat $(VIEW_DIR)/logs/started) in $(CURDIR), logs in $(VIEW_DIR)/logs"; \
	  echo "database  $(VIEW_ODB) sha256 $$(sha256sum < $(VIEW_ODB) | cut -d' ' -f1)"; \
	  echo "layout    $(VIEW_GDS)"; \
	  for corner in $(VIEW_CORNERS); do \
	    case $$corner in slow) given="$(VIEW_SPEF_SLOW)" ;; fast) given="$(VIEW_SPEF_FAST)" ;; typ) given="$(VIEW_SPEF_TYP)" ;; esac; \
	    printf 'spef      %-5s %s\n' $$corner "$${given:-extracted from the database by scripts/extract_views.tcl}"; \
	  done; \
	  echo; printf '%-24s %12s  %-64s\n' file bytes sha256; \
	  for file in $(VIEW_FILES); do \
	    printf '%-24s %12s  %-64s\n' $$file $$(stat -c %s $(VIEW_DIR)/$$file) \
	      $$(sha256sum < $(VIEW_DIR)/$$file | cut -d' ' -f1); \
	  done; } > $(VIEW_DIR)/MANIFEST.txt
	@cat $(VIEW_DIR)/MANIFEST.txt

view-files: $(addprefix $(VIEW_DIR)/,$(filter-out pins_%,$(VIEW_FILES))) $(VIEW_CHECKS)

# LAYOUT, ABSTRACT AND NETLIST
$(VIEW_DIR)/shiso_ec.gds:
	cp $(VIEW_GDS) $@

$(VIEW_DIR)/shiso_ec.lef $(VIEW_DIR)/shiso_ec.v &:
	$(call view_session,layout,scripts/write_views.tcl,VIEW_ODB=$(VIEW_ODB) VIEW_DIR=$(VIEW_DIR))

$(VIEW_DIR)/logs/abstract.log: $(VIEW_DIR)/shiso_ec.lef $(VIEW_DIR)/shiso_ec.gds $(VIEW_DIR)/shiso_ec.v
	@$(PYTHON_EXE) scripts/check_abstract.py $^ > $@.part 2>&1; status=$$?; cat $@.part; \
	if [ $$status -ne 0 ] || ! grep -q '^check_abstract: .* covers every shape' $@.part; then \
	  echo "views: the abstract does not cover the layout"; exit 1; fi; mv $@.part $@

# PARASITICS
# Without a SPEF for every corner, the database is extracted here with sign-off's settings.
$(VIEW_EXTRACTED):
	$(call view_session,extract,scripts/extract_views.tcl,VIEW_ODB=$(VIEW_ODB) VIEW_SPEF=$@)

$(VIEW_DIR)/shiso_ec_%.spef: $(if $(and $(VIEW_SPEF_SLOW),$(VIEW_SPEF_FAST),$(VIEW_SPEF_TYP)),,$(VIEW_EXTRACTED))
	@if [ -n "$(view_spef_$*)" ]; then \
	  head -20 $(view_spef_$*) | grep -q '^\*DESIGN "shiso_ec"' \
	    || { echo "views: $(view_spef_$*) is no SPEF of shiso_ec"; exit 1; }; \
	  head -20 $(view_spef_$*) | grep -q '^\*C_UNIT $(view_unit_$*) PF$$' \
	    || { echo "views: $(view_spef_$*) has no '*C_UNIT $(view_unit_$*) PF' line, so it is not sign-off's $* extraction"; exit 1; }; \
	  cp $(view_spef_$*) $@; \
	else \
	  head -20 $(VIEW_EXTRACTED) | grep -q '^\*C_UNIT 1 PF$$' \
	    || { echo "views: $(VIEW_EXTRACTED) has no '*C_UNIT 1 PF' line"; exit 1; }; \
	  sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT $(view_unit_$*) PF/' $(VIEW_EXTRACTED) > $@; \
	fi
	@echo "views: $@, capacitance unit $(view_unit_$*) PF, from $(or $(view_spef_$*),$(VIEW_EXTRACTED))"

# CONSTRAINTS
# The project's SDC is read as sign-off reads it, and the copy has each reference register's arrival at
# this corner written in.
view_constraints = $(call view_session,constraints_$(1)_$(2),scripts/view_constraints.tcl, \
  VIEW_LIBERTY="$(view_liberty_$(2))" VIEW_ODB=$(VIEW_ODB) VIEW_SPEF=$(VIEW_DIR)/shiso_ec_$(2).spef \
  VIEW_CORNER=$(2) VIEW_SDC=constraints/shiso_ec_$(1).sdc VIEW_SDC_OUT=$@ \
  VIEW_SLACKS=$(VIEW_DIR)/logs/slacks_$(1)_$(2)_source.txt)

$(VIEW_DIR)/shiso_ec_func_%.sdc: $(VIEW_DIR)/shiso_ec_%.spef
	$(call view_constraints,func,$*)

$(VIEW_DIR)/shiso_ec_shift_%.sdc: $(VIEW_DIR)/shiso_ec_%.spef
	$(call view_constraints,shift,$*)

# TIMING MODELS
# Each corner in a session of its own with only its libraries, so that every arc carries its delays.
$(VIEW_DIR)/shiso_ec_%.lib: $(VIEW_DIR)/shiso_ec_func_%.sdc $(VIEW_DIR)/shiso_ec_%.spef
	$(call view_session,model_$*,scripts/view_model.tcl, \
	  VIEW_LIBERTY="$(view_liberty_$*)" VIEW_ODB=$(VIEW_ODB) VIEW_SPEF=$(VIEW_DIR)/shiso_ec_$*.spef \
	  VIEW_CORNER=$* VIEW_SDC=$< VIEW_MODEL_SDC=$(VIEW_DIR)/logs/model_$*.sdc VIEW_LIBERTY_OUT=$@)

# READ BACK
# Plain OpenSTA on the hand-off netlist, SPEF, SDC and model. It fails on any warning while the netlist
# is linked or the SDC or model is read, and on a port slack more than 2 ps from the source SDC's.
# Arguments: mode, corner, SDC, log.
define view_read_back
	@echo "views: read-back of $(3), log in $(4)"
	@VIEW_LIBERTY="$(view_liberty_$(2))" VIEW_NETLIST=$(VIEW_DIR)/shiso_ec.v VIEW_SDC=$(3) \
	  VIEW_SPEF=$(VIEW_DIR)/shiso_ec_$(2).spef VIEW_MODEL=$(VIEW_DIR)/shiso_ec_$(2).lib VIEW_CORNER=$(2) \
	  VIEW_SLACKS=$(4:.log=.slacks) $(VIEW_STA) scripts/read_back_views.tcl > $(4).part 2>&1; status=$$?; \
	grep '^read_back\|^Warning' $(4).part; \
	if [ $$status -ne 0 ] || ! grep -q "^read_back: reading .*$(notdir $(VIEW_DIR)/shiso_ec_$(2).lib) without a warning" $(4).part; then \
	  echo "views: the read-back of $(3) failed"; exit 1; fi
	@awk 'NR == FNR { source[$$1] = $$2 " " $$3; ports++; next } \
	  { read++; if (!($$1 in source)) { print "views: " $$1 " has no slack from the source SDC"; bad++; next } \
	    split(source[$$1], reference, " "); \
	    for (side = 2; side <= 3; side++) { \
	      a = reference[side - 1]; b = $$side; \
	      if ((a == "unconstrained") != (b == "unconstrained")) { print "views: " $$1 " is " a " in the source SDC and " b " in the copy"; bad++; continue } \
	      if (a == "unconstrained") continue; \
	      difference = a - b; if (difference < 0) difference = -difference; \
	      if (difference > worst) worst = difference; \
	      if (difference > 0.002 && bad++ < 5) print "views: " $$1 " slack " b " ns, " a " ns from the source SDC" } } \
	  END { if (read != ports) { print "views: " read " ports read back, " ports " from the source SDC"; bad++ } \
	    printf "views: %d ports of the copy against the source SDC, %d slacks apart, largest difference %.4f ns\n", read, bad, worst; \
	    exit (bad > 0) }' $(VIEW_DIR)/logs/slacks_$(1)_$(2)_source.txt $(4:.log=.slacks) \
	  || { echo "views: the port slacks of $(3) differ from the source SDC"; exit 1; }
	@mv $(4).part $(4)
endef

$(VIEW_DIR)/logs/read_back_func_%.log: $(VIEW_DIR)/shiso_ec.v $(VIEW_DIR)/shiso_ec_func_%.sdc \
  $(VIEW_DIR)/shiso_ec_%.spef $(VIEW_DIR)/shiso_ec_%.lib
	$(call view_read_back,func,$*,$(VIEW_DIR)/shiso_ec_func_$*.sdc,$@)

$(VIEW_DIR)/logs/read_back_shift_%.log: $(VIEW_DIR)/shiso_ec.v $(VIEW_DIR)/shiso_ec_shift_%.sdc \
  $(VIEW_DIR)/shiso_ec_%.spef $(VIEW_DIR)/shiso_ec_%.lib
	$(call view_read_back,shift,$*,$(VIEW_DIR)/shiso_ec_shift_$*.sdc,$@)

# FAULT CASES
# On the views that make views has built: the read-back must fail on an SDC that names a port the block
# does not have, and on a copy whose core_clk arrival is 20 ps late. The abstract check must fail on an
# abstract without its Metal4 obstruction, and a slow SPEF must be refused as the fast corner's.
views-fault:
	test -s $(VIEW_DIR)/MANIFEST.txt
	rm -rf $(VIEW_FAULT_DIR)
	mkdir -p $(VIEW_FAULT_DIR)/logs
	cat $(VIEW_DIR)/shiso_ec_func_slow.sdc tests/cases/views_unknown_port.sdc > $(VIEW_FAULT_DIR)/unknown_port.sdc
	@if $(MAKE) --no-print-directory view-read-back-fault VIEW_FAULT_SDC=$(VIEW_FAULT_DIR)/unknown_port.sdc; then \
	  echo "views-fault: the read-back passed an SDC with an unknown port"; exit 1; fi
	@grep -q "port 'dmt_fft_strobe' not found" $(VIEW_FAULT_DIR)/logs/read_back.log.part \
	  || { echo "views-fault: the read-back failed without naming the unknown port"; exit 1; }
	awk '$$1 == "set" && $$2 == "core_clk_late" { $$3 = sprintf("%.3f", $$3 + 0.020) } { print }' \
	  $(VIEW_DIR)/shiso_ec_func_slow.sdc > $(VIEW_FAULT_DIR)/late_arrival.sdc
	@if $(MAKE) --no-print-directory view-read-back-fault VIEW_FAULT_SDC=$(VIEW_FAULT_DIR)/late_arrival.sdc \
	  > $(VIEW_FAULT_DIR)/logs/late_arrival.log 2>&1; then \
	  cat $(VIEW_FAULT_DIR)/logs/late_arrival.log; echo "views-fault: the read-back passed a copy with a late core_clk arrival"; exit 1; fi
	@grep '^views: ' $(VIEW_FAULT_DIR)/logs/late_arrival.log
	@grep -q 'slacks of .* differ from the source SDC' $(VIEW_FAULT_DIR)/logs/late_arrival.log \
	  || { echo "views-fault: the read-back failed without comparing the slacks"; exit 1; }
	awk '/^  OBS/ { obstructions = 1 } obstructions && $$1 == "LAYER" { skip = ($$2 == "Metal4") } \
	  !(obstructions && skip && $$1 == "RECT") { print }' $(VIEW_DIR)/shiso_ec.lef > $(VIEW_FAULT_DIR)/shiso_ec.lef
	@if $(PYTHON_EXE) scripts/check_abstract.py $(VIEW_FAULT_DIR)/shiso_ec.lef $(VIEW_DIR)/shiso_ec.gds \
	  $(VIEW_DIR)/shiso_ec.v > $(VIEW_FAULT_DIR)/logs/abstract.log 2>&1; then \
	  cat $(VIEW_FAULT_DIR)/logs/abstract.log; echo "views-fault: the abstract check passed uncovered Metal4"; exit 1; fi
	@grep 'MISS' $(VIEW_FAULT_DIR)/logs/abstract.log
	@grep -q 'MISS Metal4 metal outside the obstructions' $(VIEW_FAULT_DIR)/logs/abstract.log \
	  || { echo "views-fault: the abstract check failed without naming Metal4"; exit 1; }
	@if $(MAKE) --no-print-directory VIEW_DIR=$(VIEW_FAULT_DIR) VIEW_SPEF_SLOW=$(VIEW_DIR)/shiso_ec_slow.spef \
	  VIEW_SPEF_FAST=$(VIEW_DIR)/shiso_ec_slow.spef VIEW_SPEF_TYP=$(VIEW_DIR)/shiso_ec_typ.spef \
	  $(VIEW_FAULT_DIR)/shiso_ec_fast.spef; then \
	  echo "views-fault: a slow SPEF was taken for the fast corner"; exit 1; fi
	@echo "views-fault: every check failed on its bad input, as it must"

.PHONY: view-read-back-fault
view-read-back-fault:
	$(call view_read_back,func,slow,$(VIEW_FAULT_SDC),$(VIEW_FAULT_DIR)/logs/read_back.log)
