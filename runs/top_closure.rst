Top closure runs
================

These runs followed the first full pass (``top-route-10``). None of them
closed the top. The flow that CI runs is that of ``top-route-41``. Figures
are the flow's own reports unless a sign-off is named.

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

Trunk, drivers and the lane's select in the flow
--------------------------------------------------

``top-route-21`` put the fourth trunk form, the edge drivers and the grid
``top-grid-2`` into the flow together. The drivers now go in right after
the first global placement, ahead of the design repair, and their nets are
kept from repair: a repair buffer on such a net can only stand in the far
strip, so in ``top-route-11`` the fill data net of slice 2 ran to the west
strip and back (106 fF, 899 ps of slew at the buffer there, 299 ps of wire)::

    rebuffer14101/Y (BUFx16f)   106.39 fF   slew  20.4   667.1
    rebuffer4949/A  (BUFx3)                 slew 898.6   966.7
    u_slice2/fill_data[254]                 slew 358.2  1235.1   slack -94.2

Global routing ended at an overflow of 18,270 (M6 at 58%), against about
44,000 for ``top-route-10``, and the fill paths left the worst list. What
remained was ``trk_rsp_ready`` into the return FIFO's count, through two
hold buffers and five gates::

    trk_rsp_ready[5] (in)                    1074.3
    hold42376/Y, hold42377/Y (BUFx2, BUFx4)  1120.8
    _38129_ OR2, _51250_ NOR2, AO33, AO331, AO32
    u_lane5.body_count[3]$_DFFE_PP_/D        1327.9   slack -83.1

``top-route-23`` took the lane change that this asked for (one kept select,
``ppc_select``, at every register that ``trk_rsp_ready`` or
``trk_req_valid`` reaches). The flow's own report then read setup at
-0.004 ns, from the tracker pins into lane 5's pin register through six hold
buffers, with hold at +0.004 ns and an overflow of 3,643. The sign-off's
``--only`` run on it read setup at -0.016 ns (110 ends, the same pins) and
hold met, but slew over the limit on 1,241 pins at SS::

    u_slice5/fill_data[330]   limit 0.3199   slew 0.8579
    u_slice3/fill_data[492]   limit 0.3199   slew 0.8116
    rebuffer11764/A           limit 0.3200   slew 0.7804

The fill data net of slice 5 starts at a driver in the west strip and runs
144 um on M6, 155 um on M7 and 153 um on M4 and M5. The placer had put 1,120
of the row repeaters' 1,767 fill registers, 263 of the broadcast register's
538 bits and a few registers of the other east units in the west strip, so
their nets to the east column crossed a whole slice and more. Its ``power``,
``ir`` and ``crossings`` checks stopped, because the trunk's cells and nets
shared names, which the sign-off's netlist reader refuses; the nets now end
in ``_net``.

``top-route-24`` held every register and clock gate to its unit's strip by a
region in global placement. Global placement stopped at once (GPL-0301, 109%
outside the regions), because the placer keeps every other cell out of a
region, and the registers' regions covered both strips. ``top-route-22``, with
every other cell assigned the strip of most of its neighbours, had placed but
overflowed global routing (215,529, M6 at 91%), with 3,302 edge drivers
against 2,265.

Strips sized by their logic
---------------------------

After global placement of ``top-route-23`` the lanes held about 1,900 um2
and the east strip's units about 7,100 um2 (fill, AXI, miss, register and
line address logic), against 6,200 and 10,800 um2 of rows in strips of
20.27 and 35.39 um. At the placer's density of 60% the east strip could not
hold its units, and 591 um2 of their registers and 1,434 um2 of other logic
went west. ``top-route-26`` keeps the die and gives the strips 13.36 and
42.30 um. The east units' registers in the west fell to 91 um2, the other
logic there to 763 um2, and the edge drivers to 2,012.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-route-23``
     - ``top-route-26``
   * - East units' registers in the west strip (um2)
     - 591
     - 91
   * - Edge drivers
     - 2,164
     - 2,012
   * - Global-route overflow
     - 3,643
     - 7,268
   * - Setup WNS, flow's routed report (ns)
     - -0.004
     - -0.001
   * - Hold WNS, fast corner (ns)
     - +0.004
     - +0.003
   * - Sign-off setup, func SS (ns)
     - -0.016 (110 ends)
     - -0.031 (434 ends)
   * - Sign-off slew misses, SS
     - 1,241
     - 1,081
   * - Sign-off drop, VDD and VSS
     - not run (netlist names)
     - 1.18% and 1.34%

The sign-off's worst setup path on ``top-route-26`` runs from slice 5's
first scan output (north row) to the first flop of a top scan segment at
the south end of the east strip, 300 um away, which the functional mode
times at the full period::

    u_slice5/scan_out[0] (ppc_slice)           0.6535
    output770/Y (BUFx12f)      62.2 fF        0.7871
    rebuffer14740/Y                            0.9604
    u_cfg_bridge.settle_count[3]$_DFFE_PP_/SI  1.2012   slack -0.0312

Nearly all of its 434 ends are tracker pins into the lanes' pin and return
registers, at about -0.020 ns, through up to six hold buffers each; the
flow's own extraction reads them about 20 ps better. The hold buffers come
from the inputs' hold budget of 0 from the mean arrival, with the derates
of two clock branches that share only the root.

Port reference, scan order, far-strip buffers and taps
------------------------------------------------------

The tracker pins of ``top-route-26`` met setup in the flow (-0.001 ns) and
missed it by about 20 ps in the sign-off. The port budgets count from the
register whose clock arrival is nearest the mean of all registers, and the
constraints pick that register when they are read. The routed repair read
them before it extracted the wires, and picked a register about 25 ps ahead
of the mean at both corners (``u_axi_read.g_table[28].entry_q[12]``, 426 ps
at SS against a mean of 454 ps). Read after the extraction, the flow gave
the sign-off's figures on the same layout: setup -19.9 ps at
``u_lane3.pin_request[46]``, and +40.6 ps of hold at the fast corner on the
same path, through eight hold buffers, where the repair had asked for 10.
The repair now extracts first, and takes one hold buffer a round off each
input port's chain while the path misses the setup margin and keeps the
hold margin, a 3 ps guard and one buffer's delay.

Three other causes were put into the same runs:

* The scan segments after slice 5 started at the south end of their strip;
  they now run down it from the north end, beside slice 5.
* 925 of the 1,047 nets over the slew limit ran from an edge driver in the
  east strip to a buffer that the timing-driven placement had left in the
  west strip, next to the west slice's fill pin that it drove. Buffers
  between a driver in one strip and slice pins alone are now taken out
  before the edge drivers go in (1,190 of them).
* The slice taps of row 0 took the clock 27 ps before row 2's, and the west
  strip's 7 ps before the east's; the lanes of row 0, balanced to their
  row, sat 40.7 ps ahead of the mean. Each tap now takes delay buffers at
  its input until its slices are within 9 ps of the latest.

``top-route-27`` padded the taps in rounds against the latest of each round,
which moved: all six rose by 65 ps (slice leaves 534 to 546 ps). It was
stopped after the tree. ``top-route-28`` pads each tap against the latest at
the start (six buffers, leaves 467.0 to 480.5 ps); ``top-route-29``, the same
without the taps' buffers, stopped in global routing (GRT-0232, 3,802 nets
across the east strip's north edge against 3,562 tracks).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-route-26``
     - ``top-route-28``
   * - Slice leaves, slow corner (ps)
     - 439.2 to 474.5
     - 467.0 to 480.5
   * - Far-strip buffers taken out
     - none
     - 1,190
   * - Hold buffers taken off input ports' paths
     - none
     - 8
   * - Global-route overflow
     - 7,268
     - 6,935
   * - Setup WNS, flow's routed report (ns)
     - -0.001 (constraints read before extraction)
     - +0.008
   * - Hold WNS, fast corner (ns)
     - +0.003
     - +0.007
   * - Sign-off setup, func SS (ns)
     - -0.031 (434 ends)
     - +0.0078
   * - Sign-off hold, func FF (ns)
     - +0.0062
     - +0.0069
   * - Sign-off port skew, SS
     - 42.8 ps, 30 of 926 registers over
     - passes
   * - Pins over the slew limit at SS
     - 1,081 (sign-off)
     - 444 (flow's extraction)

The sign-off figures of ``top-route-28`` come from a run of its slack and
clocks groups alone (``--only slack,clocks``); the whole sign-off is in the
README.

Slew of the west slices' fill pins
----------------------------------

Of the 444 pins over the limit in ``top-route-28``, 380 are fill pins of the
west slices (172 of slice 4, 120 of slice 2, 81 of slice 0). Each is driven
from the east strip's edge, 150 to 210 um from the pin, and the router
lengthened the worst of them by up to 130 um around other nets (344 um for
212 um between the pins of ``u_slice4/fill_data[52]``, 77.5 fF, 0.533 ns).
Most misses are small: 169 pins at 0.32 to 0.35 ns and 176 at 0.35 to
0.40 ns.

``top-route-30`` held the 1,790 nets from edge drivers to slice pins to M6
and M7. Global routing passed (overflow 5,809), detailed routing began with
233,491 violations (109,454 shorts on M6) and ended clean, but the nets
detoured further around each other: 1,082 pins missed, up to 0.91 ns.
``top-route-31`` drew the same nets at twice the width; global routing
overflowed by about 800,000 tracks and the run was stopped. ``top-route-32``
held them to M4 to M7, the horizontal layers above M2 and M3. Timed on the
global route's estimate, 1,078 pins missed against 924 for ``top-route-28``
read the same way (133 against 61 over 0.5 ns); detailed routing stalled at
136 violations and the run was stopped. Each of the three moved the misses
rather than removing them, so ``top-route-28`` stays, with the misses open.

Routed standard-cell area without taps and fill: 11,633 um2 on
``top-route-26``, 11,281 um2 on ``top-route-28``.

The whole sign-off of ``top-route-28`` is ``SIGNOFF OPEN`` with 28 groups
passed and ``electrical`` open (411 pins), for both revisions. A CI dry run
from a clean clone of commit 138e333 rebuilt the top, and its routed DEF is
identical to that of ``top-route-28``.

Shared buses, spread drivers and strip nets
-------------------------------------------

The global route of ``top-route-28`` crowded M6 over the east slices' east
edge (up to 145% of what detailed routing can fill near x = 268 um). Every
fill bit left the east strip on two wires, one from the edge driver of the
west slice's pin and one from a buffer of the east slice's pin, and the
router took the far wires round the crowding. A wire of ``top-route-28``
(``u_slice4/fill_data[52]``) ran 46 um south of its driver and back.

* ``top-route-33`` gave a net's near slice pins to its edge driver as well.
  Only 320 nets changed, because placement had already split the others
  with buffers of its own. Overflow fell to 942, but 1,062 pins missed on
  the global route's estimate (924 for ``top-route-28``).
* ``top-route-34`` also took out the buffers between a shared bus's driver
  and the near slice (3,354 buffers in all, 1,188 nets to the pins of both
  slices). It placed the driver at half the pins' height, an error of the
  script: 1,909 pins missed on the estimate.
* ``top-route-35`` fixed the height: overflow 219, and 837 pins missed on
  the estimate. 500 drivers of row 2 stood within 20 um of the strip's
  north-east corner, and the global route took their wires up to 60 um
  south through the strip and over the slices and back.
* ``top-route-36`` held all crossing nets to M6 and M7 (734 on the
  estimate); ``top-route-37`` also spread the drivers of one slice edge over
  a band of the strip, 0.1 um a driver in the order of their pins' x (318
  on the estimate, overflow 44). Its detailed routing did not close (56,596
  violations after two starts, 17,765 of the last sample's on M6).
* ``top-route-38`` moved the row repeaters' cells that placement had put in
  the west strip (249) to the east strip's edge and limited the crossing
  nets' length. Only registers and clock gates keep their names after
  synthesis, so their gates stayed west and the scan order and enables
  crossed the die: 1,221 pins missed on the estimate. The move was dropped.
* ``top-route-39`` and ``-40`` routed the shared buses and the spread
  drivers without a layer limit, with and without the length limit. Both
  routed clean; 107 and 102 pins missed in the flow's extraction. Most of
  the rest ran from an edge driver to cells of the other strip (270 um and
  more), on M2 and M4 along the channels between the rows.
* ``top-route-41`` held those 221 strip-to-strip nets to M6 and M7: 69 pins
  over the limit, worst 0.603 ns. ``top-route-42`` drew them twice as wide
  as well (98 pins, worst 0.480 ns, the misses moved back to the fill
  pins). ``top-route-43`` and ``-44`` kept the crossing nets to slice pins
  off M2 and M3 (M4 to M7) or off M2 (M3 to M7); detailed routing stood at
  169 and 164 violations after 10 iterations and both were stopped.

``top-route-41`` is the flow: one edge driver for each shared bus, the
buffers between driver and slices out, the drivers spread, and the strip
nets on M6 and M7. The working checkout's rebuild of the top at commit
e67d9ba gave a routed DEF identical to that of ``top-route-41``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-route-28``
     - ``top-route-41``
   * - Global-route overflow
     - 6,935
     - 272
   * - Pins over the slew limit, SS, flow's extraction
     - 444
     - 69
   * - Pins over the slew limit on the global route's estimate
     - 924
     - 579
   * - Setup WNS, flow's routed report (ns)
     - +0.008
     - +0.010
   * - Hold WNS, fast corner (ns)
     - +0.007
     - +0.006

Hold budget at the slice inputs
-------------------------------

The flat check read each slice input's earliest change at the flat
netlist's hierarchical pin, which the timer gives its driver's time, so the
top's wire up to the slice was left out: 52.7 ps, at a slew of 175 ps, on
``u_slice3/ctl_wr_valid`` of ``top-route-40``. It now reads the change at
the slice's pin with the slice's view, where the top's wire ends, against
the mean clock arrival at the slice's registers read flat. Read that way,
``top-route-28`` was still 18.0 ps short of the budget at the fast corner
(19.0 ps before), because the top's hold repair reads the slice's views,
which ask only what the slice's registers need (about 2 ps before the mean
arrival). The top's layout now reads copies of the views whose input hold
checks are raised to the mean arrival plus the budget, less the top's hold
uncertainty, which the top's timing adds again. On ``top-route-40`` the
earliest input then lay +2.0 ps from the budget, and on ``top-route-41``
+3.9 ps in both modes (``make flat_timing``). On ``top-route-41`` every
slice-facing register also lies within the clock target (worst +38.3 ps
against 41.7 ps, slice 0 at the slow corner, ``make clock_targets``), so
the rows ``flat_hold_budget_fast``, ``flat_shift_hold_budget_fast`` and
``clock_targets(_shift)_facing`` left ``signoff/pending``.

Coupling, stronger drivers and rerouting
----------------------------------------

The slew of a long net is set by its wire's resistance and capacitance, and
on ``top-route-41`` these came far more from the route than from the length.
Read in the sign-off's parasitics (slow corner), two strip-to-strip nets of
about the same length differ by a factor of five:

.. list-table::
   :header-rows: 1

   * - Net
     - Wire
     - R (kOhm)
     - C (fF)
     - Slew (ns)
   * - ``crossing_16_net12379`` (scan, BUFx12)
     - 265 um, all M6, free tracks beside it
     - 3.30
     - 24.6
     - 0.120
   * - ``crossing_1789_net14152`` (fill data, BUFx12)
     - 318 um, 268 on M6 and 51 on M7, between full tracks
     - 5.97
     - 81.2
     - 0.649

The west slices' fill nets that miss take M2 in the channels and the margin
north of the top row (up to 92 um of it, at 46 Ohm/um against 12 on M6).

* ``top-route-45`` gave the 221 strip-to-strip nets a rule that keeps the
  next track free on each side (M6 and M7 at 0.096 um,
  ``PPC_STRIP_SPACING``). Global routing overflowed by 308, detailed
  routing closed, and the strip-to-strip nets fell to a worst of 0.41 ns in
  the flow's extraction; the fill pins of slice 4, the top row's west slice,
  took their place (91 pins over the limit, 32 of slice 4).
* ``top-route-46`` gave the same rule on M6 to every net from an edge driver
  to slice pins (about 1,800). Detailed routing started at 158,586
  violations and stood at 62,654 after its first round; it was stopped.
* ``top-route-47`` held the nets to slice pins to M3 to M7 as well: they
  routed clean after 20 rounds, but went round each other, 413 pins over the
  limit (up to 0.92 ns) and setup -5.6 ps. ``top-route-48``, the same with
  BUFx12f_SL edge drivers, was stopped in its last routing.
* ``top-route-51`` kept M2 out of the channels and margins between the
  strips by routing obstructions (``PPC_CHANNEL_BLOCK_LAYERS``): overflow
  1,899 and 109 pins over the limit.

ECOs on the routed database of ``top-route-41``, read in the flow's
extraction:

* the 141 nets over 0.30 ns rerouted on M6 and M7: 124 pins over the limit,
  since the fill nets of slice 4 then took 90 to 148 um of M7 to reach their
  pins;
* the same nets at 0.16 um on M6 and M7, a width of the layers' table:
  detailed routing started at 243,722 violations and left 45,109;
* the same nets with a spacing of three times the layers' own on M4 to M7:
  the far-strip nets fell to 0.40 ns, but the neighbours pushed aside went
  over, 172 pins in all;
* the drivers of the nets over the limit swapped for BUFx16f_SL with the
  wires held: 69 pins to 49.

The flow now takes both of the last two steps on the routed design
(``flow/ppc_top/route_eco.tcl``). Ahead of the hold repair, the driver of
every net over 0.29 ns that is a buffer becomes a BUFx16f_SL
(``PPC_SLEW_ECO_CELL``, ``PPC_SLEW_ECO_MARGIN``). After the last routing, in
up to eight rounds, each net still over 0.31 ns loses its wires and is routed
again on M4 to M7 (``PPC_SLEW_REROUTE_ROUNDS``, ``PPC_SLEW_REROUTE_MARGIN``,
``PPC_SLEW_REROUTE_LAYERS``). ``top-route-49`` took the driver swap alone on
the routing of ``top-route-41`` (53 pins, worst 0.595 ns), ``top-route-50``
on that of ``top-route-45`` (55 pins, worst 0.402 ns). Rerouted by hand on
the routed design of ``top-route-50``, the rounds left 32, 16, 12, 10 and 9
pins over the limit, each with no router violation, setup at +4.2 to +4.5 ps
and hold at +1.0 to +1.2 ps. On that of ``top-route-49`` the first round left
41, but the worst far-strip net rose to 0.664 ns: without the spacing rule,
rerouting does not mend the strip-to-strip nets.

``top-route-52`` is the flow at commit 807db2c, built in the working
checkout from the placement and tree of ``top-route-41``: the spacing rule on
the strip-to-strip nets, 168 drivers swapped for BUFx16f_SL (187 pins over
0.29 ns) and eight rerouting rounds (67, 33, 15, 12, 8, 7, 7 and 7 nets over
0.31 ns). The flow's extraction then reads 7 pins over the limit (worst
0.365 ns), setup +0.004 ns and hold +0.001 ns at the fast corner. Its
sign-off is ``SIGNOFF OPEN`` with ``electrical`` alone open, on 4 pins at
each corner::

    u_slice2/fill_data[32]   limit 0.3199   slew 0.3662   fill, west slice of row 1
    load_slew32563/A         limit 0.3200   slew 0.3629   slice 1's output to the west strip
    rebuffer8453/A           limit 0.3200   slew 0.3607   scan enable to the east strip's gates
    u_slice4/fill_data[69]   limit 0.3196   slew 0.3276   fill, west slice of row 2

