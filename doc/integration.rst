Integration of the pyramid patch cache
======================================

The pyramid patch cache (``ppc_top``) goes into the chip as one hard block of
321.624 x 313.200 um in ASAP7, with its origin at the lower left corner and no
rotation. It holds six hardened slices (``ppc_slice``, 122.04 x 95.58 um each)
in two columns and three rows, a west strip beside the tracker pins and an
east strip beside the memory port. Everything below was measured on the
routed top of ``top-route-10`` with the slices of ``slice-route-6`` (revision
A), unless a row names another run. What the ports do is given in the
interface document (*Interface of the pyramid patch cache*), and how the
block is built in the specification.

The block is not signed off. Its sign-off fails on setup at the tracker
return pins, on hold at the AXI read data pins, on slew over the slices and
on static drop, as the last section gives. The views that chip integration takes are written by
``make handoff`` into ``build/handoff/A/ppc_top/`` (the README, section
*Hand-off views*).

Pins
----

Every signal pin sits on the die edge, on M4 on the west and east edges and
on M5 on the south edge. The north edge has no pin. Coordinates are in um
from the block's origin, as placed in ``top-route-10``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span
   * - west
     - ``trk_*``, the six tracker lanes
     - 492
     - M4
     - y 35.92 to 304.14
   * - east
     - ``axi_*``, the AXI4 read port
     - 323
     - M4
     - y 108.01 to 203.53, beside the middle slice row
   * - south
     - ``clk``
     - 1
     - M5
     - x 153.28, in the channel between the slice columns
   * - south
     - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 34
     - M5
     - x 8.36 to 148.33, under the west column
   * - south
     - ``cfg_*``, ``clk_cfg``, ``rst_cfg_n``, ``scan_cfg_in``,
       ``scan_cfg_out``
     - 83
     - M5
     - x 219.18 to 320.36, under the register bridge

Each tracker lane has its 82 pins in a band beside its own slice row, the
even lane in the south half of the row:

.. list-table::
   :header-rows: 1

   * - Lane
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - y span (um)
     - 35.92 to 52.04
     - 52.14 to 92.36
     - 109.07 to 155.72
     - 155.82 to 191.72
     - 239.15 to 259.40
     - 259.50 to 304.14

Port budgets
~~~~~~~~~~~~

Every tracker, memory and register port meets a register just inside the block. The
budgets are the specification's and give the time outside the block. They
count from the mean clock arrival at the top's own registers (see Clocks
below), so a chip register clocked together with the block's registers has
the whole budget for its clock-to-output and wire. For example, a tracker
input must be valid 541 ps after the clock edge at that mean, which leaves
292 ps inside for the pin register and its wire in the west strip. Every
input may change at the mean arrival itself (a minimum delay of 0), and the
block's hold is timed on that.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, inputs and outputs
     - Inside
   * - ``trk_*``
     - ``clk``
     - 541 ps (65% of 833 ps)
     - 292 ps
   * - ``axi_*``
     - ``clk``
     - 375 ps
     - 458 ps
   * - ``cfg_*``
     - ``clk_cfg``
     - 4.0 ns
     - 6.0 ns
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - half the period (5 ns in shift mode)
     - half the period
   * - ``scan_cfg_in``, ``scan_cfg_out``
     - ``clk_cfg``
     - 5 ns
     - 5 ns
   * - ``rst_n``, ``rst_cfg_n``
     - own domain
     - asynchronous, see Resets
     - 833 ps to the synchronizer
   * - ``scan_en``
     - none
     - held constant in each mode
     - not timed at the top

