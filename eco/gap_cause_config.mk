# The gap cause module alone, synthesized as the flow synthesizes the block, for insertion into the
# routed layout of release 1.0.
export DESIGN_NAME = gap_cause
export DESIGN_NICKNAME = gap_cause
export PLATFORM = ihp-sg13g2
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export NUM_CORES ?= 4
export OR_SEED = 7

export SDC_FILE = $(PROJECT_DIR)/eco/gap_cause.sdc
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export SKIP_REPORT_METRICS = 1
