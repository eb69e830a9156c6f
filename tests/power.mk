.PHONY: power-breakdown power-breakdown-fault

POWER_RUN ?= build/signoff/shiso_ec
POWER_ODB ?= build/flow/results/ihp-sg13g2/shiso_ec/eco/6_final.odb
POWER_TITLE ?= Power breakdown
POWER_TABLE ?= build/power/power_breakdown.rst
POWER = build/power
POWER_CLOCKS = core_clk afe_clk apb_clk scan_clk
POWER_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_TABLES = $(PYTHON_EXE) scripts/power_breakdown.py --dump $(POWER)/dump --sdc constraints/shiso_ec_func.sdc \
  --liberty $(POWER_LIBERTY)

# POWER BREAKDOWN
power-breakdown:
	@mkdir -p $(POWER)
	@POWER_RUN=$(POWER_RUN) POWER_ODB=$(POWER_ODB) POWER_DUMP=$(POWER)/dump POWER_CLOCKS="$(POWER_CLOCKS)" \
	  openroad -no_init -no_splash -threads 4 -exit scripts/power_dump.tcl > $(POWER)/power_dump.log 2>&1 \
	  || { tail -n 5 $(POWER)/power_dump.log; exit 1; }
	@$(POWER_TABLES) --run $(POWER_RUN) --title "$(POWER_TITLE)" --out $(POWER_TABLE)

# The table must refuse a power run whose instance table has an unreadable row. The copy differs from the
# run in one power figure, so the database dump of the run above serves.
power-breakdown-fault:
	@test -f $(POWER)/dump/cells.tsv || { echo "power-breakdown-fault: run make power-breakdown first"; exit 1; }
	@rm -rf $(POWER)/fault && mkdir -p $(POWER)/fault/power
	@cp $(POWER_RUN)/report.json $(POWER)/fault/
	@sed '2s/\t[^\t]*$$/\tunknown/' $(POWER_RUN)/power/instances.tsv > $(POWER)/fault/power/instances.tsv
	@if $(POWER_TABLES) --run $(POWER)/fault --title fault --out $(POWER)/fault/table.rst 2> $(POWER)/fault/error.log; then \
	  echo "power-breakdown-fault: the table was written from an unreadable row"; exit 1; fi
	@grep -q "is not a number" $(POWER)/fault/error.log || { cat $(POWER)/fault/error.log; exit 1; }
	@cat $(POWER)/fault/error.log
	@echo "power-breakdown-fault: the table refused the unreadable row, as it must"
