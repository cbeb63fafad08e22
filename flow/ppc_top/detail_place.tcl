# Setup repair at placement. The strips' wires across the slices can only be
# buffered in the strips, and repair_design leaves some of them slow, so they
# are repaired here and placed timing shows only what the RTL must change.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
