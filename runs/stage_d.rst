Stage D allocation
==================

Stage D allocated at most one MSHR a cycle and kept its request while it
allocated, so a request with k lines that no MSHR held stayed in D for k + 1
cycles. A hit or outside quad of another track behind it then returned 14 to
21 cycles after it was taken, against the 13 that the interface gives, and
the lane kept the lost cycles until the tracker left a gap. The new rule
allocates the MSHRs of all new lines in the cycle in which the request enters
the PFB, all or none (the specification, section Miss unit). The same change
moved the valid-bit assertion in D to lookups made after the last
invalidation, because ``INVALIDATE`` can reach a slice within the 5 cycles by
which ``IDLE`` lags.

Bench, before and after
-----------------------

The bench's new cases ran on the RTL of release 1.5 and on the new RTL, in
the simulator:

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.5
     - New RTL
   * - ``hit_behind_misses``: hit or outside quad behind misses of 1, 2 and
       4 new lines
     - 14, 15 and 17 cycles
     - 13 cycles
   * - ``hit_behind_misses``: behind 4+4, 1+2+4 and 4+2+1 lines
     - 21, 20 and 20 cycles
     - 13 cycles
   * - ``invalidate_race``, offsets 8 to 26
     - ``a_hit_way_valid`` fails at offset 16
     - passes (``BBBBBBBHHMMMMMMMMMM``)

All 14 runs pass on the new RTL, with and without ``PPC_REVISION_B``. The
pipeline model was changed to the new rule and checks it with no error
(three runs, at most 192 s each); without the victim correction at the edge
into D, or without the merge into a newly allocated MSHR, it fails.

Layout
------

Synthesis gives 28,437 cells (26,731 before) and 5,720 um2 (5,601), with
19.7% SLVT (14.2%). The slice was laid out again from its netlist, then its
spare pool, revision B by metal alone, and the top over the slice's views.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup (ns)
     - Hold (ns)
     - Router violations
     - Result
   * - ``slice-route-8``
     - slice on the new RTL
     - +0.029
     - +0.006
     - 0
     - routed
   * - ``slice-pool-3``
     - pool on ``slice-route-8``
     - +0.029
     - +0.006
     - 0
     - two wrong cells given the fast flavour (below)
   * - ``slice-pool-4``
     - pool with no fast cells
     - +0.029
     - +0.006
     - 0
     - ``SIGNOFF PASS``, 28 passed (setup +0.0289, hold +0.0052)
   * - ``slice-revb-metal-4``
     - metal-only revision B on ``slice-pool-4``
     - +0.027
     - +0.006
     - 0
     - ``SIGNOFF PASS``, 29 passed
   * - ``top-route-61``
     - top over the views of ``slice-route-8``
     - -0.001
     - +0.007
     - 0
     - sign-off: 6 pins over the slew limit (worst 0.3375 ns)
   * - ``top-route-62``
     - wide rule, flavour swap on OpenROAD's extraction
     - -0.001
     - +0.007
     - 0
     - sign-off: 3 pins over the slew limit (worst 0.3377 ns)
   * - ``top-route-63``
     - each load of a strip-to-strip net split, swap on the router's
       extraction (commit b89a57c)
     - not kept
     - not kept
     - 0
     - sign-off: 1 pin over the slew limit (0.3231 ns)
   * - ``top-route-64``
     - nets to slice pins drawn wide on M5 to M7 (commit 07ff745, the
       release run)
     - +0.002
     - +0.007
     - 0
     - sign-off: 1 pin over the slew limit (0.3363 ns)
   * - ``top-route-65``
     - nets still over the threshold after the wide rule routed again one
       at a time on M6 and M7 (commit 99f2cd1)
     - +0.002
     - +0.007
     - 0
     - ``SIGNOFF PASS``, 29 passed, both revisions (release run); worst
       slew 0.2999 ns

Setup and hold are the flow's routed reports, at the slow and fast corner.
The report of ``top-route-63`` was not kept; CI's routed slack check passed
on it.