The constraints take a ``BUFx4_ASAP7_75t_L`` as the driver of every input
and 4 fF as the load of every output. In functional mode the scan ports'
setup is not timed, because their chains run from the far slices to the
south edge. The top's timing views are written without the input drivers,
so the chip's own drivers come in with the chip's timing. The views also
leave out the crossing bounds that the constraints set with
``set_max_delay -to`` (the synchronizers' first stages and the reset pins),
which can make the model tighter than the block.

Clocks
------

``clk`` runs at 0.833 ns in functional mode and ``clk_cfg`` at 10 ns. In
scan shift mode both run at 10 ns with ``scan_en`` high. The two are
asynchronous to each other. Every register of ``clk`` at the top, and the
six slice clock pins, hang on one tree from the ``clk`` pin, built with no
skew on purpose.

The insertion delay below runs from the clock pin, taken with an ideal edge,
to the register clock pins, with the constraints' derates. It was measured
on the routed top of ``top-route-10`` by ``make handoff``
(``reports/clock_insertion_CORNER.rpt``). The port budgets count from the
mean.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean at the top's registers
     - Earliest and latest at the top's registers
     - Slice clock pins
   * - ``clk``
     - slow
     - 424 ps
     - 352 to 554 ps
     - 161 to 253 ps
   * - ``clk``
     - typical
     - 327 ps
     - 271 to 432 ps
     - 128 to 211 ps
   * - ``clk``
     - fast
     - 271 ps
     - 221 to 363 ps
     - 109 to 187 ps
   * - ``clk_cfg``
     - slow
     - 225 ps
     - 166 to 248 ps
     - none
   * - ``clk_cfg``
     - typical
     - 183 ps
     - 135 to 208 ps
     - none
   * - ``clk_cfg``
     - fast
     - 158 ps
     - 116 to 184 ps
     - none

Inside a slice the clock takes about another 216 ps (slow), 161 ps (typical)
or 130 ps (fast) from its pin to the mean of its registers (the slice's
sign-off on ``slice-route-6``). At the slow corner the latest register of
``clk`` is a fill bus repeater beside the north slice row, and the earliest
a register of the miss arbiter in the east strip. The strips' registers that face a slice are balanced to that
slice's registers only coarsely: ``make clock_targets`` on ``top-route-10``
found them up to 88.5 ps from the slice's leaves at the slow corner, against
a target of 41.7 ps. The timing views carry the block's insertion as
``min_clock_tree_path`` and ``max_clock_tree_path`` of each clock pin, and no
source latency. The constraints add 25 ps of setup and 8 ps of hold
uncertainty to both clocks.

Resets
------

Both resets are asynchronous and active low. Each passes a two-flop
synchronizer in its own domain, so either may be applied alone or with the
other, in any order.

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Least time low
     - Clears
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
     - every tag, MSHR and pending request, the level tables, the status
       bits and the outstanding AXI reads
   * - ``rst_cfg_n``
     - ``clk_cfg``
     - 3 ``clk_cfg`` cycles
     - the ``clk_cfg`` side of the register port

From the sixth ``clk`` edge with ``rst_n`` low until up to 5 cycles after it
rises, the block accepts no tracker request and no AXI beat. The memory port must be
reset with ``rst_n``, so that no beat of an earlier burst arrives after it.
The specification derives both lengths.

Test
----

Every flip-flop is a scan flip-flop, and ``scan_en`` also opens every clock
gate. There are 16 ``clk`` chains and one ``clk_cfg`` chain. Chain ``j`` of
``clk`` passes chain ``j mod 8`` of slices 0 to 2 (for ``j < 8``) or 3 to 5
(for ``j >= 8``) and then its segment of the top. Each chain may invert the
data shifted through it, since the library's scan flops have an inverting
output.

.. list-table::
   :header-rows: 1

   * - Chains
     - Scan in and out
     - Flops (``top-route-10``, ``slice-route-6``)
   * - ``clk`` 0, 1, 3, 4, 6, 8, 9, 11, 12, 14
     - ``scan_in[j]``, ``scan_out[j]``
     - 3,706 each (3 x 919 in the slices, 949 at the top)
   * - ``clk`` 2, 5, 10, 13
     - ``scan_in[j]``, ``scan_out[j]``
     - 3,707 each (3 x 919, 950)
   * - ``clk`` 7, 15
     - ``scan_in[j]``, ``scan_out[j]``
     - 3,710 each (3 x 920, 950)
   * - ``clk_cfg``
     - ``scan_cfg_in``, ``scan_cfg_out``
     - 81

At 10 ns a shift of the longest chain takes 37.1 us. ``scan_en`` must be
settled before the first shift edge and held for the whole shift.

Power
-----

The block has one supply pair, ``VDD`` at 0.7 V and ``VSS``. Its power pins
are the M9 straps of the top's mesh (1.6 um wide, VDD and VSS alternating
every 4.32 um). The top's abstract also lists the ends of the M8 straps on
the east and west edges as pins, slivers of 0.04 um that the chip should not
join. The sign-off feeds the mesh from a planned array of 81 bump
pads of 16 um on a 34.56 um pitch, nine by nine, VDD and VSS in a
checkerboard with a VDD pad at the south west corner. The first pad's centre
is at (20.36, 18.36) um. The pads are a plan for the chip: they are not drawn
in the block's GDS, and the pad layer above M9 is left to the chip.

