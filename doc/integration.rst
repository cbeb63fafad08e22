Integration of the pyramid patch cache
======================================

The pyramid patch cache (``ppc_top``) goes into the chip as one hard block of
321.624 x 313.200 um in ASAP7, with its origin at the lower left corner and no
rotation. It holds six hardened slices (``ppc_slice``, 122.04 x 95.58 um each)
in two columns and three rows, with their lower left corners at x 19.44 and
151.20 um and y 4.32, 108.00 and 211.68 um. The channels between them are
9.72 um wide between the columns and 8.10 um between the rows. A west strip of
13.36 um lies beside the tracker pins and an east strip of 42.30 um beside the
memory port. What the ports do is given in the interface document
(*Interface of the pyramid patch cache*), and how the block is built in the
specification.

Every figure below was measured on the routed top of ``top-route-65`` with the
slices of ``slice-route-8``, unless its row names another run.
``top-route-65`` keeps the placement, clock tree and global routing of
``top-route-64`` and routes a few nets again after it (section Open items). Revision A's
slice is that layout with its spare pool (``slice-pool-4``), and revision B
is the slice of ``slice-revb-metal-4`` in the same top (see Revisions). The
top was laid out over the views of the slice before its pool and is signed
off over those of the pooled slice. Where a figure comes from a sign-off
run, the run is named with the layout that it judged.

In releases 1.8 and 1.9 the sign-off of ``top-route-65`` gives ``SIGNOFF PASS``
(29 passed) in both revisions, in the release run (the run record *Release
run*). The block is not signed off, because the slice misses the
specification's 60% utilization (62.8%, section Open items). The slice's
outline is the locked one, so the miss changes nothing at the block's edge.
The views that chip integration
takes are written by ``make handoff`` into ``build/handoff/A/ppc_top/`` (the
README, section *Hand-off views*).

Pins
----

Every signal pin sits on the die edge, on M4 on the west and east edges and
on M5 on the south edge. The north edge has no signal pin. Coordinates are
the pin centres in um from the block's origin, read from the routed DEF of
``top-route-26``; the pins of ``top-route-28``, ``top-route-41``,
``top-route-52``, ``top-route-58`` and ``top-route-61`` to ``top-route-65``
are the same (their DEFs place every pin alike).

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
     - y 14.12 to 302.22
   * - east
     - ``axi_*``, the AXI4 read port
     - 323
     - M4
     - y 108.01 to 201.42, beside the middle slice row
   * - south
     - ``clk``
     - 1
     - M5
     - x 146.36, in the channel between the slice columns
   * - south
     - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 34
     - M5
     - x 12.59 (``rst_n``, under the west strip) and 26.03 to 141.42
       (under the west column)
   * - south
     - ``cfg_*``, ``clk_cfg``, ``rst_cfg_n``, ``scan_cfg_in``,
       ``scan_cfg_out``
     - 83
     - M5
     - x 212.27 to 308.56, under the east column and the east strip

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
     - 14.12 to 52.04
     - 52.14 to 93.90
     - 112.04 to 155.72
     - 155.82 to 195.47
     - 213.42 to 259.40
     - 259.50 to 302.22

Port budgets
~~~~~~~~~~~~

Every tracker, memory and register port meets a register just inside the
block. The exceptions are the AXI burst fields (``axi_arlen``,
``axi_arsize``, ``axi_arburst``, ``axi_arcache``, ``axi_arprot``), which are
constant, and ``axi_rlast`` and ``cfg_addr[1:0]``, which the block does not
read. The budgets are the specification's and give the time outside the
block. They count from the mean clock arrival at the top's own registers
(see Clocks below), so a chip register clocked together with the block's
registers has the whole budget for its clock-to-output and wire. For example,
a tracker input must be valid 541 ps after the clock edge at that mean, which
leaves 292 ps inside for the pin register and its wire in the west strip.
Every input may change at the mean arrival itself (a minimum delay of 0), and
the block's hold is timed on that.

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

