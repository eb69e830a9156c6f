.PHONY: supply-feed supply-feed-offsets current-density current-density-fault

# SUPPLY FEED
# Each offset of the chip's TopMetal2 pattern gets its own feed, configuration and power and IR run.
# The committed feed is then written again at the offset with the largest drop. One run took 1,058 s
# alone on release 1.1's layout, and about 1,850 s with four side by side on four cores (make -j4).
FEED_ODB ?= $(FLOW_RESULTS)/2_floorplan.odb
FEED_OFFSETS ?= 0 25 50 75
FEED_BASE ?= $(SIGNOFF_CONFIG)
FEED_DIR = build/feed
FEED_SCRIPT = $(PYTHON_EXE) scripts/supply_feed.py

feed-offset-%:
	@mkdir -p $(FEED_DIR)
	$(FEED_SCRIPT) feed --odb $(FEED_ODB) --offset $* --out $(FEED_DIR)/supply_feed_$*.toml
	$(FEED_SCRIPT) config --base $(FEED_BASE) --feed $(FEED_DIR)/supply_feed_$*.toml \
	  --out $(FEED_DIR)/$(notdir $(basename $(FEED_BASE)))_$*.toml
	signoff run $(FEED_DIR)/$(notdir $(basename $(FEED_BASE)))_$*.toml --only power,ir --out build/signoff/feed_$*

supply-feed-offsets: $(addprefix feed-offset-,$(FEED_OFFSETS))

supply-feed: supply-feed-offsets
	$(FEED_SCRIPT) worst --offsets $(FEED_OFFSETS) \
	  --reports $(foreach offset,$(FEED_OFFSETS),build/signoff/feed_$(offset)/report.json) \
	  --out $(FEED_DIR)/worst_offset.txt
	$(FEED_SCRIPT) feed --odb $(FEED_ODB) --offset $$(cat $(FEED_DIR)/worst_offset.txt) --out signoff/supply_feed.toml

# CURRENT DENSITY
CURRENT_DENSITY_IR ?= build/signoff/shiso_ec/ir
CURRENT_DENSITY_ODB ?= $(CURRENT_DENSITY_IR)/../layout/final.odb
CURRENT_DENSITY_DIR = build/current_density
CURRENT_DENSITY = $(PYTHON_EXE) scripts/current_density.py --odb $(CURRENT_DENSITY_ODB) --work $(CURRENT_DENSITY_DIR)

current-density:
	$(CURRENT_DENSITY) --ir $(CURRENT_DENSITY_IR)

# The check must fail on one VDD current raised to 1 A, on a line that is not a segment, on a
# segment that lies on no supply shape, and on a missing file.
current-density-fault:
	@rm -rf $(CURRENT_DENSITY_DIR)/fault && mkdir -p $(CURRENT_DENSITY_DIR)/fault/raised $(CURRENT_DENSITY_DIR)/fault/broken \
	  $(CURRENT_DENSITY_DIR)/fault/missing $(CURRENT_DENSITY_DIR)/fault/astray
	@awk -F, -v OFS=, 'NR == 2 { $$7 = "1.0" } { print }' $(CURRENT_DENSITY_IR)/VDD.current.csv \
	  > $(CURRENT_DENSITY_DIR)/fault/raised/VDD.current.csv
	@cp $(CURRENT_DENSITY_IR)/VSS.current.csv $(CURRENT_DENSITY_DIR)/fault/raised/
	@cp $(CURRENT_DENSITY_IR)/VDD.current.csv $(CURRENT_DENSITY_DIR)/fault/broken/
	@awk 'NR == 3 { print "Metal1,12.0000,15.1200,Metal1,14.8800" } { print }' $(CURRENT_DENSITY_IR)/VSS.current.csv \
	  > $(CURRENT_DENSITY_DIR)/fault/broken/VSS.current.csv
	@cp $(CURRENT_DENSITY_IR)/VDD.current.csv $(CURRENT_DENSITY_DIR)/fault/missing/
	@cp $(CURRENT_DENSITY_IR)/VDD.current.csv $(CURRENT_DENSITY_DIR)/fault/astray/
	@awk 'NR == 3 { print "Metal1,1.0000,1.0000,Metal1,3.0000,1.0000,1.000e-06" } { print }' $(CURRENT_DENSITY_IR)/VSS.current.csv \
	  > $(CURRENT_DENSITY_DIR)/fault/astray/VSS.current.csv
	@status=0; \
	for case in raised broken astray missing; do \
	  if $(CURRENT_DENSITY) --ir $(CURRENT_DENSITY_DIR)/fault/$$case > $(CURRENT_DENSITY_DIR)/fault/$$case.log 2>&1; then \
	    echo "current-density-fault: the check passed the $$case case"; status=1; \
	  else \
	    grep 'MISS\|could not run' $(CURRENT_DENSITY_DIR)/fault/$$case.log | head -3; \
	  fi; \
	done; \
	if [ $$status -ne 0 ]; then exit 1; fi
	@grep -q '^MISS VDD' $(CURRENT_DENSITY_DIR)/fault/raised.log || \
	  { echo "current-density-fault: the raised current was not reported as over the limit"; exit 1; }
	@grep -q 'lie on no VSS shape' $(CURRENT_DENSITY_DIR)/fault/astray.log || \
	  { echo "current-density-fault: the segment on no shape was not reported"; exit 1; }
	@echo "current-density-fault: the check failed on all four bad inputs, as it must"
