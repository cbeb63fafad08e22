Interface of the pyramid patch cache
====================================

The pyramid patch cache (``ppc_top``) serves six optical-flow tracker lanes.
Each lane sends one bilinear fetch per cycle and receives one 16-bit sample
with the track ID of its request. Image pyramids are held in external memory
and read over one AXI4 read port. Software sets up the level tables over a
request and acknowledge register port on its own clock.

This document gives what is seen at the ports and registers. The internal
units are in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Main clock, 0.833 ns (1.2 GHz). Every port except the register port is
       sampled and driven on its rising edge.
   * - ``clk_cfg``
     - in
     - Register port clock, 10 ns, asynchronous to ``clk``.
   * - ``rst_n``
     - in
     - Reset of the ``clk`` domain, active low, asynchronous to ``clk``.
   * - ``rst_cfg_n``
     - in
     - Reset of the ``clk_cfg`` domain, active low, asynchronous to
       ``clk_cfg``.

``rst_n`` must stay low for at least 8 ``clk`` cycles and ``rst_cfg_n`` for
at least 3 ``clk_cfg`` cycles. The specification derives both figures. The two
resets may be applied alone or together, in any order.

Because the reset is synchronized, the block reacts to ``rst_n`` a few cycles
late. At the sixth and every later rising edge of ``clk`` at which ``rst_n`` is
low, and for up to 5 cycles after it rises, the block accepts no tracker
request and no AXI beat and issues no AXI request (``trk_req_ready``,
``trk_rsp_valid``, ``axi_arvalid`` and ``axi_rready`` are low). Transfers at
the first five edges of the reset may still complete and are then dropped with
the rest. The external memory port must be reset with ``rst_n``, so that no read
beat of an earlier burst arrives after it.

A reset of one domain alone clears that domain only.

* ``rst_n`` clears every tag, MSHR and pending request, the level tables, the
  status bits and the outstanding AXI reads. Requests in flight are lost and
  are never returned. The ``clk_cfg`` side of the register port keeps its
  state.
* ``rst_cfg_n`` clears the ``clk_cfg`` side of the register port. Tracker
  traffic, the tables and the cache contents are not affected.

Tracker request (west edge)
---------------------------

Lane ``i`` uses bit ``i`` of each one-bit port and bits ``[w*i +: w]`` of each
``w``-bit field. A request is taken at a rising edge of ``clk`` where
``trk_req_valid[i]`` and ``trk_req_ready[i]`` are both high. An offered
request may change or be withdrawn while ``trk_req_ready`` is low.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``trk_req_valid``
     - 6
     - in
     - Request valid, one bit a lane.
   * - ``trk_req_ready``
     - 6
     - out
     - Request ready, from a register.
   * - ``trk_req_track``
     - 48
     - in
     - Track ID, 8 bits a lane.
   * - ``trk_req_image``
     - 12
     - in
     - Image, 2 bits a lane.
   * - ``trk_req_level``
     - 18
     - in
     - Pyramid level, 3 bits a lane.
   * - ``trk_req_x``
     - 120
     - in
     - Position x, unsigned 12.8 fixed point, 20 bits a lane.
   * - ``trk_req_y``
     - 120
     - in
     - Position y, unsigned 12.8 fixed point, 20 bits a lane.

The quad of a request is the 2 x 2 pixel block whose top left pixel is
(``x0``, ``y0``) = (``x[19:8]``, ``y[19:8]``). Its weights are ``fx`` =
``x[7:0]`` and ``fy`` = ``y[7:0]``. The level entry used is the one at index
``{image, level}`` of the level table.

A lane takes one request a cycle while its requests hit and its samples are
taken. ``trk_req_ready`` falls when requests back up behind misses, fills or
return backpressure. A request offered while ``trk_req_ready`` is high is
always taken.

Tracker return (west edge)
--------------------------

A sample is taken at a rising edge where ``trk_rsp_valid[i]`` and
``trk_rsp_ready[i]`` are both high. While ``trk_rsp_valid[i]`` is high and
``trk_rsp_ready[i]`` is low, the lane's return fields stay unchanged.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``trk_rsp_valid``
     - 6
     - out
     - Sample valid, one bit a lane.
   * - ``trk_rsp_ready``
     - 6
     - in
     - Sample ready.
   * - ``trk_rsp_track``
     - 48
     - out
     - Track ID of the request, 8 bits a lane.
   * - ``trk_rsp_sample``
     - 96
     - out
     - Sample, unsigned 8.8 fixed point, 16 bits a lane.
   * - ``trk_rsp_outside``
     - 6
     - out
     - The quad lay wholly outside its level; the sample is 0.

