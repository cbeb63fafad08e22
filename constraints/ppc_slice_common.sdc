# ppc_slice clock, margins and port budgets, sourced by each mode's file after it sets
# ppc_period (ps) and ppc_scan_en. Units are ps and fF.

# clock
create_clock -name clk -period $ppc_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so it takes twice the margin of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# Mode select: scan_en is 0 in functional timing and 1 in shift. The layout flow sets
# PPC_SCAN_FREE and leaves it free, so that shift paths get hold repair as well.
if {![info exists ::env(PPC_SCAN_FREE)]} {
    set_case_analysis $ppc_scan_en [get_ports scan_en]
}

# drivers and loads
# Each input comes from a register or repeater of the top, which BUFx4 stands for.
# Each output runs to a strip of the top, in the far column across the
# neighbouring slice, so it is sized for the longest such net of the routed top
# (55 fF) with a tenth added.
# Timing views for the top are written without the drivers (PPC_VIEWS), because
# a view folds an input's driver into every arc of that input.
if {![info exists ::env(PPC_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 60 [all_outputs]

# port groups
set lane_inputs [get_ports {rst_n req_valid req_track* req_image* req_level* req_x* req_y* rsp_credit miss_credit scan_in*}]
set lane_outputs [get_ports {req_credit rsp_valid rsp_track* rsp_sample* rsp_outside miss_valid miss_line* miss_mshr* sts_idle scan_out*}]
set broadcast_inputs [get_ports {fill_mshr* fill_data* ctl_wr_valid ctl_wr_index* ctl_wr_width* ctl_wr_height* ctl_invalidate}]
set gate_inputs [get_ports fill_valid]
set test_inputs [get_ports scan_en]

# Port budgets, from the mean clock arrival at the registers. Every slice port meets
# a register just inside the boundary, and that path (a buffer, up to 30 um of wire
# and the setup time) takes about 100 ps at the slow corner. Lane ports get 60% of
# the period outside (500 ps at 833 ps) and keep 333 ps inside, as does the idle
# status. The fill bus and the table and invalidate writes run from the east strip
# to every slice, across the others, so they get 75% outside (625 ps) and keep 208 ps.
# scan_en changes only between shifts, and its tree reaches every flop, so it gets
# 25% outside and keeps 625 ps.
# Every lane and broadcast input leaves a register of the top whose clock is
# balanced to the slice's leaves, so it changes no earlier than 4% of the period
# (33 ps, a fast-corner clock-to-output and a buffer) after the mean arrival.
set lane_share 0.60
set broadcast_share 0.75
set test_share 0.25
set hold_share 0.04
# The top's registers and tree are the same in shift mode, so the hold budget
# stays that of the functional period there.
set hold_budget [expr {$hold_share * 833}]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {$lane_share * $ppc_period}] $lane_inputs
set_input_delay {*}$outside -min $hold_budget $lane_inputs
set_input_delay {*}$outside -max [expr {$broadcast_share * $ppc_period}] $broadcast_inputs
set_input_delay {*}$outside -min $hold_budget $broadcast_inputs

# fill_valid enables the fill register's clock gates, whose clock arrives about
# 110 ps ahead of the registers' mean, so it gets 70% outside.
set gate_share 0.70
set_input_delay {*}$outside -max [expr {$gate_share * $ppc_period}] $gate_inputs
set_input_delay {*}$outside -min $hold_budget $gate_inputs
set_input_delay {*}$outside -max [expr {$test_share * $ppc_period}] $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max [expr {$lane_share * $ppc_period}] $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs
