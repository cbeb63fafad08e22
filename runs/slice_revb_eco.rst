Slice revision B ECO
====================

Revision B (edge replicate) is applied to revision A's routed slice by
``make revb_eco``, with the RTL change ``eco/revb.patch``. Since
``slice-revb-eco-3`` the start is ``slice-route-7``, revision A's slice with
the added M5 strap pair at its east edge (a copy of its ``6_final.odb``,
final DEF and chain report in ``build/revb/start_reva``). The change is 196 gates at 58 existing register
inputs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Gates
     - Registers rewired
     - Content
   * - C
     - 146
     - 23
     - Compares of ``x0 + 1`` with the width and ``y0 + 1`` with the height,
       masks of the weights, the needed corners and the bank enables
   * - R
     - 24
     - 16
     - ``right_select_r`` takes the left column's select where ``fx`` is 0
       (16 AO22 selects and the OR of ``fx_a``)
   * - X
     - 26
     - 19
     - ``left_step_x`` and ``cross_step_x`` are 0 where ``fy`` is 0 (19 AND2
       masks and the OR of ``fy_r``)

No flop was added and no cell of revision A was moved, so the clock tree and
the scan chains are those of revision A.

Setup: masks off the subtractor path
------------------------------------

In ``slice-revb-eco-2`` all 28 step registers were masked at their D pins
after the cross-step subtractor, and setup missed by 160 ps. We now take the
column case into stage R: with ``fx = 0`` the right column select equals the
left one, so X picks ``p10 = p00`` and ``p11 = p01`` and the top and cross
steps are 0 without a gate on the X path. The select registers' D pins have
over 500 ps of slack. The rows have no select register of their own
(synthesis merged ``y0`` into the select logic), so the left and cross steps
keep an AND mask at their D pins, enabled by the OR of ``fy_r``.
Each mask is a new fast-flavour AND2x2 placed in the fill beside its register,
with the late input on pin B.

In the new revision A the cross step had 23 ps of slack, and the mask costs
about 20 ps (``slice-revb-eco-3``: +1.2 ps, ``slice-revb-eco-6``: -0.1 ps at
``cross_step_x[9]``). The ECO therefore times its result after routing and
gives the slow-flavour cells on its own late paths the fast flavour of the
same size, from the register backwards, until each path has 10 ps
(``REVB_SETUP_MARGIN``). The flavours share their layout, so nothing is
placed or routed again. In ``slice-revb-eco-8`` this took two FAx1 of the
cross-step subtractor (``reports/cells_resized.txt``).

Routing: cells into free room, batches taken back
-------------------------------------------------

The 325 violations of ``slice-revb-eco-2`` came from the one batch of 28 step
masks. Each was placed at the mean of the cells on its nets, the far enable
gates included, which put ten of them in one row under the south edge of an
SRAM, where M2 and M4 are full. Legalization then moved 12 cells over up to
7.6 um (DPL-9537), and the router reported "more nets than tracks" along
that row at y = 33 to 34 um, over 47 scan flops and 13 of the new AND2
cells.

The ECO now places every new cell itself, with nothing else moving. A cell
goes into a run of fill cells near where it should sit (beside the register
it feeds, else the middle of its input nets), and the fill under it is taken
out. Each signal pin within 5 um and five rows costs 0.05 um of distance
(0.01 um for the step masks), so new cells keep out of crowded places. Every
batch has four gates, stage X included, and the router runs one iteration a
batch. Further iterations tore up far more than they mended: in a trial on
the old start (``build/revb/trial1``) a batch went from 500 violations to
6,236 at the fourth (from 552 at the first). A batch that leaves more violations than there were before it is
taken back with the layout tool's trials and placed again with crowding
weighed three and nine times as much, and the best of the three is kept.

The router never stopped with DRT-1231 in these runs. ``revb.tcl`` still
takes off the wires of the nets that such a message names and routes again,
as an ECO on a routed block needs at times, but that path is untried.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Router violations
     - Setup WNS, slow (ps)
   * - ``slice-revb-eco-3``
     - New patch, cells into fill beside their anchors, batches of four
     - 20
     - +1.2
   * - ``slice-revb-eco-4``
     - Crowding weighed in the placement
     - 14
     - not timed
   * - ``slice-revb-eco-6``
     - Batches taken back and placed again
     - 1
     - -0.1
   * - ``slice-revb-eco-7``
     - Spares within 15 um only (``REVB_SPARE_REACH``)
     - 2
     - not timed
   * - ``slice-revb-eco-8``
     - Anchors at the middle of the input nets, Liberty read ahead of the
       route, fast flavour on late paths
     - 0
     - +17.1

The setup figures are those of the ECO's own timing on extracted wires. The
violations left in ``slice-revb-eco-3`` to ``-7`` sat in two kinds of knots:
new gates that read a crowded register group (``fx_a`` at 54, 21 um and
``fy_r`` at 80, 23 um), and a gate mapped onto a spare 21 um from its
register, whose wire ran 21 um on M3 along the texel channel and shorted
there. Routing such knots again, with other seeds, more iterations or the
layout tool's own clean-up, left their count unchanged, and taking up the
nets in violation raised it from 20 to 81,066 in five rounds
(``build/revb/cleanup_test``). ``slice-revb-eco-8`` changed two things at
once, so it is not known which of them opened the knots. Its batches all ended with 0 violations.
``slice-revb-eco-5`` was stopped, because it kept the last placement of a
batch even where an earlier one was better.