The constraints take a ``BUFx4_ASAP7_75t_L`` as the driver of every input,
the clock pins included, and 4 fF as the load of every output. In functional
mode the scan ports' setup is not timed, because their chains run from the
far slices to the south edge. The top's timing views are written without the
input drivers, so the chip's own drivers come in with the chip's timing. The
views also leave out the crossing bounds that the constraints set with
``set_max_delay -to`` (the synchronizers' first stages and the reset pins),
which can make the model tighter than the block.

Clocks
------

``clk`` runs at 0.833 ns in functional mode and ``clk_cfg`` at 10 ns. In
scan shift mode both run at 10 ns with ``scan_en`` high. The two are
asynchronous to each other. The tree is the same in both modes.

The ``clk`` pin drives two root buffers (``BUFx12f``) at the south ends of the
strips over about 290 um of wire in the south margin, which loads the pin
with about 41 fF. Each root drives three chains of equal depth to a tap at
every slice row. Each tap drives the clock pin of the slice on its side of
the row (the west taps slices 0, 2 and 4, the east taps slices 1, 3 and 5)
over wire alone, and the leaf groups of its strip. Each tap takes delay buffers
at its input until its slice's leaves are within 9 ps of the latest row's (six
buffers), and the register groups are then padded to the mean arrival at their
row's slice leaves at the slow corner (``runs/top_closure.rst``). ``clk_cfg``
drives only the ``clk_cfg`` side of the register bridge, on a tree of its own.

The insertion delay below runs from the clock pin, taken with an ideal edge,
to the register clock pins, with propagated clocks on the extracted wires and
the constraints' derates. It comes from ``reports/clock_insertion_CORNER.rpt``
that ``make handoff`` wrote for ``top-route-65`` in the release run of
release 1.7, on the sign-off's parasitics, which read the tree 8 to 16 ps
later than the router's own extraction did. Each register counts with
the middle of its early and late arrival for the mean; the latest register
and the slice pins are given with their late arrival, the slice pins from
early to late.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean at the top's registers
     - Latest register
     - Slice clock pins
   * - ``clk``
     - slow
     - 376 ps
     - 427 ps
     - 139 to 177 ps
   * - ``clk``
     - typical
     - 284 ps
     - 322 ps
     - 108 to 144 ps
   * - ``clk``
     - fast
     - 230 ps
     - 264 ps
     - 91 to 125 ps
   * - ``clk_cfg``
     - slow
     - 76 ps
     - 93 ps
     - none
   * - ``clk_cfg``
     - typical
     - 55 ps
     - 67 ps
     - none
   * - ``clk_cfg``
     - fast
     - 44 ps
     - 54 ps
     - none

The port budgets count from the mean as the constraints see it, with the
``BUFx4`` in front of the pin. With that driver the sign-off of
``top-route-65`` reads the mean at 427.5 ps at the slow corner, 313.0 ps at
the typical corner and 249.0 ps at the fast corner, and its earliest port
register of ``clk`` 17.4, 14.8 and 13.9 ps before it (``u_lane1.pin_valid``,
against a limit of 41.65 ps).
With the chip's own clock driver in its place, the mean and the budgets move
by the difference between that driver and a ``BUFx4`` into 41 fF.

Inside a slice the clock takes about another 211 ps (slow), 157 ps
(typical) or 126 ps (fast) from its pin to the mean of its port registers,
with a ``BUFx4`` driving the pin (the slice's sign-off on ``slice-pool-4``).

Read flat with the constraints' drivers (``make clock_targets`` on
``top-route-65`` and ``slice-pool-4``), the slices' leaves lie at 413 to
434 ps at the slow corner and 240 to 260 ps at the fast corner, and the
strips' registers that face a slice lie within 34.1 ps of that slice's
leaves. The timing views carry the
block's insertion as ``min_clock_tree_path`` and ``max_clock_tree_path`` of
each clock pin, and no source latency. The constraints add 25 ps of setup
and 8 ps of hold uncertainty to both clocks.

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
rises, the block accepts no tracker request and no AXI beat. The memory port
must be reset with ``rst_n``, so that no beat of an earlier burst arrives
after it. The specification derives both lengths.

Test
----

Every flip-flop is a scan flip-flop, and ``scan_en`` also opens every clock
gate. There are 16 ``clk`` chains and one ``clk_cfg`` chain. Chain ``j`` of
``clk`` passes chain ``j mod 8`` of slices 0 to 2 (for ``j < 8``) or 3 to 5
(for ``j >= 8``) and then its segment of the top. Each chain may invert the
data shifted through it, since the library's scan flops have an inverting
output. The lengths below are those of the chain reports of both layouts.

.. list-table::
   :header-rows: 1

   * - Chains
     - Scan in and out
     - Flops (``top-route-65``, ``slice-route-8``)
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
settled before the first shift edge and held for the whole shift. Revision B
has the same chains.

Power
-----

The block has one supply pair, ``VDD`` at 0.7 V and ``VSS``. Its power pins
are the M9 straps of the top's mesh (grid ``top-grid-2``), 3.0 um wide, with
VDD and VSS alternating every 4.32 um. The routed DEF and an abstract written
from ``top-route-65`` also list the ends of the 2.0 um M8 straps on the east
and west edges as pins, slivers of 0.04 um that the chip should not join. The
sign-off feeds the mesh from a planned array of 81 bump pads of 16 um on a
34.56 um pitch, nine by nine, 41 VDD and 40 VSS in a checkerboard with a VDD
pad at the south west corner. The first pad's centre is at (20.36, 18.36) um.
The pads are a plan for the chip. They are not drawn in the block's GDS, and
the pad layer above M9 is left to the chip.

The power and drop figures below come from the release run of release 1.7
(``make signoff`` from a clean clone of commit 99f2cd1, the run record
*Release run*), on the layouts of ``top-route-65`` and the slice with its
spare pool (``slice-pool-4``). Each counts every SRAM once, by its Liberty model, which
charges every clock edge and so gives one access a cycle (3.37 mW).

.. list-table::
   :header-rows: 1

   * - Part
     - Power
     - Current at 0.7 V
     - Run
   * - Whole block
     - 136.12 mW
     - 194.5 mA, 4.7 mA for each VDD pad
     - sign-off of ``ppc_top``
   * - One slice
     - 20.37 mW, of which 13.47 mW in its four SRAMs
     - 29.1 mA
     - sign-off of ``ppc_slice``
   * - Top logic without the slices
     - 13.89 mW
     - 19.8 mA
     - sign-off of ``ppc_top``
   * - One slice at an activity of 0.2 a cycle
     - 39.60 mW
     - 56.6 mA
     - ``make flat_ir``

The sign-off's power follows the activity of the bench's workload test, and
the top counts each slice with the power of the slice's own run. Revision B
draws 20.41 mW a slice. Release 1.5 gave 19.87 mW a slice; the slice of
release 1.6 is larger (the specification, section Sizes).

The static drop is limited to 3% of the supply on each rail, of which the
slice takes 1.0% and the top 2.0%.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - Drop
     - Run
   * - Slice
     - 1.0%
     - 0.47% VDD, 0.49% VSS, with ideal supplies on the slice's M5 pins
     - sign-off of ``ppc_slice``
   * - Slice, the project's own check
     - 1.0%
     - 0.83% VDD, 0.76% VSS, fed only where the top's M6 straps cross the
       slice's M5 pins, at an activity of 0.2 a cycle
     - ``make flat_ir``
   * - Top
     - 2.0%
     - 0.73% VDD, 0.83% VSS
     - sign-off of ``ppc_top``
   * - Top, the project's own check
     - 2.0%
     - 1.44% VDD, 1.62% VSS, with each slice at 39.60 mW
     - ``make flat_ir``
   * - Sum at the worst SRAM
     - 3.0%
     - 1.88% (VSS) in the own check
     - ``make flat_ir``

Revision B reads the same drops in its slice and at its top in the sign-off, and
0.83% and 0.82% (slice), 1.45% and 1.63% (top) and 1.90% at the worst SRAM
in the own check (``make revb_flat_ir``). The sum at
each SRAM was not measured with the sign-off's top figure. Adding the worst
figures of the two levels gives at most 1.32% (VSS, 0.83% and 0.49%). The
own check reads the top higher than the sign-off, because it draws each
slice at 39.60 mW against the sign-off's 20.37 mW and takes M8 and M9 at
M7's resistance, since the flow gives them none of their own, where the
sign-off takes the kit's. The sign-off's figure is the one that counts.

Layers
------

The layers below were read from the routed DEF of both levels.

.. list-table::
   :header-rows: 1

   * - Layer
     - Slice
     - Top
     - Chip
   * - M1, M2
     - cell rails, signals
     - cell rails, signals
     - none over the block
   * - M3, M4
     - signals
     - signals
     - none over the block
   * - M5
     - signals, and 23 straps of 0.12 um on each net as the slice's power
       pins
     - signals, and supply straps of 0.12 um in the strips
     - none over the block
   * - M6, M7
     - free
     - signals (the request, miss and fill buses cross the slices), supply
       pairs of 0.288 um (M6) and 0.544 um (M7)
     - none over the block
   * - M8
     - free
     - supply mesh, straps of 2.0 um
     - none over the block
   * - M9
     - free
     - supply mesh, straps of 3.0 um, the block's power pins
     - none over the block, except the bumps' vias
   * - V9, pad layer
     - free
     - free
     - bumps

The top's abstract blocks M1 to M9 over the whole die, so the chip routes no
wire across the block and reaches it only at its edge pins and its M9 power
pins.

Revisions
---------

Revision A is frozen. Its routed slice (``slice-route-8``) carries a spare
pool designed from revision B's change (``slice-pool-4``), and revision B
applies the edge-replicate rule of the interface document by metal alone on
those spares (``slice-revb-metal-4``, the run records *Slice revision B by
metal alone* and *Stage D allocation*). Revision B wires 196 gates at 58 existing register inputs to
spares, with no flop, and adds, removes, moves or resizes no cell of
revision A, fill and decaps included. The hand-off keeps revision A's top
layout for both revisions and replaces only the slice inside it, which holds
because the slice's pins are unchanged.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - Ports, pins and outline
     - as above
     - the same. The slice abstract of revision B is identical to revision
       A's, byte for byte.
   * - Base layers
     - as above
     - the same cells in the same places (the sign-off's ``frozen`` with
       ``base_layers``)
   * - Registers
     - as in the interface document
     - the same, with ``ID`` at 0x50504331 in both, so software cannot tell
       them apart
   * - Scan chains and clock tree
     - as above
     - the same flops and chains (8 chains of 7,353 scan flops in each
       slice)
   * - Samples where ``x0+1 = width`` or ``y0+1 = height``
     - read the padded memory
     - the edge is replicated
   * - AXI reads
     - every corner line of a quad, the padded tiles too
     - no line outside the image
   * - Slice sign-off
     - +0.029 ns setup, +0.005 ns hold, 20.37 mW, drop 0.47% and 0.49%
     - +0.029 ns setup, +0.005 ns hold, 20.41 mW, drop 0.47% and 0.49%
   * - Timing of the top
     - as in this document
     - setup +0.0053 ns, hold +0.0072 ns, 136.33 mW, drop 0.73% and 0.83%,
       worst slew 0.2999 ns

The figures are those of the release run (the run record *Release run*),
in which both slices and both tops signed off. The hand-off of revision B (``make
handoff_revb``) reads the sign-off folders that ``make signoff`` writes
(``build/revb/signoff_slice`` and ``build/revb/signoff_top``), and stops
with a list of what is missing until they exist.

Estimates
---------

The bank SRAM (``fakeram7_128x64``) comes with a typical, empty Liberty model
and a LEF, and nothing else. These figures rest on it and are estimates:

* The slices' setup and hold, at every corner, on paths through the SRAMs.
  The slow and fast corners take the typical model with 10% of derate either
  way.
* Every power figure, and so the supply currents. Each SRAM counts once,
  with the power of its Liberty model. The model charges 1.345 pJ on every
  clock edge, whether the SRAM is enabled or not, so each SRAM draws 3.37 mW
  at 1.2 GHz with its leakage, the power of one access a cycle, although the
  workload enables it on about 30% of the cycles. That is above the
  specification's 3 mW, and the four SRAMs make 13.47 mW of a slice's
  19.87 mW. The project's own check takes the same Liberty figure (3.39 mW
  at its activity of 0.2). Up to release 1.4 the slice's sign-off
  configuration also added 3 mW for each SRAM through ``power.macro_mw``,
  which counted every SRAM twice.
