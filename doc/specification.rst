Specification of the pyramid patch cache
========================================

The pyramid patch cache feeds the six tracker lanes of the optical-flow
accelerator with bilinear samples from image pyramids in LPDDR5X. It is built
in ASAP7 at 1.2 GHz as six identical hardened slices (``ppc_slice``,
instances ``u_slice0`` to ``u_slice5``), one per lane, and a top level
(``ppc_top``). Each slice caches 64 lines of 16 x 4 pixels in four SRAMs and
returns one sample a cycle while its requests hit. The top holds the tracker
interface, the miss coalescer, the AXI4 read port, the fill broadcast and the
register port.

What is seen at the ports and registers is given in the interface document
(*Interface of the pyramid patch cache*). This document describes how the
block is built, and derives its sizes and margins.

Terms
-----

.. list-table::
   :header-rows: 1

   * - Term
     - Meaning
   * - quad
     - The 2 x 2 pixels at (``x0``, ``y0``), (``x1``, ``y0``), (``x0``,
       ``y1``), (``x1``, ``y1``) with ``x1 = x0+1`` and ``y1 = y0+1``.
   * - line
     - One tile of 16 x 4 pixels, 64 bytes. A line is named by its line ID
       ``{image[1:0], level[2:0], tile_x[7:0], tile_y[9:0]}`` (23 bits),
       where ``tile_x = x[11:4]`` and ``tile_y = y[11:2]``.
   * - corner
     - One of the four corner tiles of a quad, numbered ``c = {rsel, csel}``.
       Corner ``c`` holds pixel column ``csel ? x1 : x0`` and row ``rsel ? y1
       : y0``.
   * - set, way
     - Set ``{tile_y[1:0], tile_x[1:0]}`` (16 sets) and way 0 to 3 of the
       tag array. The line index ``{set, way}`` (6 bits) names a line's place
       in the SRAMs.
   * - bank
     - SRAM ``b = {r, w}`` holds the pixel rows with ``y[0] = r`` and the
       8-pixel words with ``x[3] = w``.
   * - MSHR
     - Miss status holding register. A slice has eight.
   * - PFB
     - Pending-fetch buffer: requests that wait for a line or for an older
       request of their track. A slice has ``PFB_DEPTH`` entries.

Line layout in the SRAMs
------------------------

Bank ``{r, w}`` holds, at address ``{line index[5:0], y[1]}``, the 8 pixels
of row ``y`` (with ``y[0] = r``) and word ``w`` of the line. Pixel ``x[2:0]``
of the word sits in bits ``[8*x[2:0] +: 8]``. A line fills eight words, two
in each bank.

The two rows of a quad have different ``y[0]``, and its two columns lie
either in one word or in the two words ``w = 0`` and ``w = 1``. A quad
therefore reads each bank at most once. For the row of parity ``r`` and the
word parity ``w``, bank ``{r, w}`` reads corner ``{rsel, csel}`` with
``rsel = (r != y0[0])`` and ``csel = (x0[3] != w)``. The bank is not needed
when ``csel = 1`` and ``x0[2:0] != 7``, because both columns then lie in word
``x0[3]``.

The fill data bus carries byte ``k`` of the line, ``k = 16*row + column``, in
bits ``[8k+7:8k]``. Fill cycle ``h`` (0 or 1) writes rows ``2h`` and
``2h+1``: bank ``{r, w}`` takes bits ``[8*(16*(2h+r) + 8w) +: 64]`` at
address ``{line index, h}``.

Slice
-----

Each slice serves one lane. Its inputs and outputs are registered at its
boundary. A request goes through the input FIFO and then through one stage a
cycle:

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - I
     - input register and FIFO
     - Boundary register; 4-entry FIFO that passes a request straight to C
       when empty; one ``req_credit`` pulse for each request that leaves for C.
   * - C
     - coordinate unit
     - Looks up width and height by ``{image, level}``, splits x and y, forms
       the four corner lines, sets and bank selects, checks the outside rule.
   * - T
     - tag lookup
     - Reads the four sets from the tag flops and compares the four corner
       tags.
   * - D
     - miss unit
     - Hit or miss per corner, MSHR merge or allocate, same-track check
       against the PFB, victim choice, bank addresses.
   * - A
     - bank address
     - Arbitration of fill, replay and new request into the SRAM pins. The
       SRAM's input latch is this stage's register.
   * - R
     - bank output
     - SRAM read data into the bank output registers beside the macros.
   * - X
     - texel select
     - Four pixels out of the four bank words.
   * - F1
     - filter
     - Horizontal multiply-add: ``h0`` and ``h1``.
   * - F2
     - filter
     - Vertical multiply-add and rounding.
   * - O
     - output
     - Slice return register.

Stages C, T and D can hold. Stages A to O never stall.

Coordinate unit
~~~~~~~~~~~~~~~

The width and height table has 32 entries of 13 bits each, written through
``ctl_wr_*`` from the register bridge. Stage C computes:

* ``outside = (x0 >= width) | (y0 >= height)``.
* The corner lines. ``tile_x`` of ``x0`` and of ``x1`` differ only when
  ``x0[3:0] = 15``, and ``tile_y`` of ``y0`` and ``y1`` only when ``y0[1:0] =
  3``. Corners that name the same line are one lookup.
* The corners needed. In revision A, corner ``{rsel, csel}`` is needed
  unless its line equals that of a corner with a lower number. An outside
  quad needs no corner.
