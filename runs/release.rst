Release run
===========

Release 1.9
-----------

Release 1.9 was rebuilt from a clean clone of commit 05e3c66 by ``make
signoff``, run once as one command, in a folder of its own with no
``build/``, an empty ``HOME`` and the locked limits beside it. It took 121.5
minutes on 15 cores, the first 57 of them beside a dry run of CI of the same
commit (``ci: 26 passed, 0 failed``, 56.7 minutes). The commit changes the
bench alone, and the run failed as release 1.8's did, on the slice's
floorplan targets in both revisions (utilization 62.8% of the core, band 55
to 60%).

Every DEF equals release 1.8's (``slice-route-8``, ``slice-pool-4``,
``slice-revb-metal-4``, ``top-route-65``), and the four sign-offs wrote
``runs/signoff.csv`` unchanged. Each gave ``SIGNOFF PASS`` with 28, 29, 29
and 29 passed. The tops' bench, gatesim and mutants groups ran the new case::

    PASS  bench        16 of 16 items passed, 416 s
    PASS  gatesim      24 of 24 items passed, 973 s
    PASS  mutants      2 of 2 items passed, 1731 s
            note: survivor 1 (all): rtl/ppc_miss_unit.sv:365: bit 3 of a constant inverted in 'd_way[2*corner +: 2]', ...
            note: survivor 8 (all): rtl/ppc_coalescer.sv:91: u_coalescer.last_target[4] stuck at 0 in 'index == 6'(k)', ...

The other own checks passed with release 1.8's figures: the spare pool,
scan shift through 8 of 8 slice chains and 17 of 17 top chains, control
outputs known from clock edge 6, the top's floorplan targets, flat timing
(setup +0.002 ns, hold +0.006 ns, earliest slice input +10.9 ps from the
budget), the clock targets, the flat drop (every SRAM within 3.0%), and
revision B's bench (14 of 14 in the simulator), equivalence and grid check.
``make handoff_ports`` and the reset check on revision A's layout netlists
were not run again, since the layouts are unchanged.

Release 1.8
-----------

Release 1.8 was rebuilt from a clean clone of commit 0379c3c by ``make
signoff``, run once as one command, in a folder of its own with no
``build/``, an empty ``HOME`` and the locked limits beside it. The run took
149.2 minutes on 15 cores, the first 66 of them beside a dry run of CI of the
same commit (``ci: 26 passed, 0 failed``, 66.0 minutes). It failed on one own
check, the slice's floorplan targets, in both revisions::

       * - check_floorplan.py
         - utilization 62.8% of a 11199 um2 core (cells and macros 7032 um2), band 55% to 60%
         - FAIL
    FAIL  1 targets missed
    make[1]: *** [Makefile:295: targets] Error 1
    make[1]: *** [eco/eco.mk:197: revb_targets] Error 2
    make: *** [Makefile:316: signoff] Error 1

The check's band was 55 to 65% in release 1.7, and is 55 to 60% now. Every
layout is release 1.7's, byte for byte, and so is the CI dry run's top:

.. list-table::
   :header-rows: 1

   * - Layout
     - Run it repeats
     - DEF, sha256
   * - ``ppc_slice`` before its pool (the top was routed over its views)
     - ``slice-route-8``
     - 7cf69ec57fe3e1d1...
   * - ``ppc_slice``, revision A with its spare pool
     - ``slice-pool-4``
     - 0b783c29e37577a6...
   * - ``ppc_slice_revb``, by metal alone
     - ``slice-revb-metal-4``
     - 7b15269bd8963e11...
   * - ``ppc_top``
     - ``top-route-65``
     - 78559c06403a72ab...

All four sign-offs passed with release 1.7's figures, and their ``record``
wrote ``runs/signoff.csv`` unchanged:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
   * - ``ppc_slice``
     - ``SIGNOFF PASS``, 28 passed
   * - ``ppc_top``
     - ``SIGNOFF PASS``, 29 passed
   * - ``ppc_slice_revb``
     - ``SIGNOFF PASS``, 29 passed
   * - ``ppc_top_revb``
     - ``SIGNOFF PASS``, 29 passed