Results
-------

``slice-revb-eco-8`` ran in ``build/revb/eco8``, ``build/revb/eco9`` and
twice in ``build/ppc_slice_revb``, always with the same cells, route rounds
and DEF. The sign-off figures are of ``build/ppc_slice_revb`` (``signoff run --only``,
out folders ``build/revb/so_*``). Those of revision A come from the same
groups on the copy of its routed slice that the ECO started from
(``build/revb/so_reva``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice-route-7``
     - ``slice-revb-eco-8``
   * - Setup WNS, slow corner, ``make revb_report`` (ns)
     - +0.017
     - +0.017
   * - Hold WNS, fast corner, ``make revb_report`` (ns)
     - +0.005
     - +0.005
   * - Sign-off setup slack (ns)
     - +0.023
     - +0.023
   * - Sign-off hold slack (ns)
     - +0.004
     - +0.004
   * - Sign-off static drop (%, limit 1.0)
     - 0.438
     - 0.438
   * - Router violations, wiring faults
     - 0, 0
     - 0, 0
   * - Global route from scratch: overflow (tracks), usage, die above 100%
     - 20, 31.33%, 0.7%
     - 21, 31.61%, 0.8%
   * - Wire length of that global route (um)
     - 273,365
     - 275,539
   * - Special wires (``make revb_grid_check``)
     - 
     - VDD 14,298 and VSS 14,422 segments, unchanged
   * - Equivalence with the patched RTL (``make revb_equiv``)
     - 
     - equivalent
   * - Scan shift (``make revb_scan_check``)
     - 
     - 8 of 8 chains, 7,353 scan flops

The sign-off's worst setup path of revision B is revision A's own, from
``fx_x[2]`` into ``vertical_step_f1[16]``. The slice abstract of
``make revb_views`` equals revision A's, and the timing views have the same
1,358 arcs. The congestion figures come from ``make revb_congestion``, which
routes the start and the ECO globally from scratch. Its tightest place lies
near 80, 30 um in both.

The cells (``reports/eco_cells.txt``): 11 spares used (7 NAND2x1, 3 NOR2x1
and an AND2x2) and 185 cells added (57 NAND2x1, 49 AND2x2 of which 19 are
fast step masks, 48 XOR2x1, 16 AO22x1, 13 NOR2x1 and 2 OR2x2). Two cells were
resized and none removed. 251 fill and decap cells were taken out under new
cells and 390 put back in the gaps after routing. 337 nets were routed again
(``reports/nets_rerouted.txt``).

.. list-table::
   :header-rows: 1

   * - Sign-off group (``--only``)
     - Result
   * - ``design``, ``bench``
     - pass, 12 runs in the simulator of the sign-off
   * - ``frozen``
     - pass: ports, pins, pin order, outline, clock tree and placement
   * - ``goals``
     - pass: 185 cells added and moved (at most 300), 2 resized, 0 removed
   * - ``placement``, ``macros``, ``grid``, ``structure``, ``routing``
     - pass (``antenna`` does not apply: the kit has no antenna rules)
   * - ``slack``, ``electrical``
     - pass
   * - ``ir``
     - pass, 0.438% with ideal supplies on the M5 pins
   * - ``equiv``
     - pass, with ``scan_en`` at 0
   * - ``drc``
     - pass on three draws of 36 of the die's 130 windows (the default draw
       and ``--seed`` 2 and 3, 22 windows in all)

The ``frozen`` and ``goals`` groups read the netlist now. In
``slice-revb-eco-2`` a new cell had the name of a net (``eco_revb_bank_ok0``),
which the sign-off's netlist reader refuses; the cells are named
``eco_revb_cell_*`` since. The ``frozen`` group compares no fill or decap
cells, so ``[frozen]`` excepts nothing.

The patch was also checked against the bench by hand. With the stage R
select left as in revision A, the run ``test=edges`` fails with 7 errors, and
with the stage X masks left out it fails with 10.

Open and unchecked
------------------

* The DRC deck ran on sampled windows only. By the windows' extent, they hold
  176 of the 196 ECO cells. The other 20, the stage R selects and the bank
  enable masks between 85 and 100 um in x and 48 and 57 um in y, were checked
  by the router and by the sign-off's ``routing`` group alone.
* The sign-off groups ``rtl``, ``gatesim``, ``lvs``, ``crossings``,
  ``coverage``, ``mutants`` and ``power`` on its own, and a whole sign-off
  run, were not run on revision B. Nor were the top's sign-off of revision B
  and ``make revb_top_gds``.
* Hold at the fast corner has 4.2 ps in the sign-off, on revision A's own
  paths. The fast flavour that the ECO gives to late paths is checked for
  setup only; hold was 5.4 ps after it in the ECO's own timing.
* The retry of a batch needs the layout tool's trials (``tools/revb.mk``).
  Without them the ECO keeps each batch's first placement, as in
  ``slice-revb-eco-4``.
* The DRT-1231 treatment in ``revb.tcl`` has never run, because no route
  stopped with it.
