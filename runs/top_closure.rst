Top closure runs
================

These runs followed the first full pass (``top-route-10``). None of them
closed the top, and the flow that CI runs stays that of ``top-route-10``
with the lane's new return FIFO. Figures are the flow's own reports.

Clock trunk
-----------

A trunk placed by script (a root buffer at the south end of each strip, three
chains of equal depth to a tap at every slice row, each tap driving its slice
pin over wire alone) was tried with the tree builder in several ways:

.. list-table::
   :header-rows: 1

   * - Run
     - Tree builder
     - Top registers at SS (ps)
     - Slices' leaves from the top's mean
   * - ``top-cts-1``
     - leaf clusters and every gated net listed
     - 273 to 612, deviation 83
     - +24 to +55
   * - ``top-cts-2``
     - leaf clusters only
     - gated nets left unbuffered, 431 to 562 ps of slew
     - not judged
   * - ``top-cts-3``
     - no list: it buffered the trunk's own nets as well
     - 486 to 649, deviation 25
     - -44 to +55
   * - ``top-cts-4``
     - gates copied to 32 registers each, plain registers grouped behind
       buffers, every group padded to its row's slice leaves
     - 437 to 495, deviation 12.7
     - -34 to -3

``top-route-11`` routed the fourth form with no router violation: setup
-0.112 ns, hold +0.009 ns. Its worst paths run from the row repeaters in the
east strip to the west slices' fill inputs, over nets of 105 fF with 424 to
487 ps of wire delay. The padding took 2,674 buffers.

Drivers and regions
-------------------

``top-route-12`` put a buffer at the strip's edge on every net that crosses
a slice (2,302) and held those wires to M6 and M7: global routing overflowed
(M6 at 76%, 3,951 nets across the west strip's edge against 3,593 tracks).
``top-route-13`` held them to M4 to M7 and overflowed as well.
``top-route-14`` left the layers to the router and routed clean, at -0.217
ns setup: the placer had put the AXI read data registers in the west strip.
Regions for whole units left global placement no rows (``top-route-15``), a
region for the whole AXI unit doubled the overflow (``top-route-17``), and a
region for its pin registers alone left the register file split between the
strips, at -0.794 ns after placement (``top-route-18``).

Open
----

The trunk, the grouping and padding, the edge drivers and the strip regions
are not in the flow. The next step is strip regions assigned by connectivity
and released after global placement, which was written but not routed.