.. list-table::
   :header-rows: 1

   * - Load
     - Power
     - Current at 0.7 V
     - Run
   * - Whole block
     - 205.2 mW
     - 293 mA, 7.2 mA for each VDD pad
     - sign-off ``--only power`` on ``top-route-10``
   * - One slice
     - 32.9 mW
     - 47 mA
     - the slice's sign-off on ``slice-route-6``
   * - Top logic without the slices
     - 7.8 mW
     - 11 mA
     - sign-off ``--only power`` on ``top-route-10``
   * - Whole block, the specification's estimate at the typical corner
     - 254 mW
     - 363 mA, 9 mA for each VDD pad
     - estimate, no run

The sign-off's power follows the activity of the bench's workload test.
The static drop is limited to 3% of the supply on each rail, of which the
slice takes 1.0% and the top 2.0%.

.. list-table::
   :header-rows: 1

   * - Share
     - Limit
     - Measured
     - Run
   * - Slice
     - 1.0%
     - 0.62% VDD, 0.67% VSS, fed only where the top's M6 straps cross the
       slice's M5 pins
     - ``make flat_ir`` on ``top-route-10`` and ``slice-route-6``
   * - Top
     - 2.0%
     - 3.06% VDD, 3.17% VSS at ``u_slice3``, open
     - sign-off ``--only ir`` on ``top-route-10``
   * - Top, the project's own check
     - 2.0%
     - 1.46% VDD, 1.69% VSS
     - ``make flat_ir`` on ``top-route-10``
   * - Sum at the worst SRAM
     - 3.0%
     - 1.47% (VSS, slices 1 and 3) in the own check, not measured with the
       sign-off's top figure
     - ``make flat_ir``

The own check takes M8 and M9 at the flow's resistance and the cells'
activity as 0.2 a cycle, the sign-off at the kit's resistance, so the
sign-off's figure is the one that counts. The mesh needs wider M8 and M9
straps or more pads before the top's share holds.

Layers
------

.. list-table::
   :header-rows: 1

   * - Layer
     - Slice
     - Top
     - Chip
   * - M1, M2
     - cell rails, signals on M2
     - cell rails, signals on M2
     - none over the block
   * - M3 to M5
     - signals, and M5 straps as the slice's power pins
     - signals, and M5 straps in the strips
     - none over the block
   * - M6, M7
     - free
     - signals (the request, miss and fill buses cross the slices),
       supply straps
     - none over the block
   * - M8
     - free
     - supply mesh
     - none over the block
   * - M9
     - free
     - supply mesh, the block's power pins
     - none over the block, except the bumps' vias
   * - V9, pad layer
     - free
     - free
     - bumps

The top's abstract blocks M1 to M9 over the whole die, so the chip routes no
wire across the block and reaches it only at its edge pins and its M9
power pins.

Revisions
---------