The pool's fast cells. The spare stage gave the fast flavour to two cells
named by their instance names in the synthesis of ``slice-route-7``
(``_36068_`` and ``_36069_``, the FAx1 of the cross step's subtractor). The
new synthesis gave those names to an OA332x1 and an OAI21x1 elsewhere, and
``slice-pool-3`` swapped them::

    cells swapped to the fast flavour 2: _36068_ OA332x1_ASAP7_75t_L OA332x1_ASAP7_75t_SL; _36069_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL

The cross step has 51.2 ps of setup slack in revision A on the new slice and
26.8 ps with its mask in revision B, so ``slice-pool-4`` gives no cell the
fast flavour. The stage now depends on its make settings, so a change there
builds the pool again.

The top's slew. The sign-off of ``top-route-61`` passed every group but
``electrical``::

    fail slew/func/SS: 6 pins over; worst rebuffer6540/A 0.3375 ns (at most 0.32), rebuffer6543/A 0.3361 ns (at most 0.32)

Three pins lay on ``crossing_1798_net14034``, which runs from a BUFx16f at
the east edge 410 um on M6 and M7 to three cells of the west strip 88 um
apart (5.75 kOhm and 50 fF in the sign-off's extraction). The other three
were fill pins of slice 2 on nets that an earlier split had given their own
drivers, with 90 um of M4. The route repair now draws the nets still over
0.30 ns after its rounds twice as wide and spaced on M4 to M7. In
``top-route-62`` this took the fill nets under the limit, but the crossing
net's wide wires followed the old path and read 0.3377 ns. A strip-to-strip
net still over the threshold after the rounds now gives each of its loads a
driver of its own beside the first, before the wide rule. In
``top-route-63`` that took the crossing net under the limit, and one pin was
left::

    fail slew/func/SS: 1 pins over; worst u_slice2/fill_data[17] 0.3231 ns (at most 0.3199)

Its net, split from an edge driver in the east strip to slice 2's north
edge, had been drawn wide on M4 to M7 and took 117 um of M4. Routed again
alone on M5 to M7, in a trial on that routed database with the sign-off's
extraction, it read 0.2859 ns, so the wide rule now takes nets to slice pins
on M5 to M7. In ``top-route-64`` the six wide nets were routed together and
this one took a longer path::

    fail slew/func/SS: 1 pins over; worst u_slice2/fill_data[17] 0.3363 ns (at most 0.3199)

Routed again alone on M6 and M7 with its wide rule, in a trial on the routed
database of ``top-route-64``, it read 0.2596 ns with no router violation.
That repair was not a stage of the flow in release 1.6, so its top did not
sign off.

The route repair now ends its slew steps with it: after the wide rule, the
net worst over 0.30 ns is routed alone on M6 and M7, the design is
extracted again, and the next worst net not yet taken follows, up to eight
nets. ``top-route-65`` ran that route stage on the global routing of
``top-route-64``. The route log::

    slew after the wide rule: 5 nets over 300 ps
    slew: slew_split_crossing_43512671_net routed alone, now under 300 ps; 6 nets over
    slew: crossing_1274_net13510 routed alone, now under 300 ps; 3 nets over
    ...
    slew: crossing_454_net12690 routed alone, now under 300 ps; 0 nets over
    slew after routing alone: 0 nets over 300 ps, 7 nets routed alone

Routing the first net alone pushed others over the threshold, and each net
taken after it brought the count down again; the step is bounded, not
proven to converge. The sign-off's ``electrical``, ``slack``,
``parasitics`` and ``corners`` groups, run on that top alone (``--only``,
so no sign-off), passed: worst slew ``rebuffer6113/A`` at 0.2999 ns against
0.32 ns at the slow corner, setup +0.0053 ns, hold +0.0072 ns. It reported
that nothing failed under the top's slew row of ``signoff/pending``, which
was then taken out. The release run of release 1.7 built the same top from a
clean clone, byte for byte, and signed off both revisions of it (the run
record *Release run*).

The top's setup. The flow's routed report of ``top-route-61`` read -0.7 ps
from ``trk_rsp_ready[5]`` into ``u_lane5``'s return head, through three hold
buffers, after the slew rounds had routed the path's nets again. The
sign-off read +0.0023 ns. The route repair now ends with a flavour swap: a
cell on a path under 5 ps of slack at the slow corner takes the fast flavour
of its size, which needs no new wire. Judged on OpenROAD's extraction, as in
``top-route-62``, it took one cell and the routed report still read -0.7 ps.
Judged on the router's extraction, on the routed database of
``top-route-61``, it took 13 cells to +2.1 ps with hold unchanged (+7.4 ps),
and the flow now judges it there.

The placed top misses setup by 0.165 ns with ideal clocks (0.064 ns on
release 1.5's slice), on the scan end of slice 5 that ``signoff/pending``
describes. The routed top meets setup.

Mutants
-------

The slice's mutants check on the new RTL left a new survivor, the victim
correction at the edge into D for the moving request's corner 2 stuck at 0,
and the revision B slice's check one more, the fill forwarding into T's
corner 1 applied in a cycle without a fill. The bench gained
``victim_into_lookup`` and ``stale_fill_forward`` (``directed``). The
release run no longer reported the second. It still reported the first:
the mutant that the check draws is the term for D's corner 1 allocating,
and the case allocated on corner 0 only. With the case run over every
allocating corner and every hit corner, ``directed`` fails on the sign-off's
own mutated model of the slice with that mutant (``victim_into_lookup``
v1_c2, wrong samples in all six lanes) and passes with none; that bench
came after the release run, and the slice's mutants check in a CI dry run
of its commit (d940cd3) left only the two equivalent survivors.
