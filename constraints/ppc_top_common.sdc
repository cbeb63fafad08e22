# ppc_top clocks, margins, port budgets and crossings, sourced by each mode's file after it
# sets ppc_clk_period, ppc_cfg_period (ps) and ppc_scan_en. Units are ps and fF.

# clocks
create_clock -name clk -period $ppc_clk_period [get_ports clk]
create_clock -name clk_cfg -period $ppc_cfg_period [get_ports clk_cfg]
set_clock_uncertainty -setup 25 [get_clocks {clk clk_cfg}]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_cfg}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The bank SRAM has only a typical view, so it takes twice the margin of the cells.
# The top sees it only when the slices are read flat, not through their own views.
set bank_srams [get_lib_cells -quiet */fakeram7_128x64]
if {[llength $bank_srams]} {
    set_timing_derate -early -cell_delay 0.90 $bank_srams
    set_timing_derate -late -cell_delay 1.10 $bank_srams
}

# Mode select: scan_en is 0 in functional timing and 1 in shift. The layout flow sets
# PPC_SCAN_FREE and leaves it free, so that shift paths get hold repair as well.
if {![info exists ::env(PPC_SCAN_FREE)]} {
    set_case_analysis $ppc_scan_en [get_ports scan_en]
}

# drivers and loads
# The tracker lanes, the memory port and the register host drive each input from a
# register or repeater, which BUFx4 stands for, clocks included. Each output drives
# such a repeater (0.6 fF) over about 20 um of wire (0.17 fF/um).
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# port groups
set tracker_inputs [get_ports {trk_req_valid* trk_req_track* trk_req_image* trk_req_level* trk_req_x* trk_req_y* trk_rsp_ready*}]
set tracker_outputs [get_ports {trk_req_ready* trk_rsp_valid* trk_rsp_track* trk_rsp_sample* trk_rsp_outside*}]
set memory_inputs [get_ports {axi_arready axi_rvalid axi_rdata* axi_rresp* axi_rlast}]
set memory_outputs [get_ports {axi_arvalid axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arcache* axi_arprot* axi_rready}]
set register_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set register_outputs [get_ports {cfg_ack cfg_rdata*}]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set scan_cfg_inputs [get_ports scan_cfg_in]
set scan_cfg_outputs [get_ports scan_cfg_out]

# Port budgets, from the mean clock arrival at the registers. The tracker lanes take
# 65% of the clk period outside, which leaves 292 ps at 833 ps for the pin register
# and its wire in the west strip. The memory port takes a fixed 375 ps, the register
# port 4 ns of its 10 ns clock. Scan ports take half of their clock's period.
set tracker_share 0.65
set scan_share 0.5
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {$tracker_share * $ppc_clk_period}] $tracker_inputs
set_input_delay {*}$outside -min 0 $tracker_inputs
set_output_delay {*}$outside -max [expr {$tracker_share * $ppc_clk_period}] $tracker_outputs
set_output_delay {*}$outside -min 0 $tracker_outputs
set_input_delay {*}$outside -max 375 $memory_inputs
set_input_delay {*}$outside -min 0 $memory_inputs
set_output_delay {*}$outside -max 375 $memory_outputs
set_output_delay {*}$outside -min 0 $memory_outputs
set_input_delay {*}$outside -max [expr {$scan_share * $ppc_clk_period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {$scan_share * $ppc_clk_period}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

set outside [at_mean_arrival clk_cfg]
set_input_delay {*}$outside -max 4000 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 4000 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs
set_input_delay {*}$outside -max [expr {$scan_share * $ppc_cfg_period}] $scan_cfg_inputs
set_input_delay {*}$outside -min 0 $scan_cfg_inputs
set_output_delay {*}$outside -max [expr {$scan_share * $ppc_cfg_period}] $scan_cfg_outputs
set_output_delay {*}$outside -min 0 $scan_cfg_outputs

# Scan ports carry data only while shifting, and shift mode times them at 10 ns.
# In functional mode their chains run from the far slices to the south edge, so
# setup to and from them is not timed there. Hold stays.
if {$ppc_scan_en == 0} {
    set_false_path -setup -from [get_ports {scan_in* scan_cfg_in}]
    set_false_path -setup -to [get_ports {scan_out* scan_cfg_out}]
}

# Crossings between clk and clk_cfg. Each one is bounded to a clk period from launch to
# capture, clock latency aside, and has no hold check. The first stage of a two-flop
# synchronizer needs nothing tighter. The address, write data and read data are held
# stable by the handshake for at least two cycles of the capturing clock before they
# are loaded, so a path of one clk period still leaves a cycle to spare.
set crossing_delay 833

# Request from the clk_cfg side into its clk synchronizer
set request_first_stage [get_pins {u_cfg_bridge.u_req_sync.stage1_q*/D}]
set_max_delay -ignore_clock_latency -from [get_clocks clk_cfg] -to $request_first_stage $crossing_delay
set_false_path -hold -from [get_clocks clk_cfg] -to $request_first_stage

# Acknowledge from the clk side into its clk_cfg synchronizer
set acknowledge_first_stage [get_pins {u_cfg_bridge.u_ack_sync.stage1_q*/D}]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_first_stage $crossing_delay
set_false_path -hold -from [get_clocks clk] -to $acknowledge_first_stage

# Held access (write, address and write data) copied into the clk side once the
# synchronized request is seen
set access_copy [get_pins {u_cfg_bridge.access_write*/D u_cfg_bridge.access_addr*/D u_cfg_bridge.access_wdata*/D}]
set_max_delay -ignore_clock_latency -from [get_clocks clk_cfg] -to $access_copy $crossing_delay
set_false_path -hold -from [get_clocks clk_cfg] -to $access_copy

# Register file read data loaded into cfg_rdata once the synchronized acknowledge is seen
set read_copy [get_pins {u_cfg_bridge.cfg_rdata*/D}]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to $read_copy $crossing_delay
set_false_path -hold -from [get_clocks clk] -to $read_copy

# The resets are asynchronous to both clocks and enter at the first stage of a
# synchronizer in their own domain, bounded like the crossings above. The zero input
# delay only gives each reset pin its domain, so that the bound has a launch.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock clk_cfg 0 [get_ports rst_cfg_n]

# rst_n into its clk synchronizer
set reset_first_stage [get_pins {u_reset_sync.stage1_q*/D}]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to $reset_first_stage $crossing_delay
set_false_path -hold -from [get_ports rst_n] -to $reset_first_stage

# rst_cfg_n into its clk_cfg synchronizer
set cfg_reset_first_stage [get_pins {u_cfg_bridge.u_cfg_reset_sync.stage1_q*/D}]
set_max_delay -ignore_clock_latency -from [get_ports rst_cfg_n] -to $cfg_reset_first_stage $crossing_delay
set_false_path -hold -from [get_ports rst_cfg_n] -to $cfg_reset_first_stage
