# The floorplan step resizes cells before any other step bars cells, so the bar
# comes first.
set_dont_use $::env(DONT_USE_CELLS)