Every accepted request returns exactly once, on the lane that took it.

Sample value
~~~~~~~~~~~~

With ``p00`` = pixel(``x0``, ``y0``), ``p10`` = pixel(``x0+1``, ``y0``),
``p01`` = pixel(``x0``, ``y0+1``) and ``p11`` = pixel(``x0+1``, ``y0+1``)::

   h0     = p00 * (256 - fx) + p10 * fx
   h1     = p01 * (256 - fx) + p11 * fx
   sample = (h0 * (256 - fy) + h1 * fy + 128) >> 8

All arithmetic is exact, so the sample is the bilinear value in 8.8 fixed
point, rounded half up. Its largest value is 0xFF00.

Outside quads
~~~~~~~~~~~~~

A quad is outside when ``x0 >= width`` or ``y0 >= height`` of its level entry.
It returns sample 0 with ``trk_rsp_outside`` set. With the reset table
(width and height 0) every quad is outside.

Pixel addressing
~~~~~~~~~~~~~~~~

A level is stored as tiles of 16 x 4 pixels, one 64-byte line each. Pixel
(x, y) of level entry ``e`` lies at byte address::

   base(e) + ((y >> 2) * stride(e) + (x >> 4)) * 64 + (y & 3) * 16 + (x & 15)

taken modulo 2^40. A quad whose top left pixel is inside reads the column
``x0+1`` and the row ``y0+1`` even where they lie at the width or the height,
so the level's padded extent must hold the tile to the right of the last
pixel and the tile below it.

Border rule by revision
~~~~~~~~~~~~~~~~~~~~~~~

* Revision A reads whatever the padded memory holds at ``x0+1 = width`` and
  ``y0+1 = height``.
* Revision B replicates the edge. Where ``x0+1 = width`` the weight ``fx`` is
  taken as 0, and where ``y0+1 = height`` the weight ``fy`` is taken as 0.
  Wherever ``fx`` is 0 the right column's pixels are taken as the left
  column's, and wherever ``fy`` is 0 the bottom row's pixels are taken as the
  top row's. The sample is then the formula above with those weights, and no
  line outside the image is read.

Order of returns
~~~~~~~~~~~~~~~~

* Within one lane, samples of one track ID return in the order of their
  requests, outside quads included.
* Samples of different track IDs in one lane may return in any order. A hit
  or outside quad passes an older miss of another track, unless that miss
  waits in its slice for an MSHR, a way of its set or a PFB entry. Every
  later request of the lane then waits behind it.
* Lanes are independent.

Caching
~~~~~~~

The slice of each lane keeps 64 lines of its own, in 16 sets of 4 ways. A
line's set is ``{tile_y[1:0], tile_x[1:0]}``. A line stays until a miss in
its set replaces it or ``INVALIDATE`` clears it, so the AXI reads of one lane
running alone follow from its requests and the times of their fills:

* A request reads a line over AXI only if the line is neither held by its
  slice nor already being fetched for it. Each slice fetches a line at most
  once while it is outstanding, and lines outstanding for several slices are
  read once, unless a slice misses after the read's data has begun to
  arrive.
* A miss replaces the lowest way of the set that is empty and not waited
  for, else the lowest way that no older waiting request and no outstanding
  fetch needs (a request taken after the miss has not been looked up yet
  and protects nothing). While every way of the set is needed, the request
  waits.
* In revision A a quad needs the lines of all four corners that differ, the
  padded tiles included. In revision B it needs no line of the right column
  when ``fx`` is 0 after the border rule, and none of the bottom row when
  ``fy`` is 0.
* A quad outside its level needs no line.

Latency
~~~~~~~

A request that hits in its slice, with no fill, replay or backpressure in its
way, returns 13 cycles after it is taken: the return handshake can complete at
the thirteenth rising edge after the edge that took the request, when
``trk_rsp_ready`` is high. An outside quad has the same latency.