The other own checks passed in both revisions, with release 1.7's figures:
the spare pool as the specification gives it; scan shift through 8 of 8
slice chains and 17 of 17 top chains; control outputs known from clock edge
6; the top's floorplan targets (SLVT 3.9%, slice 19.7%); flat timing in both
modes (setup +0.002 ns, hold +0.006 ns, earliest slice input +10.9 ps from
the budget); the clock targets (-17.6 ps and +34.1 ps); the flat drop (slice
0.83% and 0.76%, top 1.44% and 1.62%, every SRAM within 3.0%); and revision
B's bench (14 of 14), equivalence and grid check. The hand-off views of both
revisions were written. ``make handoff_ports`` and the reset check on
revision A's layout netlists were not run again, since the layouts are those
on which they ran for release 1.7.

Release 1.7
-----------

Release 1.7 was rebuilt from a clean clone of commit 99f2cd1 by ``make
signoff``, run once as one command, in a folder of its own with no
``build/``, an empty ``HOME`` and the locked limits beside it. The run took
120.8 minutes on 15 cores, the first 54 of them beside a dry run of CI, and
ended with exit status 0. Its top is identical, byte for byte, to that of
the CI dry run of the same commit (``ci: 26 passed, 0 failed``, 54.3
minutes) and to ``top-route-65``, on which the sign-off's ``electrical``,
``slack``, ``parasitics`` and ``corners`` groups were first run; its slice,
pool and revision B are those of release 1.6:

.. list-table::
   :header-rows: 1

   * - Layout
     - Run it repeats
     - DEF, sha256
   * - ``ppc_slice`` before its pool (the top was routed over its views)
     - ``slice-route-8``
     - 7cf69ec57fe3e1d1...
   * - ``ppc_slice``, revision A with its spare pool
     - ``slice-pool-4``
     - 0b783c29e37577a6...
   * - ``ppc_slice_revb``, by metal alone
     - ``slice-revb-metal-4``
     - 7b15269bd8963e11...
   * - ``ppc_top``
     - ``top-route-65``
     - 78559c06403a72ab...

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Figures
   * - ``ppc_slice``
     - ``SIGNOFF PASS``, 28 passed
     - setup +0.028868 ns, hold +0.005226 ns, 20.371 mW, utilization
       62.8%, drop 0.47% (VDD) and 0.49% (VSS)
   * - ``ppc_top``
     - ``SIGNOFF PASS``, 29 passed
     - setup +0.005258 ns, hold +0.007196 ns, worst slew 0.2999 ns
       (``rebuffer6113/A``, limit 0.32 ns), port skew 17.4 ps (limit 41.65
       ps), 136.12 mW, drop 0.73% (VDD) and 0.83% (VSS)
   * - ``ppc_slice_revb``
     - ``SIGNOFF PASS``, 29 passed
     - setup +0.028982 ns, hold +0.005226 ns, 20.406 mW; cells added,
       removed, moved and resized 0, base layers kept
   * - ``ppc_top_revb``
     - ``SIGNOFF PASS``, 29 passed
     - setup +0.005258 ns, hold +0.007196 ns, 136.33 mW, drop 0.73% (VDD)
       and 0.83% (VSS)

Each run's ``record`` wrote its figures to ``runs/signoff.csv``, which is
that file as committed. The mutants checks of all four left only the
survivors that the bench's notes give as equivalent or not visible in
Verilator (13 and 104 at the slice, 1 and 8 at the top); this is the first
release run with the bench of commit d940cd3.

The own checks in the same run all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - ``spare_pool_check``
     - 196 mapped spares in 10 kinds and groups, 41 tie cells and a reserve
       of 6 kinds, as the specification gives them
     - 
   * - ``scan_check``, ``revb_scan_check``
     - slice 8 of 8 chains, top 17 of 17 (59,389 scan flops)
     - slice 8 of 8 chains
   * - ``xcheck``, ``revb_xcheck``
     - control outputs known from clock edge 6, at both levels
     - the same, on the netlists that the layouts hold
   * - ``targets``, ``revb_targets``
     - every target met; SLVT 19.7% (slice) and 3.9% (top)
     - the same
   * - ``flat_timing``, ``revb_flat_timing``
     - both modes: setup +0.002 ns (SS), hold +0.006 ns (FF), hold into the
       slices +0.041 ns, earliest slice input +10.9 ps from the budget
     - the same
   * - ``clock_targets``, ``revb_clock_targets``
     - port registers within -17.6 ps of the mean (limit 36.7 ps),
       slice-facing registers within +34.1 ps of their slice's leaves
       (limit 41.7 ps)
     - -17.6 ps and +34.0 ps
   * - ``flat_ir``, ``revb_flat_ir``
     - at an activity of 0.2 a cycle (a slice at 39.60 mW): slice 0.83%
       and 0.76%, top 1.44% and 1.62%, worst SRAM 1.88%
     - slice at 40.00 mW: 0.83% and 0.82%, top 1.45% and 1.63%, worst SRAM
       1.90%
   * - ``revb_bench``, ``revb_equiv``, ``revb_grid_check``
     - 
     - 14 of 14 bench runs, equivalent, grid unchanged
   * - ``handoff``
     - views of both levels written
     - views of both levels written

