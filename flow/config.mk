export DESIGN_NAME = shiso_ec
export DESIGN_NICKNAME = shiso_ec
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
        RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

export NUM_CORES ?= 8
export OR_SEED = 7

# SOURCES
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/shiso_ec_func.sdc
export SHISO_SDC = $(SDC_FILE)
# The flow reads the functional SDC with scan_en free, so that the enable tree is buffered and the
# shift paths get hold repair. Sign-off reads it with scan_en held.
export FLOW_SCAN_ENABLE_FREE = 1

# LIBRARIES
# Every corner carries the SRAMs' own view. The SRAMs' fast view is characterized at -55 C.
export ADDITIONAL_LEFS = $(foreach macro,$(SRAMS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAMS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAMS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAMS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAMS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# PARASITICS
# Placement, tree and routing repair see each corner with sign-off's scaling of the extraction.
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/set_rc.tcl

# FLOORPLAN
# The outline was frozen at 52% utilization and 5:1 with the RTL, and the neighbours have its pin orders,
# so the die, the core and every pin keep the positions that were handed over.
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export DIE_AREA = 0 0 3837.24 786.24
export CORE_AREA = 11.52 11.34 3825.60 774.90
export FLOORPLAN_UTILIZATION = 52
export FLOORPLAN_ASPECT = 5
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/place_pins.tcl
export SCAN_MAX_LENGTH = 1000
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export FLOORPLAN_HALO = 20 20
export MACRO_PLACE_HALO = $(FLOORPLAN_HALO)
export FENCE_DENSITY = 0.55
export LANE_DENSITY = 0.60
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
# Timing-driven placement keeps the sizing that it tries, which took the placed WNS from -6.3 to -0.6 ns.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan.tcl
# The spare cells (flow/spares.tsv) go in after global placement, whose buffer removal would take an
# unloaded spare buffer, and before legalization.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/spares.tcl
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/fence_update.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/fence_update.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/post_place.tcl
# Registers that capture an SRAM's outputs go beside its pins where their own outputs have this much to
# spare (flow/sram_capture.tcl).
export SRAM_CAPTURE_SLACK = 4.0
export SRAM_CAPTURE_DISTANCE = 60
export IO_PLACER_V = Metal2
export IO_PLACER_H = Metal3

# CLOCK TREE
# The sub-gates are split into copies of at most 16 sinks each ahead of the tree, so that the gates sit above
# the leaf window. Trunk buffers 500 um apart and leaf clusters up to 100 um across took the core tree from
# 11 to 5 levels under the root gate.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clone_gates.tcl
export CLONE_GROUP_SIZE = 16
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 100
export CTS_BUF_DISTANCE = 500
# The root and the sink clusters get buf_8, and the levels between take buf_8 or buf_16 as the builder
# picks. With the tool's choice, buf_16 throughout, the tree buffers took 26.0 of
# release 1.1's 48.8 mW. A trial tree of buf_8 on release 1.0's placement kept the core registers' mean
# arrival within 0.06 ns, where buf_4 leaves added 0.34 ns and a buf_4 tree 0.71 ns.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -buf_list {sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.08

# REPORTS
# Timing reports from a port can run without end once a gate ahead of a reference pin is live.
export SKIP_REPORT_METRICS = 1

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# The core registers' mean clock arrival at the slow corner, set on the routed layout.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/clock_trim.tcl
export CORE_CLOCK_LATENCY = 2.70

# FINISHING
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