Setup +0.0023 ns, hold +0.0052 ns, port skew 23.0 ps, drop 1.18% and
1.34%, 211.5 mW and 10,520 um2 of cells; all other groups pass. Two of the
four are strip-to-strip nets that repair buffers made after the spacing
rule was given (they carry no ``crossing_`` name). Of the two fill pins, the
rounds did not bring down ``u_slice2/fill_data[32]`` (0.365 ns in the flow's
extraction as well), and the flow's extraction read ``u_slice4/fill_data[69]``
under the rounds' 0.31 ns where the sign-off's reads 0.328 ns.

``top-route-53`` tried the rounds at 0.305 ns, with the net's driver swapped
for BUFx16f_SL in each round and the spacing rule and the strip layers given
to any rerouted net with cells in both strips. The flow's extraction read 1
pin over the limit; a sign-off run of ``electrical`` and ``slack`` alone
(``--only``) read 3 at the slow corner (``rebuffer8453/A`` 0.354 ns,
``u_slice2/fill_data[99]`` 0.343 ns, ``u_slice4/fill_data[69]`` 0.325 ns)
and setup and hold met. The gain of one pin did not pay for a second whole
sign-off of both revisions in this round, so the flow stays at
``top-route-52``. A CI dry run from a clean clone of commit a539519 rebuilt
the top, and its routed DEF is identical to that of ``top-route-52``.

Slew as the sign-off extracts it
--------------------------------

The rerouting rounds of ``top-route-52`` judged slew on the router's own
extraction, and two of the four pins that the sign-off failed were never
over the rounds' threshold there. Timed in one session on the same routed
database, the router's extraction and the sign-off's SPEF give:

.. list-table::
   :header-rows: 1

   * - Pin
     - Router's extraction (ns)
     - Sign-off's SPEF (ns)
   * - ``u_slice2/fill_data[32]``
     - 0.365
     - 0.366
   * - ``load_slew32563/A``
     - 0.349
     - 0.363
   * - ``rebuffer8453/A``
     - 0.265
     - 0.361
   * - ``u_slice4/fill_data[69]``
     - 0.280
     - 0.328

Both carry about the same resistance and capacitance (the net of
``rebuffer8453/A``: 5.17 kOhm and 40.4 fF against 5.19 kOhm and 39.7 fF),
but they are shaped differently. The sign-off's extractor, OpenROAD's, keeps
the net's 265 um straight run on M4 as one 4.08 kOhm resistor, with 27.7 fF
(its ground capacitance and all its coupling) at the far end; the router's
splits the run into resistors of about 50 Ohm with the capacitance spread
along it. OpenROAD's extraction of the same DEF, with the kit's rules and via
resistances (``flow/common/open_rc.tcl``), gave a SPEF byte-identical to the
sign-off's, in 30 s. The route repair now judges slew on it
(``PPC_OPEN_RC_EXE``): it writes DEF, extracts it there and reads the SPEF
back, for the driver swap ahead of the hold repair and for every rerouting
round. Hold and setup repair keep the router's extraction. The rounds also
swap the drivers of the nets that they reroute, give the strip nets' spacing
rule and layers to any rerouted net with cells in both strips (as
``top-route-53`` did), and report the count left after the last round.

All runs below start from the global routing of ``top-route-52`` (the
placement and tree of ``top-route-41``); ``--only`` is a sign-off run of
``electrical`` and ``slack`` on the run's final DEF.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against ``top-route-52``
     - Nets over the threshold, by round
     - Result
   * - ``top-route-54``
     - slew judged on OpenROAD's extraction; the rounds of ``top-route-53``
       at 0.31 ns
     - 64, 38, 14, 8, 5, 3, 3, 3
     - ``--only``: 2 pins over at SS (``u_slice4/fill_data[84]`` 0.3276
       ns, ``u_slice4/fill_data[92]`` 0.3233 ns), 1 at TT, none at FF;
       setup +1.7 ps, hold +5.7 ps
   * - ``top-route-55``
     - as ``-54``, and a net rerouted a second time spaced on M4 to M7
       (``PPC_SLEW_REROUTE_SPACING``)
     - 64, 38, 43, 33, 60
     - stopped: the spaced nets pushed their neighbours over, and detailed
       routing stood at 8,946 violations in round 5
   * - ``top-route-56``
     - as ``-55``, spaced on M6 and M7 only
     - 64, 38, 32, 26, 23, 25, 23, 25
     - stopped in its last routing: no convergence
   * - ``top-route-57``
     - as ``-54``, rounds at 0.30 ns (``PPC_SLEW_REROUTE_MARGIN`` 0.02)
     - 88, 51, 21, 10, 8, 10, 9, 5; 5 left after the last round
     - ``--only``: 1 pin over at SS, ``u_slice2/fill_data[51]`` 0.3202 ns
       against its 0.3198 ns; setup +2.9 ps, hold +5.3 ps
   * - ``top-route-58``
     - as ``-57``, and each net from an edge driver to two slices' pins
       still over 0.30 ns after the rounds gives its far pin a driver of its
       own (``PPC_SLEW_SPLIT``)
     - as ``-57``; 3 nets split, 5 nets over 0.30 ns after the split
     - ``--only``: no pin over at any corner in either mode; setup +2.9
       ps, hold +5.3 ps