* The bank selects and the row bit ``y[1]`` of each bank, as in the line
  layout above, and the sideband for stage X (``x0[3:0]``, ``y0[0]``,
  ``fx``, ``fy``).

Tag array
~~~~~~~~~

Sixteen sets of four ways, each with a valid bit and a 19-bit tag
``{image, level, tile_x[7:2], tile_y[9:2]}``, all in flip-flops. Stage T
reads the four sets of its request's corners and compares their tags, which
gives for each corner a hit and a way. Because corners with different lines
differ in ``tile_x[1:0]`` or ``tile_y[1:0]``, their sets differ.

The tags change in three ways:

* A fill writes its line's tag and sets valid in its first stage A cycle.
* MSHR allocation in stage D clears the valid bit of each victim way.
* ``ctl_invalidate`` clears every valid bit.

Tag updates forward. A lookup in T sees the tag array at the start of its
cycle. At the edge that moves it into D, the result is corrected for the tag
write and the victims cleared in that same cycle: a corner on the filled
line hits, and a corner that hit on a victim way misses. A request held in T
repeats its lookup every cycle, and the corner state of a request held in D
is corrected for the tag write every cycle. D's own victims never touch its
hits, because its corners lie in different sets. So a request never acts on a
tag that a fill or a victim has changed since its lookup.

``IDLE`` follows the block up to 5 cycles late, so ``ctl_invalidate`` can
arrive while a request is in T or D. That request keeps the hits of its
lookup. Its ways cannot be written before it reads them: it issues from D
straight into stage A, or its PFB entry pins them, and no other request
allocates while it holds D. Its sample is therefore right, and the
assertion that a hit in D names a valid way applies only to a lookup made
after the last invalidation.

Miss unit
~~~~~~~~~

Stage D holds one request and, for each needed corner, knows whether it hits
(with its way) or misses. It takes one of three actions each cycle:

.. list-table::
   :header-rows: 1

   * - Action
     - Condition
   * - issue
     - Every needed corner hits, the PFB holds no entry of the request's
       track, stage A is free this cycle, and a return credit is held.
   * - enqueue
     - Some needed corner misses, or the PFB holds an older entry of the
       track. The request enters the PFB, if an entry is free and each
       missing line that no MSHR holds gets one in the same cycle, which
       needs a free MSHR for every such line and a way that is not pinned in
       each of their sets.
   * - hold
     - None of the above can be done this cycle.

An outside quad has no needed corner. It issues, or enqueues behind an older
entry of its track, like a hit.

MSHRs. Each of the eight MSHRs holds its line ID and its target line index
``{set, way}``. A missing corner merges into an MSHR whose line ID equals its
own. The comparison is made every cycle against every valid MSHR, so an MSHR
allocated in the previous cycle is seen. A request allocates the MSHRs of
all its new lines in the cycle in which it enters the PFB, the lowest free
MSHRs in corner order, or none while any of them lacks an MSHR or a way. The
request that moves from T into D in that cycle merges a corner on one of
those lines into its new MSHR, so back-to-back misses to one line make one
fetch. A miss whose MSHRs, ways and PFB entry are free therefore leaves D in
one cycle, and the request behind it is not delayed.

Victim choice. In the set of each new line, D takes the lowest invalid way
that is not pinned, else the lowest valid way that is not pinned. A way is
pinned while any PFB entry or MSHR refers to it. Allocation clears the
victims' valid bits at the same edge at which the MSHRs become valid, and the
misses are queued for the miss port in corner order.

Pending-fetch buffer. A PFB entry keeps the request's sideband, its bank
addresses, the line index of each needed corner, a wait mask of MSHRs, a link
to the previous entry of its track and a tail bit. On enqueue:

* The wait mask has a bit for each MSHR that a needed corner merged into or
  allocated, except an MSHR whose waiters are woken in this cycle.
* If an entry of the same track has its tail bit set, the new entry links to
  it, unless that entry replays in this cycle. The new entry becomes the
  track's tail.

An entry is ready when its wait mask is empty and it has no link. The
lowest ready entry replays when stage A is free of fills and a return credit
is held. A replay takes stage A ahead of a new request. When an entry
replays, links to it are cleared.

Fills. The slice registers ``fill_valid``, ``fill_mshr`` and ``fill_data``
at its boundary. A fill takes stage A in the next two cycles, ahead of
everything else. In the first it writes rows 0 and 1 and the tag. In the
second it writes rows 2 and 3, frees its MSHR and clears that MSHR's bit in
every wait mask. A merge into that MSHR in the same cycle joins the wake-up.
So a woken replay reads the line no earlier than the cycle after both halves
are written. A merge in that second cycle cannot in fact happen, because the
tag written in the first cycle is forwarded and every corner on the line then
hits; the rule is kept so that the wait mask stays right if that ever
changes. The top never sends two fills to one slice in consecutive cycles.

Credits. The slice holds ``RSP_CREDITS`` = 12 return credits, one for each
entry of the lane's return FIFO in the west strip. Every read that enters
stage A, replay or new, takes one at the stage A arbitration, and each
``rsp_credit`` pulse returns one. Requests that enter the PFB take none until
they replay. The miss port holds ``MISS_CREDITS`` = 4 credits for the
slice's miss FIFO in the east strip, and sends one queued miss a cycle while
it holds one. Each ``miss_credit`` pulse returns one.

