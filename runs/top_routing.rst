Top routing
===========

The top was routed on the slice's abstract and timing views, each corner
written from the routed slice in a session of its own. Timing below is on
extracted parasitics with the tree propagated (``make routed_report``), setup
at the slow corner and hold at the fast one. Port budgets count from the
reference pin that ``at_mean_arrival`` picks, the register nearest the mean
arrival of all the top's registers.

``top-route-1`` built the tree with a skew bound of 30 ps. The router
finished with no violation and no open net, but setup failed on port paths::

    slow   setup WNS  -0.028 ns  TNS    -0.243 ns
    -27.8 axi_arready -> u_axi_read.queue_count[5]
    -25.7 trk_rsp_ready[1] -> u_lane1.body_count[2]

``make clock_targets`` showed why: the tree builder had spread the 942 port
registers over 63 ps at the slow corner (limit 41.7 ps), and the mean of all
registers lay 34 ps after theirs, so every input path lost that much. The
strips' slice-facing registers also stood up to 96 ps from the slices'
leaves.

``top-route-2`` set the bound to 0, so that no skew is spent on purpose. The
tree builder still reported 99 ps of skew, and setup grew worse (-0.095 ns,
TNS -9.56 ns, 425 ends, nearly all on inputs). Trials on the same placement
that delayed early leaves and split clock gates after the tree brought the
port registers within the limit at the fast corner only, and setup between
-0.048 and -0.123 ns. They were not kept, because they did not hold on a new
placement. The trials showed that the return FIFO paths from
``trk_rsp_ready`` carried six to nine hold buffers on the shared input,
padded for the credit register, which is clocked with the slice-facing group.

``top-route-3`` (new grid, commit 22b5702 RTL) read::

    slow   setup WNS  -0.063 ns  TNS    -0.459 ns
    -63.0 axi_rvalid -> u_axi_read.u_beat_gate.u_icg (clock gating check)
    -46.2 axi_arready -> u_axi_read.queue_count[5]
    -24.8 trk_rsp_ready[3] -> u_lane3.body_count[2]

One gate for the 259 read data flops sat 300 ps ahead of the mean clock
arrival. The RTL then gave the read data a gate for each 32-bit group,
formed the queue count without ``axi_arready``, and sent the return credit
from a register of the port group. ``top-route-4`` is the result.

``top-route-4`` (commit 51495fb, the frozen RTL) reads::

    slow   setup WNS  -0.048 ns  TNS    -0.451 ns  hold WNS   0.001 ns
    fast   setup WNS   0.057 ns  TNS     0.000 ns  hold WNS   0.003 ns
    unrouted nets 0
    router violations 0
    -47.9 axi_rvalid -> u_axi_read.g_beat[2].u_beat_gate.u_icg
    -30.5 trk_rsp_ready[3] -> u_lane3.body_count[2]
    -14.8 u_lane4.trk_rsp_valid -> trk_rsp_valid[4]

Every failing path still starts or ends at a port, and each loses the
distance between its register's clock and the mean of all registers. The
read data gates still sit 273 ps ahead of the mean (257 against 530 ps),
since each gate still leads a subtree of its own. The miss is
listed in ``signoff/pending``; the next step is the tree itself, not the
RTL.

The first whole sign-off of ``top-route-4`` found, beside these paths,
1,350 pins over the library's slew limit of 0.32 ns, worst at slice 5's
``fill_data[103]`` (0.89 ns), and six hold misses of up to 4 ps at slice 5's
fill pins at the fast corner. The slew misses are on nets from the strips
that cross whole slices, where no buffer can stand. ``top-route-5`` ran a
design repair on the routed design before the hold repair: it inserted
1,374 buffers, which could stand only in the strips, away from the wires
they served, and setup fell to -0.229 ns. ``top-route-6`` added a setup
repair after it, which the tool took back as worse (-0.200 ns, the fill bus
to slice 4 at -200 ps). Both were dropped. ``top-route-7`` is
``top-route-4`` again with a hold margin of 20 ps in the routed repair, since
the sign-off's extraction read hold 5 ps worse than the flow's.

The top's own equivalence check in CI then refused ``top-route-7``: the
stitching had put each top scan segment in front of slice 0 or 3, which
rewired 16 slice scan inputs (``u_slice0.scan_in[7]`` differs), and the
sign-off's check of inserted scan cannot take rewired inputs of a block.
``top-route-8`` stitches each segment after the last slice of its chain,
and is proved equal to the RTL. Its placement came out differently, and
the read data gates missed their enable by 92 ps::

    slow   setup WNS  -0.092 ns  TNS    -0.432 ns
    -91.6 axi_rvalid -> u_axi_read.g_beat[2].u_beat_gate.u_icg

Only a beat marked by ``beat_valid`` is ever read from those registers, so
``top-route-9`` loads them at every edge, without a gate. It met the placed
target again (+0.017 ns) and reads::

    slow   setup WNS  -0.048 ns  TNS    -0.653 ns  hold WNS   0.016 ns
    fast   setup WNS   0.054 ns  TNS     0.000 ns  hold WNS   0.006 ns
    unrouted nets 0
    router violations 0
    -47.9 trk_rsp_ready[0] -> u_lane0.body_count[3]

Its flat timing found 11 drivers without parasitics: the slices' scan
nets kept the names of the ports that had moved off them, so their
parasitics went to the ports' new nets. ``top-route-10`` renames them, and
reads the same (-0.048 ns, TNS -0.649 ns, hold +0.006 ns, no router
violation), with every driver annotated in the flat run (-0.050 ns).

A trial that held the register bridge and the register file to the south
end of the east strip by a placement region made the table read path 241 ps
too long at placement, because the region packed the table's 2,750 flops
and left its read multiplexer outside; it was not kept.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ns)
     - TNS (ns)
     - Failing ends
     - Router errors
   * - ``top-route-1``
     - -0.028
     - -0.243
     - not counted
     - 0
   * - ``top-route-2``
     - -0.095
     - -9.563
     - 425
     - 0
   * - ``top-route-3``
     - -0.063
     - -0.459
     - not counted
     - 0
   * - ``top-route-4``
     - -0.048
     - -0.451
     - not counted
     - 0