The run does not contain the project's own equivalence check of the routed
top (``make equiv LEVEL=ppc_top``), which CI runs and passed in the dry run
above. The targets check holds slice utilization to its band (55 to 65%);
the 60% for which the outline was sized is not met (62.8%).

After the run, ``make xcheck`` was run in the same clone on the netlists
that revision A's layouts hold (``NETLIST_FOR_SIM`` at the pooled slice's
database, and at the routed top's with the pooled slice beside it), as
``revb_xcheck`` runs for revision B. It passed at both levels: control
outputs known from clock edge 6 (through edge 208 at the slice, 237 at the
top). ``make handoff_ports`` ran there as well, for both revisions (the run
record *Hand-off views on the sign-off's parasitics*, ``handoff-views-2``).

Release 1.6
-----------

Release 1.6 was rebuilt from a clean clone of commit 07ff745 by ``make
signoff``, run once as one command, in a folder of its own with no
``build/``, an empty ``HOME`` and the locked limits beside it. The run took 124.5 minutes on 15 cores, the first
48 of them beside a dry run of CI, and ended with exit status 1, because
the two tops' sign-offs failed; every other step passed.
Its top is identical, byte for byte, to that of a CI dry run of the same
commit (``ci: 26 passed, 0 failed``, 48.8 minutes), and its slice, pool and
revision B to those that their sign-offs were first run on in the working
tree:

.. list-table::
   :header-rows: 1

   * - Layout
     - Run it repeats
     - DEF, sha256
   * - ``ppc_slice`` before its pool (the top was routed over its views)
     - ``slice-route-8``
     - 7cf69ec57fe3e1d1...
   * - ``ppc_slice``, revision A with its spare pool
     - ``slice-pool-4``
     - 0b783c29e37577a6...
   * - ``ppc_slice_revb``, by metal alone
     - ``slice-revb-metal-4``
     - 7b15269bd8963e11...
   * - ``ppc_top``
     - ``top-route-64``
     - bb40776f6abbccd2...

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Figures
   * - ``ppc_slice``
     - ``SIGNOFF PASS``, 28 passed
     - setup +0.028868 ns, hold +0.005226 ns, 20.371 mW, utilization
       62.8%, drop 0.47% (VDD) and 0.49% (VSS)
   * - ``ppc_top``
     - ``SIGNOFF FAIL``, 28 passed; failed: ``electrical``
     - one pin over the slew limit (``u_slice2/fill_data[17]``, 0.3363 ns
       against 0.3199 ns); setup +0.004519 ns, hold +0.007196 ns, 136.12
       mW, drop 0.73% (VDD) and 0.83% (VSS)
   * - ``ppc_slice_revb``
     - ``SIGNOFF PASS``, 29 passed
     - setup +0.028982 ns, hold +0.005226 ns, 20.406 mW; cells added,
       removed, moved and resized 0, base layers kept
   * - ``ppc_top_revb``
     - ``SIGNOFF FAIL``, 28 passed; failed: ``electrical``
     - the same pin over the slew limit; setup +0.004519 ns, hold +0.007196
       ns, 136.33 mW, drop 0.73% (VDD) and 0.83% (VSS)

Each run's ``record`` wrote its figures to ``runs/signoff.csv``, which is
that file as committed.

The own checks in the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - ``spare_pool_check``
     - 196 mapped spares in 10 kinds and groups, 41 tie cells and a reserve
       of 6 kinds, as the specification gives them
     - 
   * - ``scan_check``
     - slice 8 of 8 chains, top 17 of 17 (59,389 scan flops)
     - slice 8 of 8 chains
   * - ``xcheck``, ``revb_xcheck``
     - control outputs known from clock edge 6, at both levels
     - the same, on the netlists that the layouts hold
   * - ``targets``, ``revb_targets``
     - every target met; slice utilization 62.8% (band 55 to 65%), SLVT
       19.7% (slice) and 3.9% (top)
     - the same
   * - ``flat_timing``, ``revb_flat_timing``
     - both modes: setup +0.002 ns (SS), hold +0.006 ns (FF), hold into the
       slices +0.041 ns, earliest slice input +10.9 ps from the budget
     - the same
   * - ``clock_targets``, ``revb_clock_targets``
     - port registers within -17.6 ps of the mean (limit 36.7 ps),
       slice-facing registers within +34.0 ps of their slice's leaves
       (limit 41.7 ps)
     - the same
   * - ``flat_ir``, ``revb_flat_ir``
     - at an activity of 0.2 a cycle (a slice at 39.60 mW): slice 0.83%
       and 0.76%, top 1.44% and 1.62%, worst SRAM 1.88%
     - slice at 40.00 mW: 0.83% and 0.82%, top 1.45% and 1.63%, worst SRAM
       1.90%
   * - ``revb_bench``, ``revb_equiv``, ``revb_grid_check``
     - 
     - 14 of 14 bench runs, equivalent, grid unchanged
   * - ``handoff``
     - views of both levels written
     - views of both levels written

The run does not contain the project's own equivalence check of the routed
top (``make equiv LEVEL=ppc_top``), which CI runs and passed in the dry run
above. Its mutants checks reported one survivor that wants a better test
(the run record *Stage D allocation*); the bench of commit d940cd3 kills it,
and a dry run of CI of that commit (``ci: 26 passed, 0 failed``, 49.7 minutes; the slice's mutants check
there reported only the two equivalent survivors) ran the bench, coverage and
mutants of both levels with it.

A first run of the same command, from commit b89a57c, built the same
slice, pool and revision B, and a top (``top-route-63``) whose sign-off
would have failed at one pin over the slew limit (``u_slice2/fill_data[17]``,
0.3231 ns against 0.3199 ns, read on the same DEF from a CI dry run of that
commit). It was stopped during the top's sign-off, and commit 07ff745 mended
the route repair (the run record *Stage D allocation*).

The commits after 07ff745 change documents, run records and pictures only.

Release 1.5
-----------

Release 1.5 was rebuilt from a clean clone of commit 3df5571 by ``make
signoff``, run once as one command, in a folder of its own with no
``build/``, an empty ``HOME`` and the locked limits beside it. The run took 98.9 minutes on 15 cores, the first 37 of them beside a dry
run of CI, and ended with exit status 0.
Its layouts are identical, byte for byte, to those that the sign-offs were
first run on:

.. list-table::
   :header-rows: 1

   * - Layout
     - Run it repeats
     - DEF, sha256
   * - ``ppc_slice`` before its pool (the top was routed over its views)
     - ``slice-route-7``
     - a5a321a4891e785f...
   * - ``ppc_slice``, revision A with its spare pool
     - ``slice-pool-2``
     - 34fb23d0ee9a33fa...
   * - ``ppc_slice_revb``, by metal alone
     - ``slice-revb-metal-2``
     - 6bb609bbe04dff00...
   * - ``ppc_top``
     - ``top-route-58``
     - a86febb6b4d34174...

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Figures
   * - ``ppc_slice``
     - ``SIGNOFF PASS``, 28 passed
     - setup +0.023127 ns, hold +0.004216 ns, 19.873 mW, utilization
       60.64%, drop 0.29% (VDD) and 0.30% (VSS)
   * - ``ppc_top``
     - ``SIGNOFF PASS``, 29 passed
     - setup +0.002872 ns, hold +0.005327 ns, 133.97 mW, drop 0.72% (VDD)
       and 0.81% (VSS)
   * - ``ppc_slice_revb``
     - ``SIGNOFF PASS``, 29 passed
     - setup +0.023109 ns, hold +0.004216 ns, 19.907 mW; cells added,
       removed, moved and resized 0, base layers kept
   * - ``ppc_top_revb``
     - ``SIGNOFF PASS``, 29 passed
     - setup +0.002872 ns, hold +0.005327 ns

Each run's ``record`` wrote its figures to ``runs/signoff.csv``, which is
that file as committed. The own checks in the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``spare_pool_check``
     - 196 mapped spares in 10 kinds and groups, 40 tie cells and a reserve
       of 6 kinds, as the specification gives them
   * - ``routed_report`` and ``check_slack.py``
     - slice, pooled slice and revision B slice: setup +0.017 ns, hold
       +0.005 ns, no router violation, no open net
   * - ``scan_check``
     - slice 8 of 8 chains, top 17 of 17, revision B slice 8 of 8
   * - ``xcheck`` (four-state reset)
     - control outputs known from clock edge 6, at both levels
   * - ``targets``
     - every target met; slice utilization 60.6% of the 11,199 um2 core;
       SLVT share 2.8% (slice) and 4.8% (top)
   * - ``flat_timing``
     - both modes: setup +0.004 ns (SS), hold +0.001 ns (FF), hold into
       the slices +0.040 ns, earliest slice input +8.7 ps from the budget
   * - ``clock_targets``
     - port registers within -17.3 ps of the mean (limit 36.7 ps),
       slice-facing registers within +31.2 ps of their slice's leaves
       (limit 41.7 ps)
   * - ``flat_ir``
     - at an activity of 0.2 a cycle, each SRAM at its Liberty 3.39 mW and
       each slice at 40.90 mW: slice 0.82% and 0.78%, top 1.49% and 1.67%,
       worst SRAM 1.94%, every SRAM within 3.0%
   * - ``revb_bench``, ``revb_equiv``, ``revb_grid_check``,
       ``revb_scan_check``
     - 14 of 14 bench runs, equivalent, grid unchanged, 8 of 8 chains
   * - ``handoff``
     - views of both levels and both revisions written

A first run of the same command, from commit 41b3c9c, built the same
layouts and gave the same verdicts and figures, but stopped in the last
step: the hand-off looked for the slice abstract that the top was routed to
among the pooled slice's files. Commit 3df5571 fixed that, and ``make
handoff`` then passed in that folder before the run above.

The run does not contain the project's own equivalence check of the
routed top (``make equiv LEVEL=ppc_top``), which CI runs. A dry run of CI from a clean clone of
commit 3df5571, with an empty ``HOME``, passed it and the rest (``ci: 26
passed, 0 failed``, 37.1 minutes), the spare pool with its check and the
metal-only revision B with the grid check among its steps. Its routed DEFs
of the slice, the pooled slice, the revision B slice and the top were the
four above, byte for byte.

Release 1.4
-----------

Release 1.4 was rebuilt from a clean clone of commit 7ec7a24 by ``make
signoff``, run once as one command, in a folder of its own with no
``build/`` and an empty ``HOME``. The run took 106.5 minutes on 15 cores
and ended with exit status 0. Its layouts are identical, byte for byte, to
those that the release's sign-offs were first run on:

.. list-table::
   :header-rows: 1

   * - Layout
     - Run it repeats
     - DEF, sha256
   * - ``ppc_slice``
     - ``slice-route-7``
     - a5a321a4891e785f...
   * - ``ppc_slice_revb``
     - ``slice-revb-eco-8``
     - 4ea928c8338b077a...
   * - ``ppc_top``
     - ``top-route-58``
     - a86febb6b4d34174...

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Figures
   * - ``ppc_slice``
     - ``SIGNOFF PASS``, 27 passed
     - setup +0.023141 ns, hold +0.004216 ns, 32.867 mW
   * - ``ppc_top``
     - ``SIGNOFF PASS``, 28 passed
     - setup +0.002872 ns, hold +0.005327 ns, 211.51 mW
   * - ``ppc_slice_revb``
     - ``SIGNOFF PASS``, 28 passed
     - setup +0.023434 ns, hold +0.004207 ns, 185 cells added and moved
   * - ``ppc_top_revb``
     - ``SIGNOFF PASS``, 28 passed
     - as ``ppc_top``

The clean clone has no lock of the limits beside it, so ``lock`` is not
applicable there; in the working checkout it passes, which makes 29. The
figures that the four runs recorded are the same as those in
``runs/signoff.csv``.

The own checks in the same run all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan_check``
     - slice 8 of 8 chains, top 17 of 17 (59,389 scan flops), revision B
       slice 8 of 8
   * - ``xcheck`` (four-state reset)
     - control outputs known from clock edge 6, at both levels
   * - ``targets``
     - every target met; SLVT share 2.8% (slice) and 4.8% (top)
   * - ``flat_timing``
     - both modes: setup +0.004 ns (SS), hold +0.001 ns (FF), hold into the
       slices +0.040 ns, earliest slice input +8.7 ps from the budget
   * - ``clock_targets``
     - port registers within -17.3 ps of the mean (limit 36.7 ps),
       slice-facing registers within +31.2 ps of their slice's leaves
       (limit 41.7 ps)
   * - ``flat_ir``
     - slice 0.82% and 0.78%, top 1.43% and 1.61%, every SRAM within 3.0%
   * - ``revb_bench``, ``revb_equiv``, ``revb_grid_check``,
       ``revb_scan_check``
     - 14 of 14 bench runs, equivalent, grid unchanged, 8 of 8 chains
   * - ``handoff``
     - views of both levels written

The run does not contain the project's own equivalence check of the routed
top (``make equiv LEVEL=ppc_top``), which CI runs. The commits after
7ec7a24 that went into this release change the testbench (the ``workload``
run's ready patterns), the equivalence script, flow options that are off in
the release flow, and documents. A dry run of CI from a clean clone of
commit a386952, with an empty ``HOME``, passed them (``ci: 24 passed, 0
failed``, 33.7 minutes): the bench with its new figures, mutants, both
equivalence checks, and routed DEFs of the slice and the top byte-identical
to those above. The commits after a386952 change documents only.

Release 1.0
-----------

Release 1.0 rests on one rebuild of everything from a clean clone of commit
69f2399, in a folder of its own with an empty ``build/``, by ``make
signoff``. It rebuilt the slice, the revision B ECO and the top, and they came
out as the runs that they repeat: ``slice-route-7`` (+0.017 ns setup, +0.005
ns hold), ``slice-revb-eco-8`` (185 cells added, 2 resized, no router
violation) and ``top-route-26`` (setup -0.001 ns, hold +0.003 ns in the
flow's own report, no router violation).

The run did not go through in one piece. Three faults of ``make signoff``
itself showed, each mended in a commit of its own, after which the rest was
run by its own targets in the same clone:

* ``revb_top_gds`` found no ``build/revb`` folder in a clean build (mended in
  c0e3adb, then run by hand before the tops' sign-off).
* The revision B sign-off read the patched RTL and its synthesis, which
  nothing had made yet, so most of its groups could not run (4c6461b; the
  two revision B runs were then made again).
* Neither revision B run wrote its figures to ``runs/signoff.csv``, which its
  ``record`` check asks for, and the top's ``levels`` check found no report
  of the revision B slice where it looked (e746d22 and ae214b9, described
  below).

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Figures
   * - ``ppc_slice``
     - ``SIGNOFF PASS``, 27 passed
     - setup +0.023 ns, hold +0.004 ns, 32.87 mW
   * - ``ppc_top``
     - ``SIGNOFF OPEN``, 25 passed; open: slack, clocks, electrical
     - setup -0.031 ns (434 ends), hold +0.006 ns, 1,081 pins over the slew
       limit, port skew 42.8 ps against 41.65 ps
   * - ``ppc_slice_revb``
     - ``SIGNOFF FAIL``, 28 passed; failed: record
     - setup +0.023 ns, hold +0.004 ns, 185 cells added and moved
   * - ``ppc_top_revb``
     - ``SIGNOFF FAIL``, 24 passed; failed: slack, clocks, electrical,
       levels, record
     - as ``ppc_top``; ``levels`` found no passing run of its slice, and
       its power counted no slice (14.6 mW)

The revision B top failed where revision A's is open, because its pending
rows (``ppc_top_revb:*``) were added after the run had read the list. Its
drop check passed with the slices at no power, which says nothing; the
revision A top's drop (1.18% and 1.34%) stands for it, since the slice's
power and pins are unchanged.

The own checks that followed passed, some on listed open items: scan shift
through every chain and the reset check at both levels, the floorplan
targets, flat timing, clock targets, the flat drop and the revision B bench,
equivalence, grid and scan checks. ``make handoff`` then built the views of
both revisions and levels under ``build/handoff/A`` and ``build/handoff/B``.

Afterwards
~~~~~~~~~~

``signoff run signoff/ppc_slice_revb.toml -j 4 --record`` was run again in
the working checkout on the same ECO (commit e746d22), so that
``runs/signoff.csv`` holds its figures::

    figures: synth_cells=26967 cell_area_um2=5295.5 power_mw=32.914
             setup_slack_ns=0.023434 hold_slack_ns=0.004207
    SIGNOFF PASS ppc_slice_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The top of revision B was then run once more on it, with ``--record``
(commit b0449c7), and now stands where revision A's top does::

    figures: synth_cells=34679 cell_area_um2=11633 power_mw=212.06
    SIGNOFF OPEN ppc_top_revb (not signed off): 26 passed; open: slack, clocks, electrical