Implementation of the rules. Stage T does the long compares for D: it
matches its four lines against the eight MSHRs and finds the PFB tail of its
track, and D corrects those results every cycle from the same cycle's tag
write, victims, MSHR allocation and release, enqueue, and the entry that
leaves for the replay staging register. This gives the same answer as
comparing in D every cycle, and assertions check it. A PFB entry stores its
bank addresses and enables, which name exactly the lines of its needed
corners, so pinning reads them and no separate line indices are kept. The
lowest ready entry moves into a replay staging register, where it leaves the
PFB and releases the links to it. The staged replay keeps its ways pinned
until it enters stage A, and D issues only while staging is empty, which
keeps the order of the table above. A replay therefore reads one cycle after
its entry becomes ready. A freed MSHR can be allocated again from the next
cycle, and a returned credit can be used from the cycle after its pulse is
registered. A hit whose track's older entry sits in staging holds in D until
that replay has gone.

Model checking. Two Murphi models check these rules (``make model``; what
they hold and leave out is in their own notes beside them). The message model
covers the MSHRs, the coalescer, the in-order AXI return and the fill
broadcast, and the pipeline model stages T to A cycle by cycle with tags,
MSHRs, PFB, pins, fills, replays and return credits. They found that the
enqueue rule, read as first written, let a request of a track with an older
PFB entry enqueue with a missing line that had no MSHR; the rule above is the
corrected one. They also showed that 48 coalescer entries are needed and not
only enough: with one fewer, a miss that allocates beside a closing entry can
find none free.

Deadlock. A request held in D waits only for MSHRs, a way in each set of its
new lines, a PFB entry, an empty staging register, stage A or a return
credit. MSHRs, and the ways that they pin, are freed by fills, which the top
completes whatever the slice does. Nothing else allocates while the request
holds D, so a request that needs four MSHRs gets them once the older
fetches are done. PFB entries, and the ways that they and staging pin, are
freed by replays. An entry becomes ready once its fetches are filled and the
older entry of its track has replayed, and it then needs only stage A free of
fills and a return credit, which the tracker returns. So every hold ends.

Data path
~~~~~~~~~

Four ``fakeram7_128x64`` SRAMs behind the wrapper ``ppc_sram``. Stage A drives
each bank's chip enable, write enable, address and write data. The SRAM read
data (0.218 ns after the clock in its typical view) is registered in stage R.
Stage X picks ``p00`` from bank ``{y0[0], x0[3]}`` byte ``x0[2:0]``, ``p10``
from bank ``{y0[0], x1[3]}`` byte ``x1[2:0]``, and ``p01`` and ``p11`` from
the banks with ``r = ~y0[0]``. The column selects are decoded one stage early,
in R. X registers ``p00`` and the three differences ``p10 - p00``, ``p01 -
p00`` and ``p11 - p10 - p01 + p00``, so that F1 (``h0`` and ``h1 - h0``) and
F2 (the rounded sample) are each one multiply-add with nothing in front of
it. With the four pixels registered instead, F1 and F2 each missed the
period by about 35 ps at the slow corner in synthesis. An outside quad returns
0, forced in stage O.

Slice ports
~~~~~~~~~~~

All ports are on ``clk`` and registered inside the slice.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - 1
     - in
     - Clock and synchronous reset, active low, from a top register.
   * - ``req_valid``, ``req_track``, ``req_image``, ``req_level``, ``req_x``,
       ``req_y``
     - 1, 8, 2, 3, 20, 20
     - in
     - Request.
   * - ``req_credit``
     - 1
     - out
     - One pulse for each request that leaves the input FIFO.
   * - ``rsp_valid``, ``rsp_track``, ``rsp_sample``, ``rsp_outside``
     - 1, 8, 16, 1
     - out
     - Return.
   * - ``rsp_credit``
     - 1
     - in
     - One pulse for each entry that leaves the lane's return FIFO.
   * - ``miss_valid``, ``miss_line``, ``miss_mshr``
     - 1, 23, 3
     - out
     - Miss request: line ID and MSHR number.
   * - ``miss_credit``
     - 1
     - in
     - One pulse for each entry that leaves the slice's miss FIFO.
   * - ``fill_valid``, ``fill_mshr``
     - 1, 3
     - in
     - Fill of the line of that MSHR.
   * - ``fill_data``
     - 512
     - in
     - Line data, shared by the six slices.
   * - ``ctl_wr_valid``, ``ctl_wr_index``, ``ctl_wr_width``,
       ``ctl_wr_height``
     - 1, 5, 13, 13
     - in
     - Write of one width and height table entry.
   * - ``ctl_invalidate``
     - 1
     - in
     - Clears every valid bit of the tags.
   * - ``sts_idle``
     - 1
     - out
     - No request, PFB entry, MSHR or fill in the slice.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 8, 8
     - in, in, out
     - Scan.

