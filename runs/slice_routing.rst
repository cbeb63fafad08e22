Slice routing
=============

The slice was taken from its placed design through the clock tree, global
and detailed routing and GDS. Timing below is on extracted parasitics with
the clock tree propagated (``make routed_report``), setup at the slow corner
and hold at the fast one, unless a run says otherwise.

``slice-route-1`` kept the placed outline (122.04 x 91.26 um). The tree
builder, bounded to 30 ps of skew, met it (19.8 ps), but hold repair then
added 4,699 buffers and took the slice to 65.8% utilization. Two thirds of
them sat on slice inputs, up to four in a row, because the inputs had no
hold budget at all and the registers behind the fill gate are clocked later
than the mean arrival; the rest sat on scan paths. The router left two
spacing errors on M4 where the pins at the corners of the abutted SRAMs
meet::

    Metal Spacing  (84.09 54.00) - (84.11 54.05) on M4, u_datapath.u_bank2.u_ram
    Metal Spacing  (104.11 54.00) - (104.14 54.05) on M4, u_datapath.u_bank3.u_ram
    finish report_wns  -12.77   fill_data[279] -> u_datapath.fill_line[279]

``slice-route-2`` gave every lane and broadcast input a hold budget of 4% of
the period (each comes from a register of the top whose clock is balanced to
the slice's leaves), lowered the hold margin to 6 ps, put the two SRAM rows
2.16 um apart and widened the outline to 126.36 x 95.58 um. The router
finished clean and utilization fell to 57.5%, below the 60% target, so the
width went back to 122.04 um. Its routed timing report read the extraction
without annotating it, so its slack is not used.

``slice-route-3`` added a buffer at each scan output, after the flat timing
showed the top's scan wires loading functional nets, and a hold repair on
the routed design. That repair found no miss on extracted wires and padded
687 narrow ends, at 60.3% utilization. One path failed::

    slow   setup WNS  -0.008 ns
    -7.5 fill_valid -> u_datapath.u_fill_gate.u_icg (clock gating check)

The single fill gate for 512 flops was clocked 122 ps ahead of the mean
arrival. ``slice-route-4`` gave each 64-bit word a gate, which moved the gates
later in the tree but left them about 110 ps early (-3.4 ps on word 2). So
``fill_valid`` got a port budget of its own, 70% of the period instead of the
broadcasts' 75%, and ``slice-route-5`` (commit f7970da) reads::

    slow   setup WNS   0.019 ns  TNS     0.000 ns  hold WNS   0.012 ns
    fast   setup WNS   0.096 ns  TNS     0.000 ns  hold WNS   0.005 ns
    unrouted nets 0
    router violations 0

with 60.6% utilization (6,767 um2 of cells and macros on an 11,167 um2
core), 8 scan chains of 919 and 920 flops that the scan shift simulation
passes, and the texel channel at 20 um.

``slice-route-6`` (commit 22b5702) is the frozen design: the fill words
are written from registers of their own, which renamed 512 flops and moved
the layout a little::

    slow   setup WNS   0.021 ns  TNS     0.000 ns  hold WNS   0.015 ns
    fast   setup WNS   0.095 ns  TNS     0.000 ns  hold WNS   0.006 ns
    unrouted nets 0
    router violations 0

at 61.4% utilization (fill and decaps left out). Its sign-off is in
``signoff/excerpts.rst``.

``slice-route-7`` (commit 490a874) took three changes that the routed top
asked for. Every output is loaded with 60 fF, because the far column's outputs
cross the neighbouring slice and ``top-route-10`` loaded them with up to
55 fF, where those drivers reached 400 ps of slew. The input hold budget of
shift mode is 4% of the functional period, as the top's registers give it.
One more M5 pair stands at the core's east edge, where the pitch had left
5 um of rows without one beside the output drivers; it took the slice's own
share of the drop at the top from 1.76% to 1.33%. Its own routed report::

    pass ppc_slice_routed_setup 0.017 ns
    pass ppc_slice_routed_hold 0.005 ns
    pass ppc_slice_route_drc 0
    pass ppc_slice_unrouted 0

and its whole sign-off passed (``SIGNOFF PASS ppc_slice: 29 passed``, setup
+0.023 ns, hold +0.004 ns, 32.87 mW, 5,274.5 um2 of cells, which with the
SRAMs is 60.0% of the core).

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Utilization
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Router errors
   * - ``slice-route-1``
     - 122.04 x 91.26
     - 65.8%
     - -0.013
     - not read
     - 2
   * - ``slice-route-2``
     - 126.36 x 95.58
     - 57.5%
     - not read
     - not read
     - 0
   * - ``slice-route-3``
     - 122.04 x 95.58
     - 60.3%
     - -0.008
     - +0.006
     - 0
   * - ``slice-route-4``
     - 122.04 x 95.58
     - 60.7%
     - -0.003
     - +0.006
     - 0
   * - ``slice-route-5``
     - 122.04 x 95.58
     - 60.6%
     - +0.019
     - +0.005
     - 0
   * - ``slice-route-6``
     - 122.04 x 95.58
     - 61.4%
     - +0.021
     - +0.006
     - 0
   * - ``slice-route-7``
     - 122.04 x 95.58
     - 60.0%
     - +0.017
     - +0.005
     - 0