AXI4 read port (east edge)
--------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``axi_arvalid``
     - 1
     - out
     - Read address valid.
   * - ``axi_arready``
     - 1
     - in
     - Read address ready.
   * - ``axi_araddr``
     - 40
     - out
     - Line address, 64-byte aligned.
   * - ``axi_arlen``
     - 8
     - out
     - Constant 1: two beats.
   * - ``axi_arsize``
     - 3
     - out
     - Constant 5: 32 bytes a beat.
   * - ``axi_arburst``
     - 2
     - out
     - Constant 1: INCR.
   * - ``axi_arcache``
     - 4
     - out
     - Constant 4'b0011: normal, non-cacheable, bufferable.
   * - ``axi_arprot``
     - 3
     - out
     - Constant 3'b000: unprivileged, secure, data.
   * - ``axi_rvalid``
     - 1
     - in
     - Read data valid.
   * - ``axi_rready``
     - 1
     - out
     - Read data ready.
   * - ``axi_rdata``
     - 256
     - in
     - Read data, byte ``k`` of the beat in bits ``[8k+7:8k]``.
   * - ``axi_rresp``
     - 2
     - in
     - Read response.
   * - ``axi_rlast``
     - 1
     - in
     - Last beat of the burst.

The port uses no ID. Read data must return in request order and bursts must
not interleave. Beat 0 of a burst holds bytes 0 to 31 of the line and beat 1
bytes 32 to 63. At most 32 reads are outstanding. ``axi_rready`` is high
whenever the block is out of reset.

A line is read once for all slices that miss on it while it is outstanding.
When ``axi_rresp`` is not OKAY on either beat, the fill completes with the data
returned, ``STATUS.AXI_ERR`` is set, and the line address is kept in
``AXI_ERR_ADDR`` if the bit was clear. Samples that use that line are returned
as computed from the returned data.

Register port (south edge, ``clk_cfg``)
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``cfg_req``
     - 1
     - in
     - Request.
   * - ``cfg_ack``
     - 1
     - out
     - Acknowledge, from a register.
   * - ``cfg_write``
     - 1
     - in
     - 1 for a write, 0 for a read.
   * - ``cfg_addr``
     - 12
     - in
     - Byte address; bits [1:0] are ignored.
   * - ``cfg_wdata``
     - 32
     - in
     - Write data.
   * - ``cfg_rdata``
     - 32
     - out
     - Read data, from a register, valid while ``cfg_ack`` is high after a
       read.

The handshake has four phases, each seen at rising edges of ``clk_cfg``:

1. The host raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and
   ``cfg_wdata`` stable, and holds all four until it sees ``cfg_ack`` high.
2. The block performs the access in the ``clk`` domain and raises ``cfg_ack``.
3. The host lowers ``cfg_req``.
4. The block lowers ``cfg_ack``. The host may start the next access once it
   sees ``cfg_ack`` low.

Away from resets, the host first sees ``cfg_ack`` high at the fifth rising
edge of ``clk_cfg`` after the edge at which it raised ``cfg_req``, at any
phase of the two clocks.
The ``clk_cfg`` side reacts to ``rst_cfg_n`` through its synchronizer, so an
acknowledge may still rise at the first two ``clk_cfg`` edges after
``rst_cfg_n`` falls. From the third edge on, ``cfg_ack`` is low until the
reset has ended. While either reset is active no access is performed, with
one exception: an
access that the ``clk`` side has already performed when ``rst_n`` falls may
still be acknowledged, with its result from before the reset, up to 3
``clk_cfg`` cycles after ``rst_n`` falls. A write acknowledged then may be lost
to the reset. An access that is pending when ``rst_n`` falls and is not
acknowledged in that window is performed after the ``clk`` domain leaves
reset, so a read then returns the value after reset. An access in flight when
``rst_cfg_n`` falls is abandoned on the ``clk_cfg`` side. Its write may or may
not have taken effect. A host that keeps ``cfg_req`` high through
``rst_cfg_n`` has its access performed after the reset, a write perhaps
twice.

Registers
~~~~~~~~~

