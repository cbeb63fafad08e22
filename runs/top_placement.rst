Top placement
=============

The top was placed on the slice's abstract and timing views written from
``slice-place-3``, at the slow corner with both corners loaded. Rows exist only
in the west strip (20.3 um) and the east strip (35.4 um), each about 300 um
tall, so every path between a strip and the far slices, or along a strip,
crosses a large part of the die. Each run below changed what its worst paths
showed.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst paths
     - Change that followed
     - WNS after (ns)
   * - ``top-place-1``
     - scan outputs from slice 5 (-0.522), the broadcast register's 48-way
       requester lookup (-0.390), the idle term (-0.274)
     - scan ports timed only in shift mode; requesters copied on the first
       beat; idle gathered in two stages
     - -0.396
   * - ``top-place-2``
     - fill bus from the broadcast register to the far slices (-0.396)
     - a repeater register for each slice row
     - -0.122
   * - ``top-place-3``
     - one reset register to the far slices (-0.122), AXI read data pins
       (-0.059)
     - reset register beside each row; memory pins held to the middle row
     - -0.616
   * - ``top-place-4``
     - register port write data to the level table's gates (-0.616)
     - memory pins back on the whole east edge
     - -0.351
   * - ``top-place-5``
     - idle to the level table's gates (-0.351)
     - table writes registered before the gates
     - -0.283
   * - ``top-place-6``
     - one east reset register to the table (-0.283)
     - a reset copy for each unit
     - -0.084
   * - ``top-place-7``
     - range check of the write data (-0.084)
     - access performed a cycle after it is copied
     - -0.081
   * - ``top-place-8``
     - lane 3's request select fanned out to 53 bits (-0.081)
     - scan swap at the top; replicated one-hot select registers
     - -0.158, -0.400
   * - ``top-place-10``
     - slices' idle gathered in one register (-0.400)
     - a register beside each row
     - -0.243
   * - ``top-place-11``
     - the table's reset copy to 2,200 flops (-0.243)
     - written-field flags in place of the table's reset
     - -0.083

``top-place-12`` ends at::

    slow   setup WNS  -0.083 ns  TNS    -0.606 ns
    fast   setup WNS   0.033 ns  TNS     0.000 ns
    -82.8 u_slice3 u_lane3.body_count[3]
    -63.6 axi_rdata[33] u_axi_read.beat_data[33]

so the top stays 41 ps short of the -0.042 ns target, which is listed in
``signoff/pending``. The remaining paths are slice 3's return into lane 3's
return FIFO count across slice 2, and AXI data pins spread along the east edge
to their registers. The runs also show that the placer spreads each east-strip
unit along the strip, so that a different path fails in each run. The next
step is to hold each unit to its part of the strip (the register port at the
south end, the AXI port and coalescer beside the middle row, each row
repeater beside its row) and to judge it at global route, where the long
wires get their real layers.

``top-place-13`` changed only the open scan inputs of the top's flops, which
the equivalence check refused (``open pin SI has no source``): each now takes
its own flop's output until the chains are stitched. It reads -0.085 ns
(TNS -0.772 ns); the target's miss is the same 41 to 43 ps, and this run's
figure stands in ``signoff/pending``.

With the level table's reset gone, ``top-place-14`` held the memory port's
pins to the middle row again: the AXI read data paths left the worst list
(they were -0.083 ns) and the register file stayed clean, leaving slice 3's
return valid into lane 3's return FIFO count at -0.128 ns. That path is a
400 ps wire across slice 2 followed by the count's adder. ``top-place-15``
forms both counts ahead of the valid, so that it only selects, and reads::

    slow   setup WNS  -0.073 ns  TNS    -0.585 ns
    -72.9 u_slice3 u_lane3.body_count[1]
    -59.6 g_row[0].u_repeater.ctl_wr_valid u_slice1

The rest of the miss is the wire itself. The plan leaves room for a repeater
register pair on the return path (four spare cycles of hit latency), which
would add one cycle to every hit; it has not been taken yet. ``top-place-15``
is the figure in ``signoff/pending``.

``top-place-16`` (commit c1e2ad7) takes that pair's return half: a repeater
register in each lane ahead of the return FIFO, so that a hit takes 13
cycles. It also gives each slice its own copy of the table write registers.
Lane 3's paths left the list, and a new one led it::

    slow   setup WNS  -0.158 ns  TNS    -0.478 ns
    -158.2 g_row[2].u_repeater.fill_data[131] u_slice5
    -108.7 g_row[2].u_repeater.fill_data[215] u_slice5

The fill register of row 2 drives slice 5's pin, which is next to it, through
an ``INVx1`` that carries 46 fF of wire with a 578 ps slew. No RTL change can
mend a cell that placement left undersized: the flow repairs setup only from
the clock tree on, so placed timing showed whatever the resizer's design
rules let through. ``top-place-17`` adds setup repair after detailed
placement at the top, with the same netlist::

    slow   setup WNS   0.021 ns  TNS     0.000 ns  hold WNS   0.002 ns
    fast   setup WNS   0.129 ns  TNS     0.000 ns
    21.0 trk_rsp_ready[3] u_lane3.body_count[2]

The top now meets the placed target with 21 ps to spare, and the entry in
``signoff/pending`` is gone.

The placed top passes its floorplan check (aspect ratio 1.071, channels of
9.72 um and 8.10 um, every pin on its interface's edge, 14,805 scan flops).