On the routed database of ``top-route-57``, a trial of the split read in
OpenROAD's extraction took ``u_slice2/fill_data[32]`` from 0.3175 to 0.3106
ns, ``u_slice2/fill_data[51]`` from 0.3202 to 0.3033 ns and
``u_slice4/fill_data[84]`` from 0.3154 to 0.3164 ns; the far pin's own net
still carries the long run, so the split gains little, and the margin left
at the limit is thin. The flow of ``top-route-58`` is committed as 446cb91, and
``top-route-58`` is the top of release 1.4; CI dry runs from clean clones of
commits 7af0f46 and c30ae0e rebuilt its routed DEF byte for byte. The flow's
routed report reads
setup +0.004 ns and hold +0.001 ns at the fast corner, with no router
violation.

The whole sign-off of ``top-route-58`` is ``SIGNOFF PASS``, 29 passed
(record in the README and ``signoff/excerpts.rst``): no pin over the slew
limit at any corner, the worst ``rebuffer6543/A`` at 0.3185 ns against
0.32 ns at the slow corner; setup +0.0029 ns, hold +0.0053 ns, port skew
22.7 ps, drop 1.18% and 1.34%, 211.5 mW. ``make signoff`` from a clean
clone of commit 7ec7a24 rebuilt it byte for byte, and all four sign-offs
and the own checks passed in that run (``runs/release.rst``).

Placed setup and the scan outputs of slice 5 (``top-route-59``, ``-60``)
------------------------------------------------------------------------

The placed top of ``top-route-41``, which ``top-route-58`` keeps, misses
setup with ideal clocks by 0.064 ns. The worst path runs from slice 5's
scan output to the first flop of top scan segment 12, which the functional
mode times at the full period, over two edge drivers::

    u_slice5/scan_out[4] (ppc_slice)          142.9
    rebuffer1112/Y         (278.4, 207.9)     183.6
    crossing_101713380/Y   (278.4, 109.1)     256.4
    rebuffer1113/Y         ( 13.7, 109.3)     482.6
    crossing_99713360/Y    ( 13.3, 294.8)     623.4
    u_coalescer.g_entry[44].mshr_q[14]/SI     803.5   slack -64.4

The chain was built by the timing-driven global placement and the port
buffers, toward the port ``scan_out[12]`` on the south edge. The scan
segments are stitched after that, and the stitch moved the port to the
segment's last flop but hung the segment's first flop on the port's old net,
at the end of the chain. The east strip's first flop of the segment, beside
slice 5, is then reached through the west strip. Of the 16 segments, the
chains of slice 5's outputs held 1 to 12 buffers each.

Two fixes were tried, each behind a flow option that is off in the release
flow, whose placement stays byte-identical to ``top-route-41``'s:

* ``PPC_SCAN_UNBUFFER`` (``top-route-59``) takes each chain out before the
  segment is stitched, so that the slice's output drives the segment
  directly and placement buffers it again.
