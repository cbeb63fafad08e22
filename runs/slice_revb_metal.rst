Slice revision B by metal alone
===============================

Revision B must go in by metal alone if it is approved after revision A's
base masks are made. The released all-layer ECO (``slice-revb-eco-8``, run
record Slice revision B ECO) adds 185 cells, moves 251 fill and decap cells
and swaps two FAx1 to the fast flavour, so it needs new base masks. Revision
A therefore gets a spare pool designed from revision B's change, and the
metal-only ECO is run on it before revision A is signed off again.

Both stages work on a routed database and route only the nets whose pins
change. ``make spare_pool`` (``flow/eco/spare_pool.tcl``) takes
``slice-route-7`` and writes revision A with its pool to
``build/ppc_slice_pool/``. ``make revb_eco`` (``flow/eco/revb_metal.tcl``)
takes that and writes revision B to ``build/ppc_slice_revb_metal/``. Each
takes under a minute on 8 threads.

Map and pool
------------

The map states revision B's 196 gates at the existing nets, as the
all-layer ECO does (``flow/eco/revb_logic.tcl``), and puts a spare of each
gate's kind into the fill where the gate should sit. A gate that drives a
register input sits beside that register, any other at the middle of its
input nets. The crowding weights are those of ``slice-revb-eco-8`` (0.05 um a
pin round the place, 0.01 for the step masks). A place with more signal pins
round it than 99 in 100 of the placed cells (252 pins in the 5 um by 5 rows
round it) is not taken, and neither is any place outside the fill, so no
spare stands in a macro or its halo. The 19 step masks are AND2x2 of the
fast flavour beside the step registers. The stage also gives the two FAx1 of
the cross step's subtractor (``_36068_``, ``_36069_``) the fast flavour in
place. Each spare is tied low through a tie cell within 8 um that ties at
most six spares.

The specification's section Revision B gives the pool's kinds, counts and
regions, and ``make spare_pool_check`` compares the stage's report with that
table. A copy of the report with one count changed (48 XOR2 in stage C
written as 47) made it fail::

    FAIL XOR2x1, LVT in stage C: report (47, 'x 15 to 28, y 60 to 77'), specification (48, 'x 15 to 28, y 60 to 77')

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Router violations
     - Setup at the step registers
     - Result
   * - ``slice-pool-1``
     - Pool by the map's rule, 39 tie cells, 17 reserve spares
     - 0
     - 38.3 ps (23 ps in ``slice-route-7``)
     - Revision A routes clean
   * - ``slice-revb-metal-1``
     - Metal-only ECO on ``slice-pool-1``
     - 3
     - 17.6 ps
     - Three spacing violations on M4 at the pin edge of ``u_bank2``
   * - ``slice-pool-2``
     - The two stage R enables at the middle of the select registers
     - 0
     - 38.3 ps
     - 40 tie cells
   * - ``slice-revb-metal-2``
     - Metal-only ECO on ``slice-pool-2``
     - 0
     - 17.4 ps
     - Signs off (below)

In ``slice-revb-metal-1`` the three violations sat on
``eco_revb_right_unused_a`` at (84.1, 44.5) um, beside the M4 pins of SRAM
``u_bank2``::

    violation type: Lef58SpacingEndOfLine
        srcs: net:eco_revb_right_unused_a inst:u_datapath.u_bank2.u_ram
        bbox = (84.1120, 44.5040) - (84.1330, 44.6080) on Layer M4

That gate and ``right_used_a`` enable the sixteen AO22 selects of stage R.
By the map's rule they sat amid their inputs near the ``fx_a`` registers at
y 18 um, so both sixteen-load nets ran north along the SRAM's pin edge to
the select registers at y 49 to 57 um. The ECO can move no cell, so the fix
went into revision A's stage. These two spares now sit at the middle of the
select registers (``POOL_AT_LOADS``), and the long wires are their two-pin
input nets. The ECO measures each gate from the same places.

Sign-off
--------

The metal-only sign-off configuration, then named ``ppc_slice_revb_metal``
and now ``signoff/ppc_slice_revb.toml``, first ran on ``slice-revb-metal-2``
in the working tree of commit 0aecb7e, with an out folder of its own. It
passed every group but ``record``, which fails until ``--record`` writes a
new configuration's figures::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF FAIL ppc_slice_revb_metal (not signed off): 29 passed; failed: record

The release run (``runs/release.rst``) rebuilt the same layout, byte for
byte, and its sign-off with ``--record`` passed::

    SIGNOFF PASS ppc_slice_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Before the release run, the top's sign-off over the pooled slice, with
that slice's own run in another folder, passed every group but ``levels``
(no run of the slice under ``build/signoff`` had judged its GDS) and
``record``. The top's power then left the slices out (14.73 mW).

The top over the metal-only slice, revision A's ``top-route-58`` with that
slice in its GDS, passed in the release run (``SIGNOFF PASS ppc_top_revb: 29 passed``), as did
revision A's slice with its pool and the top over it (28 and 29 passed).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice-revb-eco-8`` (all layers)
     - ``slice-revb-metal-2``
   * - Cells added, removed, moved, resized
     - 185, 0, 0, 2
     - 0, 0, 0, 0
   * - Fill and decap moved
     - 251 removed, 390 added
     - none
   * - Nets routed again (the ECO's count)
     - 337
     - 374
   * - Setup, slow corner
     - +0.0234 ns
     - +0.0231 ns
   * - Hold, fast corner
     - +0.0042 ns
     - +0.0042 ns
   * - Worst step register (router's extraction)
     - +17.1 ps
     - +17.4 ps

``frozen`` kept base layers, placement, clock tree, ports, pins, pin order
and outline. The ECO's own checks passed on the same layout: the grid check
(VDD and VSS unchanged, 14,298 and 14,422 segments) and scan shift through
all 8 chains (7,353 flops).

Each gate takes the nearest free spare of its kind, so a gate sometimes
takes a neighbour's spare: the median distance from a gate's place is 1.1
um and the largest 12.7 um. The choice does not weigh timing among equally
near spares. Timing is judged on the whole change, and a miss would move
spares in revision A's stage.