The plan's ``miss_ready`` is replaced by ``miss_credit``. With a registered
ready at both ends of the port, a miss that the slice shows for two cycles
can be taken twice while the next one is lost, and its tracks then wait
forever.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Place
     - Work
   * - lane interface
     - west strip
     - For each lane a pin register, a two-entry skid buffer that passes
       straight through when empty, a credit counter for the slice input
       FIFO (4), a return repeater register, and the 12-entry return FIFO
       whose head is the return pin register. The return credit for a
       sample leaves two edges after the tracker takes it, from a register
       of the port group, so that ``trk_rsp_ready`` reaches only port
       registers.
   * - miss arbiter and coalescer
     - east strip
     - A 4-entry miss FIFO for each slice, round-robin over the six, one
       accept a cycle. A 48-entry table of outstanding lines, each with a
       requester mask and each requester's MSHR number. A miss on a line
       already outstanding joins its entry.
   * - line address generator
     - east strip
     - ``base + (tile_y * stride + tile_x) * 64``, pipelined.
   * - AXI read
     - east strip
     - AR issue, R pin registers, 32-entry in-order table of issued lines.
   * - line assembly and fill broadcast
     - east strip
     - Two beats into 512 bits and one broadcast register. Each slice gets
       ``fill_valid`` and its MSHR number on its own wires and the data on
       the shared bus. The entry's requesters are copied into a register
       when the first beat arrives, and the entry is freed when its
       broadcast is registered.
   * - row repeaters
     - east strip, beside each slice row
     - One register stage for the fill bus, the fill valids and MSHR numbers
       and the table writes of the row's two slices, with a copy of the table
       write registers for each slice.
   * - register bridge
     - east strip, south end
     - ``clk_cfg`` side handshake, two-flop synchronizers on request and
       acknowledge, qualified data, register file in the ``clk`` domain.

An entry closes when the first beat of its read arrives. A miss that finds
its line in a closed entry, or in the entry closing in that cycle, allocates a
new entry, because the requesters have already been copied for the broadcast.
Copying them on beat 0 keeps the 48-way lookup out of the cycle that loads the
broadcast register, which placement showed 390 ps too long. Every slice MSHR
refers to at most one entry, so 48 entries never run out.

The fill bus and the table writes reach the slices through a repeater
register for each row of slices. Without it, the placed top missed by 396 ps
on the 512-bit bus from the broadcast register to the far slices, because
the bus spans the die. A fill therefore reaches its slice two edges after its
second beat is registered at the pins, and a table write three edges after the
register file performs it.

The block's idle term is gathered by a register beside the lanes, one beside
each slice row and then one for the slices, one in the east strip, and then by
the block register, so ``IDLE`` follows the block up to five cycles late. A
request on its way from a lane into a slice is counted.

Hit latency
-----------

Counted in ``clk`` edges from the edge that takes the request at the pins:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
   * - 0
     - west strip pin register
   * - 1
     - slice input register
   * - 2
     - C
   * - 3
     - T
   * - 4
     - D
   * - 5
     - SRAM input latch (A)
   * - 6
     - bank output register (R)
   * - 7
     - X
   * - 8
     - F1
   * - 9
     - F2
   * - 10
     - O, the slice return register
   * - 11
     - return repeater in the west strip
   * - 12
     - return FIFO head, which drives the return pins
   * - 13
     - the tracker takes the sample

A hit therefore takes 13 cycles against the limit of 16. A hit or outside
quad keeps this latency behind misses of other tracks in its lane, as long as
each of those misses finds its MSHRs, ways and PFB entry free and no fill or
replay takes stage A or staging while the hit is in D. The return repeater
is the one repeater register of the return direction. Placement showed the
return of an east-column slice, which crosses the west-column slice of its
row, 73 ps too long when it had to reach the return FIFO's count in the same
cycle. The skid buffer, the
input FIFO and the return FIFO pass straight through when empty. The three
spare cycles allow one more repeater register in each direction.

Clocks, resets and test
-----------------------

``clk`` (0.833 ns) clocks everything but the ``clk_cfg`` side of the register
bridge, which ``clk_cfg`` (10 ns) clocks. In scan shift mode both clocks run
at 10 ns with ``scan_en`` high.

Each reset passes a two-flop synchronizer (``ppc_sync``) in its own domain and
is then synchronous. The ``clk`` reset passes one more register at the top and
then the slice's own boundary register, or a register beside the west strip
or the east strip, so that every unit leaves reset at the same edge. A synchronized
reset is active for as many cycles as the pin was low, give or take one.

``rst_n`` must be low for at least 8 ``clk`` cycles. Two cycles let the
synchronizer see it even when the first sample is lost, and the synchronized
reset is then active for at least one cycle at every register, whatever the
delay of the distribution registers in front of it. The other cycles are
margin for a slow reset edge. The register bridge holds a pending access for
31 ``clk`` cycles after the ``clk`` domain leaves reset, so that an access
whose old acknowledge the ``clk_cfg`` side may still be taking is not
performed a second time. Since the
``clk_cfg`` side of the register port does not depend on the length of
``rst_n``, nothing longer is needed.

``rst_cfg_n`` must be low for at least 3 ``clk_cfg`` cycles: two to be
sampled by the synchronizer and one for its registers to clear. While the
``clk_cfg`` side is in reset its request is low, and the ``clk`` side drops
its acknowledge within four ``clk`` cycles, well before the ``clk_cfg`` side
leaves reset.

Every flip-flop is a scan flip-flop. Clock gates (``ppc_clock_gate``, an ICG
cell with ``scan_en`` on its test enable) sit on the PFB entries, tag sets,
MSHRs, tables, the fill register and the pipeline stages. The chains are per
clock domain: 8 in each slice, 16 ``clk`` chains at the top (chain ``j``
passes chain ``j mod 8`` of slices 0 to 2 for ``j < 8`` or 3 to 5 for ``j >=
8`` and then its top segment), and one ``clk_cfg`` chain. The top segment
comes last, so that the slices' scan inputs stay wired as in the RTL and the
equivalence check compares them unchanged; stitched in front of the slices,
it changed 16 slice inputs, which the sign-off's check of inserted scan
cannot take.

Revision B
----------

