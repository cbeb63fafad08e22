Slice placement
===============

The slice was placed at the slow corner with both corners loaded, scan flops
swapped in after the floorplan, eight chains stitched after global placement,
clock gates from the RTL, 5% derates and 25 ps of setup uncertainty. Slack is
read with placement parasitics and ideal clocks.

``slice-place-1`` (``PFB_DEPTH`` 32, outline 120.204 x 89.64 um) reached
-0.007 ns with 57.9% utilization. The worst paths were stage D's allocation
decision (a PFB entry through the miss-port credit count, 23 cells) and the
second filter stage, both within 7 ps of the period.

Synthesis gave 17,068 cells at depth 8 and 26,668 at depth 40, about 300 cells
an entry, so no accepted depth reaches the 46,000 cells estimated for a slice.
The depth was set to 40, the nearest, and the outline grown to
122.04 x 91.26 um to hold 60% utilization.

``slice-place-2`` then met setup::

    slow   setup WNS   0.007 ns  TNS     0.000 ns  hold WNS  -0.008 ns
    fast   setup WNS   0.111 ns  TNS     0.000 ns  hold WNS  -0.012 ns
    [INFO DPL-0009] Utilization: 60.3%

The sign-off's layout checks on that placement found the spare cells'
supplies on no net::

    FAIL  grid   fail pins: 480 supply pins are on no net of their kind

and the early run found the ten spare scan flops without a clock, because the
spare hook skipped pins of type CLOCK. Both were fixed in the placement hooks.
``slice-place-3`` gives the same slack, and the early run, placement, macros and
grid checks pass on it::

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    PASS  grid         7 of 7 items passed

Hold is not judged before the clock tree. The floorplan check passes: 8 chains
of 919 to 920 flops, a texel channel of 20 um, every pin on its edge.