Addresses not listed read 0 and ignore writes. The level table has 32
entries, indexed by ``e = {image[1:0], level[2:0]}``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x50504331
     - Block identifier.
   * - 0x004
     - ``STATUS``
     - RO, W1C
     - 0x00000001
     - [0] ``IDLE`` (RO); [1] ``RANGE_ERR``; [2] ``BUSY_ERR``; [3]
       ``AXI_ERR``. Writing 1 to bits [3:1] clears them.
   * - 0x008
     - ``COMMAND``
     - WO
     - 0
     - [0] ``INVALIDATE``: writing 1 invalidates every line of every slice.
       Reads 0.
   * - 0x00C
     - ``AXI_ERR_ADDR_LO``
     - RO
     - 0
     - Line address [31:0] of the first AXI error since ``AXI_ERR`` was
       clear.
   * - 0x010
     - ``AXI_ERR_ADDR_HI``
     - RO
     - 0
     - [7:0] line address [39:32].
   * - 0x100 + 16e
     - ``LEVEL_BASE_LO``
     - RW
     - 0
     - [31:6] base address [31:6]; [5:0] read 0.
   * - 0x104 + 16e
     - ``LEVEL_BASE_HI``
     - RW
     - 0
     - [7:0] base address [39:32].
   * - 0x108 + 16e
     - ``LEVEL_SIZE``
     - RW
     - 0
     - [12:0] width in pixels; [28:16] height in pixels.
   * - 0x10C + 16e
     - ``LEVEL_STRIDE``
     - RW
     - 0
     - [8:0] tiles a row, from 1 to 256.

Bits outside the fields are ignored, by the range checks too, and read 0.

``IDLE`` is high when no tracker request is held anywhere between the request
pins and the return pins, no line is outstanding and no fill is pending. A
sample offered on a lane whose ``trk_rsp_ready`` is low is held, so it keeps
``IDLE`` low even when the rest of the block is quiet.

A write to ``LEVEL_*`` or ``COMMAND`` is performed only while ``IDLE`` is high.
Otherwise it is ignored and sets ``BUSY_ERR``. A ``LEVEL_SIZE`` write with a
width outside 1 to 4080 or a height outside 1 to 4092, and a ``LEVEL_STRIDE``
write outside 1 to 256, is ignored and sets ``RANGE_ERR``. These limits keep
the tile to the right of the last pixel and the tile below it inside the 8-bit
tile column and the 10-bit tile row of a line.

Software must keep the tracker lanes quiet while it writes the tables.
``IDLE`` follows the block up to 5 ``clk`` cycles late, so a request taken in
the 5 cycles before a write is performed, or between then and the rise of the
write's ``cfg_ack``, may use the old or the new entry. The same holds for
``INVALIDATE``: such a request may still hit on a line that it clears, and a
line that it fetches stays valid.

Same address and same resource
------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two slices miss on one line while it is outstanding
     - One AXI read. Both slices get the fill.
   * - A slice misses on a line whose read data has begun to arrive
     - The order is free: the miss joins the fill or causes a second read.
       Samples are the same either way.
   * - Back-to-back misses to one line in one slice
     - One MSHR and one AXI read.
   * - A hit and an older miss of one track in one lane
     - The hit waits and returns after the miss.
   * - A hit and an older miss of different tracks in one lane
     - The hit may return first.
   * - A fill and a lookup of its line in one cycle
     - The lookup is repeated until the line is valid, then hits. The line is
       never fetched twice by one slice.
   * - A table write or ``INVALIDATE`` while ``IDLE`` is low
     - Ignored, ``BUSY_ERR`` set.
   * - ``INVALIDATE`` while idle
     - Every later request misses on its first access to each line.
   * - AXI error response
     - Fill completes with the data returned; ``AXI_ERR`` and the address
       recorded.
   * - ``rst_n`` in mid-traffic
     - Requests, fills and AXI reads in flight are dropped and never
       returned. The tables return to reset values.
   * - ``rst_cfg_n`` in mid-traffic
     - Tracker traffic continues unaffected.
   * - ``rst_cfg_n`` or ``rst_n`` during a register access
     - As given under the register port above.

Test ports (south edge)
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``scan_en``
     - 1
     - in
     - Scan shift enable. Also opens every clock gate.
   * - ``scan_in``
     - 16
     - in
     - Scan inputs of the 16 ``clk`` chains.
   * - ``scan_out``
     - 16
     - out
     - Scan outputs of the 16 ``clk`` chains.
   * - ``scan_cfg_in``
     - 1
     - in
     - Scan input of the ``clk_cfg`` chain.
   * - ``scan_cfg_out``
     - 1
     - out
     - Scan output of the ``clk_cfg`` chain.

In functional mode ``scan_en`` is held low. Scan flip-flops in this library
have an inverting output, so each chain may invert the data shifted through
it. The chains are stitched after placement. Before that, the scan outputs
are held low.