Revision B applies the edge-replicate rule of the interface document as an
ECO on the routed slice. In stage C, ``x1 = width`` forces ``fx`` to 0 and
``y1 = height`` forces ``fy`` to 0. A corner with ``csel = 1`` is not needed
when ``fx = 0``, nor one with ``rsel = 1`` when ``fy = 0``. Stage X takes
``p10 = p00`` and ``p11 = p01`` when ``fx = 0``, then ``p01 = p00`` and ``p11
= p10`` when ``fy = 0``. The forced weights travel with the request through
the PFB. In revision A the same select changes no sample, because a zero
weight already removes those pixels.

Revision B may be approved after revision A's base masks are made, so it
goes in by metal alone: the same cells in the same places, fill and decaps
included, with no change of flavour or size. Its change is 196 gates at 58
register inputs and no flop (NAND2 64, AND2 50, XOR2 48, AO22 16, NOR2 16 and
OR2 2). Revision A therefore holds a spare of the right kind for each gate
where that gate should sit. A gate that drives a register input sits in the
fill beside that register, any other at the middle of its input nets. The
two stage R enables of the right column selects are the exception. They sit
at the middle of the select registers, because their sixteen-load wires ran
along an SRAM's pin edge otherwise. No spare stands in a macro, a halo or a
place with more signal pins round it than 99 in 100 of the placed cells. The
19 step masks of stage X are AND2 spares of the fast flavour beside the step
registers. Such a mask costs about 25 ps, and the cross step has 51 ps of
setup slack in revision A, so no other cell needs the fast flavour. Each spare's inputs are tied low through
a tie cell within 8 um that ties at most six spares.

.. list-table:: Spare pool of revision A
   :header-rows: 1

   * - Spare
     - Serves
     - Count
     - Region (um)
   * - AND2x2, LVT
     - stage C
     - 30
     - x 21 to 62, y 31 to 58
   * - AND2x2, LVT
     - stages R and X
     - 1
     - x 96 to 96, y 60 to 60
   * - AND2x2, SLVT
     - stages R and X
     - 19
     - x 107 to 111, y 27 to 33
   * - AO22x1, LVT
     - stages R and X
     - 16
     - x 91 to 99, y 58 to 67
   * - NAND2x1, LVT
     - stage C
     - 54
     - x 15 to 25, y 47 to 71
   * - NAND2x1, LVT
     - stages R and X
     - 10
     - x 51 to 107, y 17 to 60
   * - NOR2x1, LVT
     - stage C
     - 12
     - x 16 to 24, y 47 to 69
   * - NOR2x1, LVT
     - stages R and X
     - 4
     - x 53 to 88, y 17 to 27
   * - OR2x2, LVT
     - stage C
     - 2
     - x 22 to 24, y 54 to 56
   * - XOR2x1, LVT
     - stage C
     - 48
     - x 18 to 26, y 56 to 71
   * - TIELOx1, LVT
     - every spare above
     - 41
     - beside the spares

.. list-table:: Reserve of the spare pool
   :header-rows: 1

   * - Kind
     - Reserve
     - In the clumps
     - Added beside them
   * - XOR2x1
     - 24
     - 16
     - 8
   * - NAND2x1
     - 32
     - 28
     - 4
   * - NOR2x1
     - 8
     - 28
     - 0
   * - AND2x2
     - 25
     - 20
     - 5
   * - OR2x2
     - 1
     - 20
     - 0
   * - AO22x1
     - 8
     - 20
     - 0

The reserve serves one later change of unknown form. It is half again of
each kind's count in revision B, in the slow flavour, rounded up. The two
clumps that revision A places at the texel channel's south mouth and amid the
MSHRs hold most of it, with 114 gates, 5 scan flops and a tie cell each. A
kind that they hold too few of gets spares in the fill beside them. The pool
does not count against revision B's 300 cells added or moved.

Floorplan
---------

The die is a rectangle with its aspect between 0.8 and 1.25. The six slices
stand in two columns and three rows, with plain channels of 10 um or less
between them. Lane ``i``'s slice is in row ``i/2`` (row 0 at the south) and
column ``i mod 2``. A west strip beside the tracker pins holds the lane
interfaces, and an east strip beside the AXI pins holds the miss arbiter,
coalescer, line address generator, AXI read port, fill broadcast and register
bridge. The top routes on M1 to M7; its request, miss and fill buses cross the
slices on M6 and M7. M8 and M9 carry power.

No cell can stand over a slice or in a channel, so a repair buffer on a net
from a strip to the far half of the die lands in the far strip, and the wire
runs there and back. In ``top-route-11`` such a fill data net to a west
slice loaded its driver with 106 fF and reached 899 ps of slew. So every
strip cell whose net reaches pins in the far half gets a buffer of its own
(``BUFx6f``, which repair may size up) at the edge of its strip nearest
those pins, and that buffer's net is kept from repair. A crossing of about
200 um on M6 (2.3 kOhm, 35 fF) then reaches about 0.15 ns of slew. The
drivers are placed after the first global placement, ahead of the design
repair, about 2,200 of them.

In the slice, requests and returns enter on the west edge. Miss and fill pins
are spread along the north edge of the east half, where the fill bus arrives.
The four SRAMs stand in the east half in two pairs, the west pair mirrored so
that both pairs face a central texel channel with their pin edges. The
channel holds the bank output registers, the texel select and the fill write
multiplexers. Tags, MSHRs and the PFB lie in the west half. The slice routes
on M1 to M5 and leaves M6 and above to the top.

