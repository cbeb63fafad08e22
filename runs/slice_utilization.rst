Slice utilization
=================

The slice is sized for 60% utilization: standard cells, taps, spares and
SRAMs over the 11,199 um2 core of the locked outline, fill and decaps left
out. That allows 6,719 um2, of which the four SRAMs take 1,445. Release
1.7's pooled slice (``slice-pool-4``) read 62.8% in the sign-off (7,032
um2). The slice's floorplan check held utilization to a band of 55 to 65%
and passed it. The band is now 55 to 60%, and on ``slice-pool-4``'s DEF the
targets check fails on that one item.

Where the area goes
-------------------

On ``slice-route-8`` the cells and macros stood at 6,698 um2 (59.8%) once
the clock tree was built. The repairs after the tree added the rest: setup
repair sized 3,423 cells up for about 1.3% of the area, and hold repair put
in 2,866 cells (214 um2) over the three stages. Tracing each hold cell in
``slice-pool-4`` to its end gave:

.. list-table::
   :header-rows: 1

   * - Hold cells end at
     - Cells
     - Area (um2)
   * - scan inputs (``SI``), through the chain
     - 1,734
     - 146.6
   * - inverters (not traced further)
     - 667
     - 63.2
   * - flop data inputs
     - 401
     - 32.9
   * - other logic and SRAM enables
     - 64
     - 5.8

On the scan paths the launching and capturing flops mostly sat behind
different clock gates. Their clocks share the tree only down to the branch
of the gates, and below it the hold check takes the capturing branch late
and the launching branch early, with 5% OCV on each, on top of the skew
that the tree leaves between gates. Of the pairs of neighbours in a chain, 1,503 shared a leaf buffer and
took no hold cell, 687 shared a clock gate and took 6, and 5,155 had
different gates and took 1,718.

Attempts
--------

The first attempt orders the scan chains by clock gate (``slice-route-9``).
Each later run changes one more thing against it and takes the flow from the
stage that the change reaches to routing. Area is cells and
macros after routing, before the spare pool (which adds about 26 um2).
Runs 13 to 15 ran the layout at 4 threads, the others at 8.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Area (um2)
     - Hold cells
     - Setup, hold (ns)
   * - ``slice-route-8``
     - release 1.7's slice
     - 7,006 (62.6%)
     - 2,866
     - +0.029, +0.006
   * - ``slice-route-9``
     - scan chains take the flops of one clock gate after another within
       each strip
     - 6,831 (61.0%)
     - 915
     - +0.026, +0.007
   * - ``slice-route-10``
     - the hold delay cells HB2xp67 to HB4xp67 freed for the layout
     - 6,833
     - 1,546
     - +0.026, +0.007
   * - ``slice-route-11``
     - slack beyond the worst path given back to area after the tree
       (``repair_timing -recover_power 100``), then hold repaired again
     - 6,818
     - 922
     - +0.024, +0.006
   * - ``slice-route-12``
     - slack beyond the target spent on area in placement and repair, from
       the floorplan on; stopped after global routing
     - 6,877 at global route (``slice-route-9``: 6,822)
     - 1,512 by then
     - not routed
   * - ``slice-route-13``
     - clock tree leaves at a higher load (168 clock buffers fewer)
     - 6,833
     - 1,214
     - +0.020, +0.008
   * - ``slice-route-14``
     - setup repair after the tree on failing paths alone
     - 6,876
     - 901
     - +0.012, +0.007
   * - ``slice-route-15``
     - no hold padding of ends that meet hold narrowly
     - 6,823
     - 644
     - +0.026, 0.000 (fast)
   * - ``slice-route-16``
     - each chain starts with the group of its strip's southernmost flop
     - 6,906
     - 1,399
     - +0.026, +0.007

Synthesis at high effort gave 5,670 um2 against 5,720 at the default
effort, and a worst slack of -104 ps against -66 ps before layout, so it was
not laid out. Synthesis aimed at area gave the same netlist as the default.

Only the order by clock gate gains much. With its spare pool
(``slice-pool-5``) ``slice-route-9`` reads 61.2% (6,857 um2), and its
sign-off passes (28 passed). The top over it (``top-route-66``) fails the
sign-off at one pin:

.. code-block:: text

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 1 pins over; worst u_slice4/scan_in[2] 0.3077 ns (at most 0.2981)

That net runs from slice 3's scan output buffer (a ``BUFx2``) across the
channel to slice 4's scan input. The chain of slice 4 now starts with a
hold buffer 88 um north of the pin, where the chains of ``slice-route-8``
start beside it, so that wire inside the slice now adds to the net's load. The top's route repair left 10 nets over its 0.30 ns
threshold after routing 8 alone (5 on ``top-route-65``), and the flow's
routed report read setup at 0.000 ns. Starting each chain at its strip's
south end (``slice-route-16``) moved the placement and the clock tree
downstream and lost most of the gain. The order by clock gate stays in the
flow as an option, off, and the release keeps the slice of
``slice-route-8``. At commit 0379c3c, ``make synth place finish final
LEVEL=ppc_slice PPC_SCAN_ORDER=gate`` builds the routed slice of
``slice-route-9`` byte for byte. The other runs' changes are given above
and are not in the tree.

What stays
----------

Even with the order by clock gate (``slice-route-9``), the standard cells hold 7,353 scan flops (2,680 um2,
SDFHx1, which has only an inverted output), 16,431 logic cells (2,001
um2), 4,855 inverters and buffers from synthesis (222 um2, among them 3,412
inverters on flop outputs), 1,804 repair buffers (165 um2), 697 clock
buffers (98 um2), 915 hold cells (67 um2), 660 port buffers (52 um2), taps
and row ends (46 um2), 124 clock gates (33 um2) and 230 spares (23 um2).
About 140 um2 would have to go for 60%, and none of the flow's settings
tried above reaches that. The rest lies in the netlist: the PFB at
``PFB_DEPTH`` 40 takes about 300 cells an entry, but a shallower PFB
changes when a lane stops taking requests under misses.
