# DESIGN
export DESIGN_NAME = ellsworth_plt
export PLATFORM = asap7

export VERILOG_FILES = $(RTL_DIR)/plt_pkg.sv $(filter-out %/plt_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export FUNCTIONAL_SDC = $(PROJECT_DIR)/constraints/func.sdc

MACROS = fakeram_256x128 fakeram7_256x34 fakeram7_256x32 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# LVT gives the flops and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis maps at the slow corner, and repair sees both ends.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The stock reports cost half a minute a stage. flow/timing_report.tcl gives the placement figures.
export SKIP_REPORT_METRICS = 1

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R ENA:CLK:GCLK
export CLOCK_GATE_MIN_FLOPS = 4

# FLOORPLAN
export FLOORPLAN_UTILIZATION = 46
# The outline is frozen as 46% starting utilization gave it for release 1.0's RTL, so that later RTL keeps
# the pins and the die of earlier releases.
export DIE_AREA = 0 0 214.380 164.700
export CORE_AREA = 2.000 2.000 212.380 162.700
export FLOORPLAN_ASPECT_RATIO = 1.3
export CORE_MARGIN = 2
export KEEPOUT_SIZE = 25
export KEEPOUT_HALO = 2
export INGEST_COLUMN_WIDTH = 16
export MACRO_CHANNEL_WIDTH = 20
export RUN_COLUMN_WIDTH = 24
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/die.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/grid_check.tcl
export SCAN_FLOP_CELL = SDFH

# PLACEMENT
export SCAN_CHAINS = 16
export SYNC_FIRST_STAGE = *first_stage*
export PLACE_DENSITY = 0.62
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export PIN_FILE = $(PROJECT_DIR)/flow/pins.txt
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/placement_checks.tcl
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/port_buffers.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/timing_report.tcl
# Repair keeps slew 10% under the limit. A placement buffer's routed net gave 2.3% more slew at SS than
# the global-route estimate that repair had passed (run a2).
export SLEW_MARGIN = 10

# CTS
# Sink clusters of up to 20 flops within 30 um, each on a BUFx4. The stock choice, a BUFx12 for every 10
# flops, put 7 mW into leaf buffers that toggle every cycle (run b1). The trunk keeps BUFx12 and BUFx8.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_buffer BUFx4_ASAP7_75t_L -sink_clustering_size 20 -sink_clustering_max_diameter 30
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_prepare.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route.tcl

# DETAILROUTE
# Iterations after the third work only around the remaining markers. A route that has not converged by the
# twentieth is stopped there, and its markers go to the sign-off run.
export DETAILED_ROUTE_END_ITERATION = 20

# FINISH
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_report.tcl

# CHECKS
# SLVT may take at most a quarter of the cells, which only scripts/check_floorplan.py checks.
export SLVT_MAX_PERCENT = 25
