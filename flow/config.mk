export NCE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
export NCE_SCRIPTS = $(NCE_ROOT)/flow/scripts

# design
export PLATFORM = asap7
export DESIGN_NAME = nce
export DESIGN_NICKNAME = nce
export VERILOG_FILES = $(sort $(wildcard $(NCE_ROOT)/rtl/*.sv))
export SDC_FILE = $(NCE_ROOT)/flow/constraints/func.sdc
export NCE_SDC = $(SDC_FILE)

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(NCE_SCRIPTS)/parasitics.tcl

# flops and clock buffers take the first flavour, so LVT keeps clk-to-q and insertion delay short without counting against the SLVT share
export ASAP7_USE_VT = LVT RVT SLVT

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_HIER_SEPARATOR = /
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 1250

# floorplan
export PRE_FLOORPLAN_TCL = $(NCE_SCRIPTS)/outline.tcl
export POST_FLOORPLAN_TCL = $(NCE_SCRIPTS)/floorplan.tcl
export NCE_UTILIZATION = 0.56
export NCE_ASPECT = 1.4
export MACRO_PLACEMENT_TCL = $(NCE_SCRIPTS)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(NCE_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(NCE_SCRIPTS)/check_supply.tcl

# placement
export PLACE_DENSITY = 0.65
# repair_design works on estimated wires, which give long nets of many loads too little slew: on run r06 the scan-enable
# nets reached 0.37 ns at SS once extracted where the placement estimate gave 0.24 ns (1.5 times). A 40% margin keeps such
# nets under the 0.32 ns limit after extraction
export SLEW_MARGIN = 40
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(NCE_SCRIPTS)/padding.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(NCE_SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(NCE_SCRIPTS)/pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(NCE_SCRIPTS)/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(NCE_SCRIPTS)/report_placed.tcl
export PRE_DETAIL_PLACE_TCL = $(NCE_SCRIPTS)/padding.tcl

# clock tree
export PRE_CTS_TCL = $(NCE_SCRIPTS)/pre_cts.tcl
# no dummy loads: in run r15 the tree builder stood a dummy load's input 0.2 um from the output of the buffer that drives it, and the
# clock route joined the two on M2 over 1.5 um, against the clock-layer rule
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(NCE_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = $(NCE_SCRIPTS)/padding.tcl
export PRE_DETAIL_ROUTE_TCL = $(NCE_SCRIPTS)/clock_hold.tcl
export POST_DETAIL_ROUTE_TCL = $(NCE_SCRIPTS)/clock_release.tcl
export OR_SEED = 7

# final report
export POST_FINAL_REPORT_TCL = $(NCE_SCRIPTS)/final_timing.tcl

# run time
export SKIP_REPORT_METRICS = 1
