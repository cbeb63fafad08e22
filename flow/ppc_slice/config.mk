# OpenROAD-flow-scripts settings for ppc_slice. The top-level Makefile passes
# PPC_ROOT, PPC_NETLIST and PPC_SDC.

export DESIGN_NAME = ppc_slice
export DESIGN_NICKNAME = ppc_slice
export PLATFORM = asap7

# netlist from synthesis and the functional constraints
export VERILOG_FILES = $(PPC_NETLIST)
export SYNTH_NETLIST_FILES = $(PPC_NETLIST)
export SDC_FILE = $(PPC_SDC)
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Layout times and repairs every scan_en load. Sign-off holds scan_en per mode.
export PPC_SCAN_FREE = 1

# timing corners, the SRAM's typical view in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan: outline, macros, pins and scan swap
SLICE_WIDTH ?= 122.04
SLICE_HEIGHT ?= 95.58
CORE_MARGIN_UM = 1.08
export DIE_AREA = 0 0 $(SLICE_WIDTH) $(SLICE_HEIGHT)
export CORE_AREA = $(shell python3 -c "m = $(CORE_MARGIN_UM); print(m, m, round($(SLICE_WIDTH) - m, 3), round($(SLICE_HEIGHT) - m, 3))")
export SLICE_CHANNEL_UM ?= 20.0
export SLICE_NORTH_BAND_UM ?= 15.12
export SLICE_SRAM_GAP_UM ?= 2.16
export MACRO_HALO_UM = 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MACRO_PLACE_HALO = 1.0 1.0
export PRE_FLOORPLAN_TCL = $(PPC_ROOT)/flow/common/dont_use.tcl
export POST_FLOORPLAN_TCL = $(PPC_ROOT)/flow/ppc_slice/floorplan.tcl
export PDN_TCL = $(PPC_ROOT)/flow/ppc_slice/pdn.tcl

# floorplan check: utilization band (%), pin edges, least channel, top layer
export CHECK_UTILIZATION = 55 60
export PIN_EDGES = west:req_*,rsp_*,rst_n north_west:ctl_*,sts_idle north_east:miss_*,fill_* south:scan_*,clk
export CHECK_CHANNEL_UM = 18
export CHECK_TOP_LAYER = M5

# routing layers: M6 and up belong to the top
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# placement, with spare cells and scan chains after global placement
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAINS = 8
# Chain order within a strip: location, or gate (one clock gate after another).
# gate took 1,951 hold cells and 1.6 points of utilization off the slice
# (slice-route-9), but its chains start far from their pins, and the top then
# read 0.3077 ns of slew at u_slice4/scan_in[2] against the pin's 0.2981 ns.
export PPC_SCAN_ORDER ?= location
export POST_GLOBAL_PLACE_TCL = $(PPC_ROOT)/flow/ppc_slice/place.tcl
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0
export OR_SEED = 1

# clock tree: skew bounded, because the partition's port registers must stay
# within 30 ps of the mean arrival. Port budgets follow the tree, so timing is
# repaired after the SDC is read again.
export PRE_CTS_TCL = $(PPC_ROOT)/flow/common/pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PPC_ROOT)/flow/common/post_cts.tcl
# Hold inside the block reads a few ps worse in the top's flat timing.
export HOLD_SLACK_MARGIN = 0.006

# routing, with a hold repair on the routed design
export POST_DETAIL_ROUTE_TCL = $(PPC_ROOT)/flow/common/route_eco.tcl
export PPC_ROUTE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export PPC_MIN_LAYER = $(MIN_ROUTING_LAYER)
export PPC_MAX_LAYER = $(MAX_ROUTING_LAYER)