* ``PPC_SCAN_REDRIVE`` (``top-route-60``) leaves placement as it was and,
  after the placement's setup repair, replaces each chain on slice 5's
  outputs by one BUFx6f at the east strip's edge, level with the pin. Only
  those 8 buffers are legalized, so 38 buffers go and no other cell moves.
  The placed repair, run once more there, resized 1,321 cells for the one
  path left, so it was taken out again.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-route-58``
     - ``top-route-59``
     - ``top-route-60``
   * - Placed setup, slow corner, ideal clocks (ns)
     - -0.064
     - +0.046
     - -0.006 (``axi_arready`` end only)
   * - Routed setup and hold in the flow (ns)
     - +0.004, +0.001
     - +0.008, +0.005
     - +0.005, -0.004
   * - Nets over 0.30 ns by rerouting round
     - 88, 51, 21, 10, 8, 10, 9, 5
     - 74, 50, 45, 43, 38, 24, 23, 19
     - 63, 32, 15, 9, 8, 5, 4, 3
   * - Sign-off ``--only electrical,slack``
     - pass; setup +2.9 ps, hold +5.3 ps
     - slew: 10 pins over at SS, worst ``u_slice1/scan_in[7]`` 0.557 ns
       and ``u_slice0/fill_data[22]`` 0.360 ns; capacitance: 1 pin over;
       setup +12.8 ps, hold +4.2 ps
     - slew: 2 pins over at SS, ``u_slice4/fill_data[251]`` 0.3325 ns and
       ``rebuffer6543/A`` 0.3226 ns; hold -2.7 ps at FF,
       ``trk_req_valid[5]`` to ``u_lane5.ready_q``; setup +14.5 ps

The new placement changed the routing of the whole top, and the rerouting
rounds ended on 17 nets over 0.30 ns where ``top-route-58`` left 5. The
worst pin is new in kind. The hold repair in the route stage put a delay
cell, ``hold38802`` (HB1xp67), at the south end of the west strip as the
only driver of slice 0's scan output to slice 1's scan input, 26.7 fF
across the die, and the rounds swap only buffers for the stronger cell.
``top-route-59`` was therefore not adopted.

``top-route-60`` changed far less, and its rounds ended on 3 nets over 0.30
ns, but two pins still came out over the limit at the slow corner, 12.8 ps
and 2.6 ps, where ``top-route-58`` has 1.5 ps to spare, and
``trk_req_valid[5]`` came out 2.7 ps short of hold at the fast corner (4 ps
in the flow's own report after the route repair, which was not traced
further). Its placed
setup also keeps the second end, ``axi_arready`` into the AXI read port's
outstanding count (-0.006 ns), which the one repair at placement leaves on
every run that keeps ``top-route-41``'s placement. Neither run was adopted,
and both options stay off. With the slew plan change named below,
``PPC_SCAN_REDRIVE`` can go on.

Open
----

The top signs off. What stays open or thin:

* The slew margin: the worst pin of ``top-route-58``, ``rebuffer6543/A``,
  is 1.5 ps under the limit, and five nets stay over the rounds' 0.30 ns
  after the split. A change of routing elsewhere on the top can take one of
  them over again; the flow reads the same extraction as the sign-off and
  reports the count (``slew after the split``), so it shows in the flow's
  log before the sign-off runs. The plan changes named before (the
  slice's fill pins nearer the channel between the columns, repeater rows in
  that channel, or the units whose nets cross between the strips moved by
  RTL to the strip that they serve) would remove the cause.
* The placed top misses setup with ideal clocks by 0.064 ns (pending row
  ``ppc_top_placed_setup``); the routed top meets it. The cause is known
  and two fixes met it at placement (``top-route-59``, and ``-60`` for the
  scan end), but both layouts broke the slew limit after routing.
* The rerouting rounds give the stronger driver to buffers only. A hold
  delay cell that drives a long net, as on ``top-route-59``, stays as it is.
* Hold at the tracker pins is thin as well: on ``top-route-60`` one pin came
  out 2.7 ps short after the route repair, a cause not traced.

The project's own equivalence check of the routed top, which gave no answer
against the RTL (no relation between the registers, with the trunk's clock
gate copies), now goes through the placed netlist: the placed netlist is
proven equal to the RTL and the routed one to the placed, on
``top-route-58`` (``tools/README.rst``), so that open item is closed.