* Every drop figure, which follows from those currents.

The timing views of both levels do not rest on the SRAM, because every port
of a slice meets a register. The SRAM cell is empty in the GDS of both
levels, since the kit has no layout of it, and the chip must supply one.

Open items
----------

These stand in ``signoff/pending``. They are figures of the project's own
flow and checks, not groups of the sign-off.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Setup of the placed top
     - -0.165 ns with ideal clocks (``top-route-61``, whose placement
       ``top-route-65`` keeps), four ends: slice 5's scan output through
       the placement's buffers into a top scan segment, slice 5's miss line
       into the miss arbiter (-0.040 ns), ``axi_arready`` into the AXI read
       port's outstanding count (-0.006 ns) and the AXI read table's
       pointer into the coalescer (-0.005 ns). The routed top and the
       sign-off meet setup.
     - ``make report`` on the placed top
   * - Slice utilization
     - 62.8% of the slice's 11,199 um2 core against 60% (cells and macros
       7,032 um2). Scan chains ordered by clock gate reached 61.2%, but the
       top over that slice missed the slew limit at one slice's scan input.
     - ``make targets`` on the pooled slice (``slice-pool-4``)

The sign-off of ``top-route-65`` passes setup (+0.0053 ns at the slow
corner), hold (+0.0072 ns at the fast corner), the port skew (17.4 ps
against 41.65 ps) and the slew limit (worst 0.2999 ns against 0.32 ns, at
``rebuffer6113/A``). Release 1.6's top (``top-route-64``) failed
``electrical`` at one pin, ``u_slice2/fill_data[17]`` at 0.3363 ns against
0.3199 ns; the route repair now routes the nets still over its threshold
again one at a time, and ``top-route-65`` is that route stage run on the
same global routing. The flat timing with the slices' hold budget and the
clock targets pass on ``top-route-65`` for both revisions (the release
run).

