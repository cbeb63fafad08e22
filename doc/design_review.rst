Design review
=============

The plan was reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it; only faults shown by a failing
case were kept. A second review of the plan added cases 11 to 13, and a
review of the revision at closure added cases C1 to C5, and the review of
the plan for revision B by metal alone added M1 to M4, and the review of the
change to stage D's allocation added D1 to D8. The fixes
are in the specification. Each row gives the failing case, its
severity, the fix and the test or run that covers it. Bench runs are named by
their plusargs and cases by the name that the bench prints for them.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A lookup held in stage T misses a fill that completes while it waits,
       allocates a second MSHR for the same line and leaves two valid ways
       with one tag.
     - high
     - The tag is written in the fill's first stage A cycle, the MSHR is
       freed and its waiters woken one cycle later, a merge in that cycle
       joins the wake-up, a held lookup is repeated every cycle, and tag
       updates forward into T and D.
     - Pipeline model (one valid way per tag, no fetch of a valid line);
       bench cases ``held_fill`` and ``held_fill_corner_0`` to ``_3``
       (``+test=directed``, ``+test=lanes``).
   * - 2
     - A registered ready cannot stop a request already on the wire, so a
       stalled slice overwrites a held request. The return path has the same
       loop.
     - medium
     - Credits both ways: a 4-entry slice input FIFO with ``req_credit`` and
       a 12-entry return FIFO per lane whose credits stage A takes.
     - Bench runs ``+test=random`` (three seeds) and the case
       ``full_rate``; the lane and slice FIFO assertions; the workload's
       figures.
   * - 3
     - The hit latency missed the lane interface's registers and a register
       in front of the SRAM latch, giving 14 to 16 cycles.
     - medium
     - No register between the pin register and the slice; the SRAM latch
       is stage A; every edge is listed in the specification.
     - ``FIGURE hit_latency_cycles`` of ``+test=workload`` and the case
       ``hit_latency``.
   * - 4
     - A width of 4096 lets the right column of a quad at x = 4095 fall in
       tile 256, which wraps to tile 0.
     - high
     - Widths 1 to 4080 and heights 1 to 4092; other writes are refused and
       set ``RANGE_ERR``.
     - Bench cases ``largest_level`` and ``range_errors``
       (``+test=edges``).
   * - 5
     - A hit held between D and its SRAM read by return backpressure is not
       pinned, so its way can be victimised and overwritten before the read.
     - high
     - Stages A to O never stall, and a line is pinned while a request that
       passed D has not read it.
     - Pipeline model with free return backpressure; bench case
       ``rsp_stall_then_miss``.
   * - 6
     - Revision B's replicate flags would be lost on a replay from the PFB,
       and carrying them would use most of the ECO's cell budget.
     - medium
     - The replicate is encoded as a zero weight in stage C; corners with a
       zero weight are hits, and the texel select takes the in-image pixel.
     - Bench case ``revision_b_waiting`` (``+test=edges``), which needs the
       revision B netlist and has not run on it yet; the ECO's cell count,
       not built yet.
   * - 7
     - The register port could acknowledge a read after ``rst_n`` cleared its
       data.
     - medium
     - The read data hold register has no reset; an access taken before the
       reset completes with its old result; no acknowledge after that until
       the ``clk`` domain leaves reset.
     - Bench cases ``rst_n_sweep_read`` and ``rst_n_sweep_write``
       (``+test=reset_sweep``).
   * - 8
     - Port registers of the two edges were not kept within 30 ps of one
       mean arrival once the strips were balanced to the slice leaves.
     - medium
     - Port registers of both edges form one balanced group; only the
       slice-facing strip registers are balanced to the slice leaves.
     - ``make clock_targets`` on ``top-route-41``, against the mean of all
       top registers: every tracker and AXI port register lies within
       36.7 ps of it (worst -22.2 ps, lane 0, slow corner), and every
       slice-facing register within 41.7 ps of its slice's leaves (worst
       +38.3 ps, slice 0); the sign-off's port skew is 24.5 ps against
       41.65 ps.
   * - 9
     - The texel channel was sized from one pair's pins; four macros put 552
       pins and 512 fill wires through it.
     - medium
     - Channel of at least 18 um and a 12 to 20 um band north of the macros.
     - The slice floorplan check in CI (channel of 20 um, at least 18), and
       the global route of ``slice-route-5``: no gcell edge short of tracks,
       and no router violation.
   * - 10
     - Drop along the slice's M5 straps between sparse M6 taps exceeds the
       slice's share.
     - medium
     - M6 strap pairs every 4.32 um over the slices (10 um or less was the
       first plan, which left the slice at 1.4%); the slice's own analysis
       is fed only at the M6 crossings.
     - ``make flat_ir``, which feeds each slice only at the top's M6
       crossings and sums both levels at every SRAM, and the sign-off's
       drop check: 1.18% (VDD) and 1.34% (VSS) for the top on
       ``top-route-41`` against its 2.0% share.
   * - 11
     - A request held in stage D acts on its old lookup: a fill of its line
       lands while it is held, and it allocates the line a second time; or a
       victim taken by the request ahead counts as a hit again after two
       cycles, and returns another line's pixels.
     - high
     - Stage D corrects every corner each cycle from the same cycle's tag
       write and victim invalidation, which replaces the two-cycle victim
       rule.
     - Pipeline model; bench cases ``pfb_full_fill``,
       ``credits_out_same_set`` and ``held_fill_corner_0`` to ``_3``.
   * - 12
     - With a registered ready at both ends of the miss port, one miss can
       be taken twice while the next is lost, and its tracks wait forever.
     - high
     - Credits on the miss port: a 4-entry miss FIFO for each slice in the
       east strip and ``miss_credit`` in place of ``miss_ready``.
     - Message model; bench runs ``+test=random`` and the cases
       ``many_outstanding_0`` to ``_4`` (every request returns once).
   * - 13
     - Replays enter stage A without a return credit and can overflow the
       return FIFO while the tracker holds ``trk_rsp_ready`` low.
     - high
     - Every read that enters stage A, replay or new, takes a return credit
       at the stage A arbitration.
     - Pipeline model (no read without a credit); bench cases
       ``rsp_stall_wakeups``, ``credit_stalls_lockstep`` and
       ``credit_stalls_misses``.
   * - C1
     - ``trk_rsp_ready`` reached the return FIFO's count through five gates
       (51 ps short in the sign-off of ``top-route-10``), and a registered
       ready would halve the lanes' throughput.
     - high
     - Every register that ``trk_rsp_ready`` or ``trk_req_valid`` reaches
       takes its next state from one select (``ppc_select``, kept whole by
       synthesis) between two values formed ahead; no register was added to
       the return credit loop.
     - ``top-route-23``, where the ready paths left the worst list; the
       top's sign-offs on ``top-route-28`` and ``top-route-41``, where
       setup passes (+0.0078 ns and +0.0064 ns) once the routed repair reads
       its port reference after extraction and the surplus hold buffers come
       off the tracker pins; bench
       ``+test=workload`` (6.000 samples a cycle and hit latency 13 with
       ready held high; with ready toggling every cycle and random at 30 to
       90% a lane, hit latency 13 to the offered return and 6.000 returns a
       ready-high cycle) and the random runs with random ready.
   * - C2
     - The port registers were balanced about their own mean, while the
       budgets count from the mean of all top registers.
     - medium
     - The trunk by script, every slice tap brought to the latest row's,
       every group padded to its row's slice leaves, and ``make
       clock_targets`` against the mean of all top registers.
     - ``make clock_targets`` on ``top-route-41``: the port registers lie
       within 22.2 ps of the mean at the slow corner against 36.7 ps; the
       sign-off's port skew passes (24.5 ps against 41.65 ps).
   * - C3
     - The own drop check read half the sign-off's figure, and the grid had
       been sized from it.
     - medium
     - The own check draws each slice's current at the middle of its pins,
       as the sign-off does; the grid ``top-grid-2`` was sized from it (M8 at
       2.0 um, M9 at 3.0 um, an M6 pair at each slice's middle row, M7 over
       the west halves).
     - ``make flat_ir`` against the sign-off on ``top-route-10`` (3.08% and
       3.18% against 3.06% and 3.17%); the sign-off's drop on
       ``top-route-41``: 1.18% and 1.34% against 2.0%.
   * - C4
     - Revision B built from whole fan-in cones would take 400 to 500 cells.
     - high
     - The ECO states the change at existing nets, maps it onto spare cells
       first and routes only the changed nets.
     - The revision B sign-off's ``frozen`` and ``goals`` groups (185 cells
       added and moved against 300), ``equiv`` against the patched RTL and
       the revision B bench cases; ``runs/slice_revb_eco.rst``.
   * - C5
     - Cell rows in the channels, and weak drivers on nets that cross a
       slice (an INVx1 at 46 fF gave 578 ps).
     - medium
     - Channels stay plain; every strip net that reaches the far half gets a
       buffer at its own strip's edge, kept from repair, one for both slices
       of a row where they share the bus, spread over a band of the strip;
       nets between the strips keep to M6 and M7 with the next track free
       on each side; after routing, the nets near the limit, read in the
       sign-off's extraction, take the strongest buffer as driver and are
       routed again in rounds; the slice's outputs are sized for 60 fF.
     - The top floorplan check (channels of 9.72 and 8.10 um, no rows);
       the sign-off's ``electrical`` on ``top-route-58`` passes: no pin
       over 0.32 ns, worst 0.3185 ns (4 pins on ``top-route-52``, 65 on
       ``top-route-41``, 411 on ``top-route-28``, 1,081 on
       ``top-route-26``), once the repair judged slew on the sign-off's
       own extraction and gave the far slice pin of the nets still near
       the limit a driver of its own.
   * - M1
     - The step masks cannot meet setup by metal alone. The cross step had
       23 ps in revision A and a fast AND2 mask beside its register costs 18
       to 21 ps; ``slice-revb-eco-8`` met setup only by giving two FAx1 of
       the subtractor the fast flavour, which a metal-only change forbids.
     - high
     - Revision A's spare stage gives those two FAx1 the fast flavour in
       place (cross step 38.3 ps in ``slice-pool-2``), and the 19 step mask
       spares are fast AND2 cells in the fill beside their registers.
     - The metal-only sign-off (``signoff/ppc_slice_revb.toml``) on
       ``slice-revb-metal-2``: ``slack`` at SS passes (setup +0.0231 ns,
       worst step register +17.4 ps on the router's extraction) and
       ``frozen`` passes with base layers kept and no flavour change.
   * - M2
     - Placing a gate at the middle of its register and input nets puts the
       16 stage R AO22 gates into the south-west SRAM, where routing never
       opened the knots, and revision B can move no cell to escape.
     - high
     - A gate that drives a register input sits in the fill beside that
       register, others at the middle of their inputs with the crowding
       cost of ``slice-revb-eco-8``, never outside the fill or in a place
       more crowded than 99 in 100 cells. The whole metal-only revision B
       ran on revision A with its pool before revision A was signed off
       again, and its three violations (``slice-revb-metal-1``) moved the
       two stage R enables in revision A's stage.
     - Router violations 0 in ``slice-revb-metal-2`` and its whole
       sign-off, run before revision A's (``runs/slice_revb_metal.rst``).
   * - M3
     - The pool counts were wrong, and the reserve was not stated per kind.
     - low
     - The specification's section Revision B gives the pool by kind, group,
       count and region, the tie cells and a reserve of half again of each
       kind, most of it in the two clumps of 114 gates, 5 scan flops and a
       tie cell each.
     - ``make spare_pool_check`` (the stage's report against the table),
       seen to fail on a report with one count changed.
   * - M4
     - With the pool in revision A, the all-layer ECO would build a layout
       other than release 1.4's ``slice-revb-eco-8``.
     - low
     - The spare stage and the metal-only ECO had targets of their own
       until the metal-only form signed off. ``make signoff`` now builds
       the metal-only form, and the all-layer ECO stays buildable by
       ``make revb_eco REVB_FORM=all_layer`` on the slice without its pool,
       with its record kept.
     - ``make revb_eco REVB_FORM=all_layer`` rebuilt ``slice-revb-eco-8``
       byte for byte (DEF 4ea928c8...) after the change to the ECO's cell
       placement; the release run's DEF checksums against the run records
       (``runs/release.rst``).
   * - D1
     - The specification's list of the corrections that D makes to T's
       results left out the PFB entry that moves to replay staging. A
       same-track hit in T that found that entry as its track's tail would
       then link to a freed entry and never replay.
     - high
     - The specification now lists it. The RTL already cleared a tail that
       moves to staging, in T and in D.
     - Not covered by a dedicated bench case.
   * - D2
     - The hit latency section says the three spare cycles allow one more
       repeater register in each direction, but the return credit loop is
       12 cycles for 12 credits, so a register there costs a lane one quad
       in 13.
     - medium
     - None in this change, which adds no register. Left as written.
     - Not covered.
   * - D3
     - A hit was said to keep 13 cycles behind any miss of another track
       that finds its MSHRs, ways and PFB entry. Ten requests woken by one
       fill replay through staging and stage A for ten cycles, and a hit in
       D waits for them.
     - medium
     - The hit latency section adds that no fill or replay takes stage A or
       staging while the hit is in D, as the interface's Latency section
       states.
     - ``directed`` (``hit_behind_misses``) for the 13 cycles with fills
       held back. The wait behind replays is not measured.
   * - D4
     - An ``INVALIDATE`` performed within the 5 cycles by which ``IDLE``
       lags leaves a miss in flight, whose fill makes its line valid again,
       so a request after the command can hit on it.
     - medium
     - The interface's Registers section states it: a request taken in
       that window may hit on a line that the command clears, and a line
       that it fetches stays valid.
     - ``registers`` (``invalidate_race``) for the hit in the window.
   * - D5
     - The AXI reads of one lane running alone depend on when fills land,
       because a way is protected only while a PFB entry, staging or an MSHR
       pins it.
     - medium
     - The interface's Caching section says the reads follow from the
       requests and the times of their fills, and that only older waiting
       requests protect their lines.
     - Documents only.
   * - D6
     - The Caching section said lines outstanding for several slices are
       read once, and the same-resource table allows a second read after the
       data has begun to arrive.
     - low
     - The Caching section gives the exception.
     - Documents only.
   * - D7
     - The PFB entry is said to keep a line index for each corner, and later
       to keep none beside its bank addresses.
     - low
     - None. The bank addresses are the line indices. Left as written.
     - Not covered.
   * - D8
     - The deadlock argument had ways freed by fills only and left out the
       replay staging register.
     - low
     - The Deadlock paragraph names staging and the replays that free PFB
       entries and their ways.
     - Documents only.
