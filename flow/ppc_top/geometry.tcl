# Top floorplan in um, from the slice's outline (slice_width, slice_height)

# Slice corners sit on a grid that keeps its M4 and M5 pins on the top's tracks and
# its edges on whole sites and rows.
set grid_x 0.432
set grid_y 2.16
proc snap_down {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }

# widths
set margin_x 1.08
set margin_y 4.32
set west_strip 13.0
set east_strip 42.0
set channel 10.0

# Rows stop half a channel short of every slice, so the channels between slices
# hold no rows and stay plain.
set slice_halo [expr {$channel / 2}]

# slice columns and rows, row 0 at the south
set core_x0 $margin_x
set core_y0 $margin_y
set column_x [list [snap_up [expr {$core_x0 + $west_strip + $slice_halo}] $grid_x]]
lappend column_x [snap_down [expr {[lindex $column_x 0] + $slice_width + $channel}] $grid_x]
set row_y [list $core_y0]
foreach row {1 2} {
    lappend row_y [snap_down [expr {[lindex $row_y end] + $slice_height + $channel}] $grid_y]
}

# core and die
set core_x1 [snap_up [expr {[lindex $column_x 1] + $slice_width + $slice_halo + $east_strip}] $grid_x]
set core_y1 [snap_up [expr {[lindex $row_y 2] + $slice_height}] $grid_y]
set die_width [expr {$core_x1 + $margin_x}]
set die_height [expr {$core_y1 + $margin_y}]
set die_area [list 0 0 $die_width $die_height]
set core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Figures for the floorplan check. With the slice at 122.04 x 95.58 um the die is
# 321.624 x 313.200 um (aspect ratio 0.974), the channels are 9.72 um between the
# columns and 8.10 um between the rows, and the strips hold 13.36 um of rows in the
# west and 42.30 um in the east. slices.tcl writes them for the abstract in use.
set channel_x [expr {[lindex $column_x 1] - [lindex $column_x 0] - $slice_width}]
set channel_y [expr {[lindex $row_y 1] - [lindex $row_y 0] - $slice_height}]
set west_rows [expr {[lindex $column_x 0] - $slice_halo - $core_x0}]
set east_rows [expr {$core_x1 - [lindex $column_x 1] - $slice_width - $slice_halo}]
set aspect_ratio [expr {$die_height / $die_width}]