Hand-off views
--------------

The views, the SPEF and the resolved constraints of each level are written
from the sign-off's own parasitics: the SPEF that its run extracted from the
DEF that it judged, copied from its out folder. The hand-off stops when that
file is missing or the run judged another DEF. Each corner's view is written
in a session of its own on that corner's SPEF.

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
     - The sign-off's SPEF of each corner, byte for byte. ASAP7 has one set
       of extraction rules, so the three files are the same.
   * - ``sdc/LEVEL_func.sdc``, ``sdc/LEVEL_shift.sdc``
     - The constraints of each mode, with the port budgets resolved against
       the routed tree.
   * - ``reports/``
     - Timing, drop, power and congestion reports, with the folder that each
       came from in ``ORIGINS.tsv``. The top's also holds the clock insertion
       of each corner.

``make handoff_ports`` times each view alone against the port budgets,
beside the sign-off (``handoff-views-2``, on release 1.7's layouts, both
revisions; the run record *Hand-off views on the sign-off's parasitics*). The views' clock-to-output arcs
carry no on-chip-variation derate, so an output path reads up to 23 ps
better than in the sign-off at the slow corner. With a ``BUFx4`` on ``clk``,
the top's view reads input setup about 11 ps better and input hold 3.6 ps
worse (5.9 ps against the sign-off's 9.5 ps at ``axi_rdata[156]``, fast
corner) than the sign-off. Every port slack of the views is positive.
