# Clock wires run on M4 and M5, whose resistance is far below the platform's
# estimate for clock nets, so the tree is sized for M5 instead.
set_wire_rc -clock -layer M5
