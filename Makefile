SHELL := /bin/bash
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export PYTHON_EXE ?= /opt/eda/bin/python3
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/shiso_ec.toml

.PHONY: all bench mutants coverage function

all: place

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage --out build/signoff/coverage

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# FLOW
-include flow/flow.mk

# OWN CHECKS
-include tests/tests.mk
-include tests/pin_order.mk
-include tests/scan_shift.mk
-include tests/layout_checks.mk
-include tests/signoff.mk
-include tests/broadcast.mk
-include tests/power.mk
-include tests/feed.mk
-include flow/views.mk