Revision A is frozen. Revision B applies the edge-replicate rule of the
interface document as an ECO on revision A's routed slice. The hand-off keeps
revision A's top layout for both and replaces only the slice inside it, which
holds while the slice's pins stay as they are.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - Ports, pins and outline
     - as above
     - the same, and the hand-off checks that the slice's pins equal those
       the top was routed to
   * - Registers
     - as in the interface document
     - the same, with ``ID`` at 0x50504331 in both, so software cannot tell
       them apart
   * - Samples where ``x0+1 = width`` or ``y0+1 = height``
     - read the padded memory
     - the edge is replicated
   * - AXI reads
     - every corner line of a quad, the padded tiles too
     - no line outside the image
   * - Slice logic
     - as routed in ``slice-route-6``
     - gates in stage C (two compares against the width and height, forced
       weights and corner masks) and in stage X (the replicated pixels). New
       flops, if any, are to be confirmed by the run record of the revision B
       ECO, which does not exist yet.
   * - Timing, power and drop
     - as in this document
     - not measured yet, to be confirmed by the same record and by the
       sign-off runs of revision B

The hand-off of revision B (``make handoff_revb``) stops with a list of what
is missing until the ECO and its sign-off runs have left their results.

Estimates
---------

The bank SRAM (``fakeram7_128x64``) comes with a typical, empty Liberty model
and a LEF, and nothing else. These figures rest on it and are estimates:

* The slices' setup and hold, at every corner, on paths through the SRAMs.
  The slow and fast corners take the typical model with 10% of derate either
  way.
* Every power figure, which counts each SRAM at 3 mW, and so the supply
  currents.
* Every drop figure, which follows from those currents.

The timing views of both levels do not rest on the SRAM, because every port
of a slice meets a register. The SRAM cell is empty in the GDS of both
levels, since the kit has no layout of it, and the chip must supply one.

Open items
----------

These stand in ``signoff/pending``, each a miss of the block against its
own limits.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Setup, slow corner
     - -0.051 ns from ``trk_rsp_ready[1]`` into the return FIFO count of
       lane 1, 51 ends, every one at a port
     - whole sign-off on ``top-route-10``
   * - Hold, fast corner
     - -0.009 ns from ``axi_rdata[81]`` into its pin register, 5 ends
     - whole sign-off on ``top-route-10``
   * - Slew
     - 1,211 pins over the library's 0.32 ns at the slow corner, worst
       1.01 ns, on nets from the strips that cross whole slices
     - whole sign-off on ``top-route-10``
   * - Static drop of the top
     - 3.17% (VSS) against its 2.0% share
     - sign-off ``--only ir`` on ``top-route-10``
   * - Strip registers facing the slices
     - up to 88.5 ps from the slice's leaves, target 41.7 ps
     - ``make clock_targets`` on ``top-route-10``

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - File under ``build/handoff/REV/LEVEL/``
     - Content
   * - ``LEVEL.odb``, ``LEVEL.def``
     - The routed database and its DEF.
   * - ``LEVEL.gds``
     - The layout. The top's holds the slice, merged again from the slice's
       own GDS.
   * - ``views/LEVEL.lef``
     - The abstract, with every metal layer blocked over the die.
   * - ``views/LEVEL_slow.lib``, ``_fast``, ``_typical``
     - Timing views, each written in a session of its own.
   * - ``netlist/LEVEL.v``, ``netlist/LEVEL_physical.v``
     - The netlist without and with supplies and physical cells.
   * - ``spef/LEVEL_CORNER.spef``
     - Extracted parasitics. ASAP7 has one set of extraction rules, so the
       three files are the same.
   * - ``sdc/LEVEL_func.sdc``, ``sdc/LEVEL_shift.sdc``
     - The constraints of each mode, with the port budgets resolved against
       the routed tree.
   * - ``reports/``
     - Timing, drop, power and congestion reports, with the folder that each
       came from in ``ORIGINS.tsv``. The top's also holds the clock insertion
       of each corner.