Texel channel. Each macro has 138 signal pins on M4 at a pitch of 0.144 um
along its 21.6 um pin edge, so the channel takes 552 pins from its two sides.
The 512 fill wires also run through it on the vertical layers M3 (0.036 um
pitch) and M5 (0.048 um pitch), which give 48 tracks a micrometre together.
With about 60% of those tracks free of rails, straps and cell pins, 512 wires
need 17.6 um, so the channel is at least 18 um wide. The macros block M1 to
M4, so the fill wires turn into the channel in a band of 12 to 20 um between
the north edge and the macro tops.

Utilization. Every slice sits at 60% utilization, counted as standard cells
and macros over the core on the final placement. The outline follows from the
synthesized area, which the first synthesis gives.

Sizes
~~~~~

The slice grows by about 300 cells for each PFB entry. Synthesis at the slow
corner gave 17,068 cells at ``PFB_DEPTH`` 8 and 26,668 at 40, so no accepted
depth reaches the 46,000 cells estimated for a slice; the depth is 40, the
nearest, and nothing was added to make up the difference.

The outline follows from the routed area, because the clock tree and the
hold repair add about a tenth to the placed cells. Each SRAM is 361 um2, and
the routed slice holds about 5,300 um2 of standard cells (fill and decaps
not counted), so 60% utilization needs a core of about 11,200 um2. With a
core margin of 1.08 um that gives a slice of 122.04 x 95.58 um. The texel channel is
20 um wide, 2 um over the minimum for the macros' pin-access halos. The band
north of the macros is 15.66 um, and the two rows of SRAMs stand 2.16 um
apart (one period of the M4 tracks that their pins use), because pins at the
corners of abutted macros left the router no room.

The top synthesizes to 33,588 cells against the 32,000 estimated; the row
repeaters added about 1,650 flops. With channels of 9.72 um between the
columns and 8.10 um between the rows, a west strip of 13.36 um and an east
strip of 42.30 um, the die is 321.62 x 313.20 um, an aspect ratio of 0.974.

The strips share the 55 um beside the slices by their logic. After global
placement the lanes hold about 1,900 um2 and the east strip's units about
7,100 um2 (``top-route-23``), which at the placer's density of 60% need
about 10 um and 39 um of rows over the core's 305 um height. The first
pass's strips of 20.27 um and 35.39 um left the east strip short, so the
placer put 590 um2 of the east units' registers, among them 1,120 of the
row repeaters' 1,767 fill registers, and about 700 um2 of their other
logic in the west strip. Their nets to the east column then crossed a whole
slice and missed the slew limit. With 13.36 um and 42.30 um, 91 um2 of
the east units' registers stayed west (``top-route-26``).

Buffers that the timing-driven placement leaves between a driver in one
strip and slice pins alone are taken out before the edge drivers go in, so
that no net to a slice runs to the far strip and back. A bus that both
slices of a row share (the fill data and the table writes) takes one edge
driver for both: the buffers between its driver and the near slice come out
too (3,354 buffers in all in ``top-route-41``), and its wire runs from the
driver over the near slice's pin to the far one's. With a driver for each
slice, two wires a bit left the east strip, and M6 over the east slices'
east edge ran out of tracks (``top-route-28``). The drivers of pins on one
slice edge (the fill pins on the north edge of each row) are spread over a
band of the strip, 0.1 um a driver in the order of their pins, so that each
wire leaves its driver at its own height; standing at the pins' height, 500
drivers of row 2 crowded the strip's north-east corner. The nets from an
edge driver to cells of the other strip (221 in ``top-route-41``) run 270 um
or more, and keep to M6 and M7. The west slices' fill pins still sit 150 to
210 um from the east strip's edge drivers, and the router lengthens some of
those wires round others at the row's north edge; 69 pins missed the
library's slew limit in the flow's extraction of ``top-route-41``.

Slew on these nets comes from coupling and detours more than from length:
a 265 um strip-to-strip net on M6 beside free tracks carried 25 fF and
0.12 ns of slew, one between full tracks 81 fF and 0.65 ns (sign-off
parasitics of ``top-route-41``). The strip-to-strip nets therefore take a
rule that keeps the next M6 and M7 track free on each side. After detailed
routing, each net over 0.29 ns at the slow corner whose driver is a buffer
takes a BUFx16f_SL, ahead of the hold repair, and up to eight rounds route
the nets still over 0.30 ns again on M4 to M7, away from M2 (46 Ohm/um
against 12 on M6), with the driver swapped and, for a net between the
strips, the strips' rule and layers. A net still over 0.30 ns after the
rounds is split: a net to two slices' pins gives its far pin a driver of its
own, and a net between the strips gives each of its loads one. Nets still
over after that are drawn twice as wide and spaced, and routed again
together, on M5 to M7 where they end at slice pins and on the strips'
layers otherwise. Nets still over after that are routed again one at a
time, worst first, on M6 and M7 (at most eight). A flavour swap on the paths
with less than 5 ps of setup slack ends the repair. Slew is judged in these
steps on the same extraction as the sign-off's (OpenROAD's), which keeps a
straight wire as one resistor with its coupling at the far end and reads a
long run up to 0.1 ns slower than the router's own. On ``top-route-52``,
judged on the router's extraction, 4 pins stayed over the limit in the
sign-off; on ``top-route-65`` none does (worst 0.2999 ns against 0.32 ns).

