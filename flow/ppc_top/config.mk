# OpenROAD-flow-scripts settings for ppc_top. The top-level Makefile passes
# PPC_ROOT, PPC_NETLIST and PPC_SDC.

export DESIGN_NAME = ppc_top
export DESIGN_NICKNAME = ppc_top
export PLATFORM = asap7
export PPC_TOP_DIR = $(PPC_ROOT)/flow/ppc_top

# netlist from synthesis and the functional constraints
export VERILOG_FILES = $(PPC_NETLIST)
export SYNTH_NETLIST_FILES = $(PPC_NETLIST)
export SDC_FILE = $(PPC_SDC)
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC

# the slice's abstract and timing views, from its own run
SLICE_VIEWS ?= $(PPC_ROOT)/build/ppc_slice/views
SLICE_LEF ?= $(SLICE_VIEWS)/ppc_slice.lef
# The layout reads copies of the timing views whose input hold checks carry the
# slice's hold budget (flow/common/hold_budget.py), so that hold repair delivers it.
SLICE_SLOW_LIB ?= $(SLICE_VIEWS)/hold_budget/ppc_slice_slow.lib
SLICE_FAST_LIB ?= $(SLICE_VIEWS)/hold_budget/ppc_slice_fast.lib
export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_GDS = $(SLICE_VIEWS)/ppc_slice.gds
export ADDITIONAL_LIBS = $(SLICE_SLOW_LIB)

# Every scan_en load is timed and repaired in layout; sign-off holds it per mode.
export PPC_SCAN_FREE = 1

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_FAST_LIB)

