Revision B ECO
==============

Revision B replicates the edge of a level (the specification, section
Revision B). It is built as a change of revision A's routed slice, so the
frozen RTL, scripts and layout of revision A stay as they are and ``make``
still builds revision A.

Revision B goes in by metal alone. After routing, revision A's slice gets a
spare pool designed from revision B's change (``make spare_pool``): a spare
of each gate's kind and flavour in the fill where the gate should sit, tied
low through local tie cells, and a reserve beside the two clumps of spares.
Revision B
(``make revb_eco``) then wires each gate to the nearest free spare of its
kind and routes only the nets whose pins change, on M2 to M5. It adds,
removes, moves and resizes no cell, and no fill or decap moves. The run
record is Slice revision B by metal alone in ``runs/``.

Release 1.4's all-layer ECO, which adds new cells where no spare lies
within reach and gives late paths the fast flavour, stays in the tree,
outside ``make signoff`` and CI, and is described below. It was made for
the slice of ``slice-route-7``: at commit f9491cc, ``make revb_eco
REVB_FORM=all_layer`` builds ``slice-revb-eco-8`` there byte for byte (into
``build/ppc_slice_revb/``). Its sign-off is
``signoff/ppc_slice_revb_all_layer.toml``.

RTL change
----------

The change is ``revb.patch`` against the frozen RTL. In stage C
(``ppc_coord``), two 13-bit compares find ``x0 + 1 = width`` and
``y0 + 1 = height``. They zero the weight ``fx`` or ``fy``, and a corner or
bank towards a zero weight is neither needed nor enabled. The data path
(``ppc_datapath``) then takes the in-image pixels wherever a weight is 0:

* With ``fx = 0``, stage R loads the left column's select into
  ``right_select_r``, so that X picks ``p10 = p00`` and ``p11 = p01``. The top
  and cross steps are then 0 by themselves.
* With ``fy = 0``, X loads 0 into ``left_step_x`` and ``cross_step_x``, which
  is what ``p01 = p00`` and ``p11 = p10`` give.

The column case sits at the select registers, whose inputs have over 500 ps
of slack, and not behind the cross-step subtractor, where the cross step had
23 ps in revision A. The bench and the model need no change, because the bench
holds the revision B cases under ``PPC_REVISION_B``.

Layout change
-------------

The layout change is ``flow/eco/``. ``revb_logic.tcl`` states the gates at
the existing nets, found by register name: the C register's request, width
and height, the T register's side, needed and bank-enable bits, the A
register's ``fx``, the R register's selects and ``fy``, and the X register's
steps. ``eco_cells.tcl`` maps each gate onto the nearest free spare cell
that can serve it, or onto a new cell where no spare lies within reach. The
step masks are always new cells of the fast flavour. A new cell is put into
the fill nearest to where it should sit (beside the register it feeds, else
the middle of its input nets), away from crowded places, and nothing else
moves.

``revb.tcl`` works on a copy of the routed slice. It wires and routes the
gates four at a time, and takes a batch back and places it again where its
route left more violations than there were before it. Then it times the
result and gives the slow-flavour cells on the ECO's late paths the fast
flavour of the same layout, until each has the setup margin. Fill goes back
into the gaps at the end. The run record of the ECO is the document Slice
revision B ECO in ``runs/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Work
   * - ``make revb_rtl``
     - Patched copy of the RTL in ``build/revb/rtl``.
   * - ``make revb_bench``
     - Every bench run with ``PPC_REVISION_B`` on the patched RTL.
   * - ``make revb_eco``
     - The ECO on revision A's routed slice: ``build/ppc_slice_revb/``
       gets the database, DEF, GDS and netlist, and ``reports/`` the cells,
       resized cells, nets and route rounds.
   * - ``make revb_report``
     - Timing on extracted wires and the router's violations, judged as for
       revision A.
   * - ``make revb_congestion``
     - Global route of the start and of the ECO from scratch, for their
       congestion.
   * - ``make revb_views``
     - The slice's abstract, GDS and one timing view a corner for the top.
   * - ``make revb_top_gds``
     - Revision A's routed top with the revision B slice in its GDS.
   * - ``make revb_equiv``
     - Equivalence of the ECO netlist with the patched RTL.
   * - ``make revb_grid_check``
     - The special wires of the start and the ECO's DEF must be equal.
   * - ``make revb_scan_check``
     - Scan shift through every chain of revision B.
   * - ``make revb_xcheck``, ``make revb_targets``
     - Reset from an unknown start and the floorplan targets, on the
       revision B slice, and with ``LEVEL=ppc_top`` on the routed top over
       it.
   * - ``make revb_flat_timing``, ``make revb_clock_targets``,
       ``make revb_flat_ir``
     - Flat timing, clock targets and static drop of the routed top over
       the revision B slice.
   * - ``make revb_picture``
     - ``eco/revb_stage_x.png``, the stage X masks and their enable in the
       routed ECO.
   * - ``make spare_pool``
     - Revision A's routed slice with its spare pool, in
       ``build/ppc_slice_pool/``, with the map, the pool by kind and region
       and the step registers' slack in ``reports/``.
   * - ``make spare_pool_check``
     - The pool's report against the specification's table.
   * - ``make spare_pool_report``, ``make spare_pool_views``,
       ``make spare_pool_top``
     - Timing of the pooled slice on extracted wires, its abstract and
       timing views, and the top's GDS over it.

``REVB_FORM`` (``metal`` or ``all_layer``) chooses the form and its folder.
``REVB_START``, ``REVB_START_DEF`` and ``REVB_START_CHAINS`` name the start
(revision A's slice with its pool, or without it for the all-layer form).
``POOL_TIE_REACH`` (8 um) and ``POOL_TIE_FANOUT`` (6) bound the tie cells,
``POOL_FAST_CELLS`` names the cells that the pool gives the fast flavour (none
on the current slice), and
``POOL_AT_LOADS`` the gates whose spares sit at the middle of the registers
that their loads feed. ``REVB_SPARE_REACH`` (15 um) bounds
how far a spare may lie from where its gate should sit, ``REVB_BATCH`` (4)
how many gates are wired and routed at a time, and ``REVB_SETUP_MARGIN``
(10 ps) the setup slack that the all-layer ECO's paths keep at the slow corner. The
tool lines of these targets, the trials that take a batch back among them,
are in ``tools/revb.mk``. The sign-off of revision B is
``signoff/ppc_slice_revb.toml`` and ``signoff/ppc_top_revb.toml``.

Revision B's top is revision A's routed top, whose DEF is unchanged, over the
revision B slice. ``make signoff`` runs the project's own checks on revision
B as on revision A, with the ECO's database, DEF and views in place of the
pooled slice's. Their results go to ``build/revb/`` (``gate_sim``, ``targets``,
``flat`` and ``ir``), so revision A's stay as they are. The reset check
simulates the netlists that the layouts hold, the ECO's and the routed top's,
because the change exists only in the layout. The all-layer form writes
to ``build/revb/all_layer/``.

``revb_metal_stage_x.png`` is generated by ``make revb_picture`` from
``slice-revb-metal-4``, and ``revb_stage_x.png`` by ``make revb_picture
REVB_FORM=all_layer`` from ``slice-revb-eco-8`` at commit f9491cc. Each shows M2 to M5 round
the 19 step masks and the OR of ``fy_r``, with the ECO's cells framed in
red.