RTL freeze. The RTL of revision A is frozen at commit 51495fb. From then on,
an RTL change needs a reason from a report, a review or a failing test; the
AXI read data pin registers lost their clock gates after it, because the
routed top missed the gates' enable by 92 ps (``top-route-8``). The lane's
return FIFO and ready registers changed after it as well, because the routed
top missed setup by 83 ps from ``trk_rsp_ready`` into the return FIFO's body
count through five gates (``top-route-21``, and 51 ps in the sign-off of
``top-route-10``). Every register that ``trk_rsp_ready`` or
``trk_req_valid`` reaches now takes its next state from one two-way select
(``ppc_select``, kept whole by synthesis) between two values formed ahead,
with the reset folded into both, and the head register lost its clock gate,
so that ready reaches no gate enable. The behaviour at the pins is
unchanged. The
frozen design measures as follows on its first full layout pass
(``slice-route-6`` and ``top-route-10``):

.. list-table::
   :header-rows: 1

   * - Level
     - Cells after synthesis
     - Standard cells after routing
     - Macros
     - Outline
   * - ``ppc_slice``
     - 26,734
     - 35,036 in 5,417 um2
     - 4 SRAMs, 1,445 um2
     - 122.04 x 95.58 um, 61.4% utilization
   * - ``ppc_top``
     - 33,588
     - 68,550 in 10,948 um2
     - 6 slices, 69,988 um2
     - 321.62 x 313.20 um, aspect ratio 0.974 (height over width)

Stage D's allocation of every new line in one cycle made the slice larger.
It synthesizes to 28,437 cells (5,720 um2), and the routed slice with its
spare pool holds 5,542 um2 of standard cells. That is 62.8% utilization of
the locked outline's core, against the 60% for which the outline was sized
(``slice-route-8`` and ``slice-pool-4``), so the slice misses that target.
The scan flops take 48% of the standard-cell area. Hold cells take 214 um2,
most of them on scan paths between flops of different clock gates, which see
the OCV of both branches of the tree. Chains that take one gate's flops after
another cut them to 67 um2, but start far from their scan inputs, and the
top then missed the slew limit at one slice's scan input (the run record
*Slice utilization*).

Routing adds cells mainly as hold buffers (about 10,000 at the top, most on
scan paths) and clock buffers; fill and decap cells are not counted.

Slice port budgets. Every slice port meets a register just inside the
boundary, and that path (a buffer, up to 30 um of wire and the setup time)
takes about 100 ps at the slow corner. The lane ports and the miss port get
60% of the period outside (500 ps) and keep 333 ps inside. The fill bus and
the table writes come from the row repeaters across the neighbouring slice,
so they get 75% outside (625 ps). ``fill_valid`` enables the fill
register's clock gates, which sit about 110 ps ahead of the registers' mean
arrival in the tree, so it gets 70% (583 ps). Every lane and broadcast input
leaves a register of the top whose clock is balanced to the slice's leaves,
so it changes no earlier than 4% of the period (33 ps, a fast-corner
clock-to-output and a buffer) after the mean arrival. Without that hold
budget, every input took up to four hold buffers inside the slice. The
top's registers and tree are the same in shift mode, so the hold budget
stays 33 ps there, not 4% of the 10 ns shift period. The slice's timing
views hold only what its registers need (about 2 ps before the mean
arrival at the fast corner), so the top's layout reads copies of them whose
input hold checks are raised to the mean arrival plus the budget, less the
top's hold uncertainty of 8 ps, which the top's timing adds again; its hold
repair then delivers the budget. ``scan_en`` changes only between shifts and
its tree reaches every flop, so it gets 25% outside. Every input is driven by
a ``BUFx4``. Every output runs to a strip, and the far column's outputs
cross the neighbouring slice on M6 to reach it. The longest such net of the
routed top (``top-route-10``) loads its slice pin with 55 fF, so every
output is sized for 60 fF. At the first pass's 4 fF, those drivers reached
400 ps of slew against the library's 320 ps.

Power
-----

The slice has M1 and M2 rails, M5 straps that are its power pins and cover the
SRAMs' M4 supply pins, and keep-outs around the macros. The top adds M6 and M7
straps that drop onto the slices' M5 pins, and an M8 and M9 mesh fed from a
bump array on M9.

The top's M6 pairs (0.288 um) run over the whole core at a pitch of 4.32 um
and drop onto the slices' M5 pins at every crossing, and one more pair
straddles each slice's middle row. Its M7 pairs (0.544 um) stand every
8.64 um over the east half of each slice, where the SRAMs are, every 17.28 um
over the west half and every 25.92 um elsewhere, which leaves room for the
buses that cross the slices. M8 (2.0 um, its widest) and M9 (3.0 um) straps
form a mesh in which VDD and VSS alternate every 4.32 um. Above it lie 81
bump pads of 16 um on a 34.56 um pitch (four M9 pair pitches), VDD and VSS in
a checkerboard, so each pad covers two M9 straps of its own net. The sign-off
takes each pad as a source every 2 um along both straps. Over a slice the
straps take 20.0% of the M6 tracks and 12.7% of the M7 tracks (8.1% over the
west half).

The static drop is limited to 3% of the supply on each rail. The slice takes
1.0% and the top 2.0%, because the two drops add. The slice's own analysis is
fed only where the top's M6 straps cross its M5 straps, so its share includes
the drop along M5 between them. Each SRAM counts at least 3 mW, one access a
cycle. Its Liberty model charges every clock edge and so gives that case
(3.37 mW with leakage), and it is counted once. A flat analysis of top and
slice together gives the sum at every macro.