# floorplan: the die follows the slice's outline (geometry.tcl), slices in two
# columns and three rows with plain channels, strips of rows west and east
PPC_TOP_AREAS := $(shell tclsh $(PPC_ROOT)/flow/ppc_top/die_area.tcl $(SLICE_LEF))
export DIE_AREA = $(wordlist 1,4,$(PPC_TOP_AREAS))
export CORE_AREA = $(wordlist 5,8,$(PPC_TOP_AREAS))
export MACRO_ROWS_HALO_X = 5.0
export MACRO_ROWS_HALO_Y = 5.0
export MACRO_PLACE_HALO = 5.0 5.0
export POST_FLOORPLAN_TCL = $(PPC_TOP_DIR)/slices.tcl
export IO_CONSTRAINTS = $(PPC_TOP_DIR)/pins.tcl
export PDN_TCL = $(PPC_TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(PPC_TOP_DIR)/bumps.tcl

# routing layers: M1 to M7 for signals, M8 and M9 for supply only
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement: all the logic goes into the two strips
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0
export OR_SEED = 1

# after global placement: the scan segments of the strips, stitched by location,
# and the drivers of the nets that cross a slice
export POST_GLOBAL_PLACE_TCL = $(PPC_TOP_DIR)/place.tcl
# placement's buffers taken off the slice scan outputs before the segments are
# stitched (place.tcl; 1 on top-route-59)
export PPC_SCAN_UNBUFFER ?= 0
# a net that reaches the pins of both slices of a row takes one edge driver for both
export PPC_SHARED_CROSSING ?= 1
# drivers of slice pins on one edge spread over a band, in um a driver
export PPC_CROSSING_SPREAD ?= 0.1
# nets from an edge driver to the other strip on these layers alone
export PPC_STRIP_LAYERS ?= M6-M7
# spacing rules (layer and um pairs) for the strip-to-strip nets and for the
# nets from an edge driver to slice pins (net_layers.tcl, which gives the runs
# that judged these and the three below)
export PPC_STRIP_SPACING ?= M6 0.096 M7 0.096
export PPC_CROSSING_SPACING ?=
# layers of the nets from an edge driver to slice pins, and the edge drivers' cell
# (crossing_drivers.tcl)
export PPC_CROSSING_LAYERS ?=
export PPC_CROSSING_CELL ?=
# routing layers kept out of the channels and margins between the strips
export PPC_CHANNEL_BLOCK_LAYERS ?=
export POST_DETAIL_PLACE_TCL = $(PPC_TOP_DIR)/detail_place.tcl
# slice 5's scan output chains each replaced by one buffer after legalization
# (detail_place.tcl; 1 on top-route-60)
export PPC_SCAN_REDRIVE ?= 0

# clock tree: our own trunk from the south pin up both strips to a tap at every
# slice row (clock_trunk.tcl); the tree builder fills in the strips' leaf
# clusters only, and every group is then padded to its row's slice leaves
# (clock_balance.tcl). Port budgets follow the tree, so timing is repaired after
# the SDC is read again.
export PRE_CTS_TCL = $(PPC_TOP_DIR)/pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 0
export SKIP_CTS_REPAIR_TIMING = 1
# slice taps brought to the latest row's before the groups are padded
export PPC_TAP_BALANCE ?= 1
export POST_CTS_TCL = $(PPC_TOP_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.01

# final report: M8 and M9 resistance for the drop analysis
export PRE_FINAL_REPORT_TCL = $(PPC_TOP_DIR)/final_report.tcl

# routing: the trunk's wires kept on M6 and M7, and a hold and setup repair on the
# routed design
export PRE_GLOBAL_ROUTE_TCL = $(PPC_TOP_DIR)/net_layers.tcl
export POST_DETAIL_ROUTE_TCL = $(PPC_TOP_DIR)/route_eco.tcl
# The sign-off's extraction read hold 5 ps worse than the flow's at the slices'
# pins (top-route-23). Hold buffers come off an input port's path while it keeps
# the hold margin, the guard and one buffer's delay at the fast corner (9 to 12 ps
# for the hold cells on the tracker pins of top-route-26).
export PPC_ROUTE_HOLD_MARGIN = 0.01
export PPC_ROUTE_SETUP_MARGIN = 0.015
export PPC_TRIM_GUARD = 0.003
export PPC_TRIM_STEP = 0.012
# slew after routing: drivers of nets over the limit less the margin (ns) take
# this cell; empty leaves them
export PPC_SLEW_ECO_CELL ?= BUFx16f_ASAP7_75t_SL
export PPC_SLEW_ECO_MARGIN ?= 0.03
# then rounds in which nets over the limit less their margin (ns) are routed
# again on these layers
export PPC_SLEW_REROUTE_ROUNDS ?= 8
export PPC_SLEW_REROUTE_MARGIN ?= 0.02
export PPC_SLEW_REROUTE_LAYERS ?= M4-M7
# spacing rule (layer and um pairs) for a net rerouted a second time; empty
# leaves none
export PPC_SLEW_REROUTE_SPACING ?=
# nets from an edge driver to two slices' pins that are still over the limit
# less the margin after the rounds: the far pin takes a driver of its own
export PPC_SLEW_SPLIT ?= 1
# nets still over the limit less the margin after the rounds and the split:
# widths and spacings of their rule (create_ndr), and the layers of those that
# end at slice pins; empty leaves them
export PPC_SLEW_WIDE ?= M4:M7 *2
export PPC_SLEW_WIDE_LAYERS ?= M5-M7
# nets still over the limit less the margin after the wide rule: routed again
# one at a time, worst first, on these layers, at most this many nets; empty
# layers leave them
export PPC_SLEW_ALONE_LAYERS ?= M6-M7
export PPC_SLEW_ALONE_NETS ?= 8
# last setup misses after the rounds: cells on paths with less slack than
# this (ns) at the slow corner take the fast flavour; empty leaves them
export PPC_SETUP_SWAP_SLACK ?= 0.005
# slew after routing is judged on OpenROAD's extraction, which the sign-off
# runs; empty judges it on the router's own (route_eco.tcl)
export PPC_OPEN_RC_EXE ?= openroad
export PPC_MIN_LAYER = $(MIN_ROUTING_LAYER)
export PPC_MAX_LAYER = $(MAX_ROUTING_LAYER)