The top's drop is read at the middle of each slice's M5 pins, because the
analysis draws a block's whole current there. Each slice draws 19.9 mW in
its own sign-off run of release 1.5, 28.4 mA on each rail at 0.7 V. The
grid was sized when the sign-off counted each SRAM twice, at 32.9 mW (47 mA)
a slice, and the figures of this section are from then. That current flows
through 22 M5 straps of 0.12 um at 0.46 ohm a square. On the old grid the
nearest M6 crossing lay 2.1 um from the middle, so the M5 between them had 8
ohm and about 2 mA, which made 16 of the 21.4 mV that the sign-off read at
slice 3 on ``top-route-10``. The middle pair shortens that stretch to 0.19
um. M8 and M9 take M7's 0.40 ohm a square, as the platform gives them no
value of their own.

The top's share is budgeted by layer as below, on VSS at slice 3 of
``top-grid-2``, with the slices at 32.9 mW (``make flat_ir`` on
``top-grid-2`` and trials of it). Each row gives the top's drop that the own check read
with those layers made ideal, and the part that they therefore carry. The
parts overlap: an ideal M5 joins all M6 straps over a slice, so it also
removes most of the sideways flow in M6 and M7. The mesh and the
straps over the slices carry about equal parts, and no layer alone
holds more than half of the 14 mV allowed.

.. list-table::
   :header-rows: 1

   * - Layers made ideal
     - Drop (mV)
     - Carried (mV)
   * - none
     - 9.68 (1.38%)
     - 9.68 in all
   * - slices' M5 pins
     - 1.43
     - 8.25
   * - V5 and M6
     - 5.30
     - 4.38
   * - V6 and M7
     - 5.36
     - 4.33
   * - V7 and M8
     - 7.12
     - 2.57
   * - V8 and M9
     - 7.88
     - 1.81

The sign-off's ir check reads the top as follows (run record Top supply grid).

.. list-table::
   :header-rows: 1

   * - Run
     - VDD
     - VSS
   * - ``top-route-10`` grid
     - 3.06%
     - 3.17%
   * - ``top-grid-1`` (middle M6 pair)
     - 1.81%
     - 2.05%
   * - ``top-grid-2`` (and M7 over the west halves, M8 2.0 um, M9 3.0 um)
     - 1.25%
     - 1.39%

Clock plan
----------

``clk`` enters at the middle of the south edge. From there a wire in the
south margin reaches one root buffer at the south end of each strip, and each
root drives three chains of equal depth up its strip, one to a tap at every
slice row. A tap sits at the strip's edge beside the row's channel and drives
that row's slice clock pin over about 66 um of wire alone, kept on M6 and M7
at double width and spacing, and the root of the row's leaf cluster. These
cells are placed by script, so the trunk is the same from one placement to
the next. The tree builder fills in only the leaf clusters.

The tree builder balances neither the trees behind clock gates against each
other nor against the plain registers, and a gate with 518 registers (a row
repeater's fill data) got a tree 250 ps deeper than the rest. So every gate is
copied until each copy drives at most 32 registers of one strip within 24 um,
and the plain registers are grouped likewise behind a buffer. After the tree,
each slice's tap first takes delay buffers at its input, in the strip,
until its slice's leaves are within 9 ps of the latest row's: the chains
have equal depth but not equal wire, and row 0's slices took the clock 27 ps
before row 2's (``top-route-26``). Each group is then padded to the mean
arrival at its row's slice leaves at the slow corner, taken as the slice
pin's arrival plus the insertion delay of the slice's timing view: first by
buffers shared by the whole row, then by buffers ahead of each group's cell.
On ``top-route-41`` the port registers lie within 22.2 ps of the mean of all
top registers at the slow corner, and the slice-facing registers within
38.3 ps of their slice's leaves (``make clock_targets``; on ``top-route-28``
one fill register of row 1 lay +43.4 ps after slice 2's). Read flat, the
west slices' leaves lie 8 to 27 ps ahead of the east ones (451 to 454 ps
against 462 to 478 ps), which the balance, reading each slice by its view on
the placement's wires, does not see; the facing registers' margin rests on
that.

Port budgets count from the mean clock arrival at all the top's registers,
and sign-off holds every port register within 5% of the period (41.7 ps at
833 ps) of that mean. With the whole top balanced to the slices, the tracker
and AXI port registers stay near that mean as well. ``clk_cfg`` drives only
the ``clk_cfg`` side of the register bridge, on a tree of its own.

The groups are measured on the routed layouts read flat, at both corners and
in both modes. The tree is the same in both modes, so the shift mode is held
to the limits of the functional period.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Reference
     - Limit
   * - Top registers
     - Every flip-flop of ``ppc_top`` outside the slices. Clock gates are not
       counted, because they are no leaves of the tree.
     - -
     - -
   * - Port registers
     - Top registers whose D pin or output meets a tracker (``trk_*``), AXI
       (``axi_*``) or register (``cfg_*``) pin through buffers, inverters
       and at most one other gate
     - Mean of the top registers on the same clock
     - 5% of the period, less 5 ps of margin (36.7 ps on ``clk``)
   * - Slice-facing registers
     - Top registers that launch into a slice input or capture from a slice
       output
     - Mean of that slice's registers
     - 41.7 ps

A port register that has to stay apart is listed under ``[[timing.offset]]``
in the top's sign-off configuration with its reason. Each slice's
constraints assume that no input changes sooner than 4% of the period after
the mean arrival at its registers, so the flat timing also reports the
earliest change at every slice input against that budget.
