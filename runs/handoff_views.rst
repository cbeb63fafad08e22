Hand-off views on the sign-off's parasitics
===========================================

``make handoff`` gives chip integration, for each revision and level, a
timing view a corner (slow, fast, typical), the SPEF of each corner and the
constraints of both modes, written from the routed layouts that the sign-off
judged. In release 1.4 and earlier all of them were written from the
router's own extraction. This record covers ``handoff-views-1``, which writes them from the
sign-off's SPEF instead, and compares the views' worst port paths with the
sign-off's.

Cause
-----

The hand-off scripts ran ``extract_parasitics`` with the kit's rules in the
layout tool. That extraction splits a straight wire into resistors of about
50 Ohm, where OpenROAD's, which the sign-off runs, keeps it as one resistor
with its coupling at one end. On the routed top of ``top-route-52`` the two
read the slew at ``rebuffer8453/A`` as 0.265 and 0.361 ns (*Tools*, section
*Notes on the tools*), and a long straight wire can read up to 0.1 ns faster
in the router's extraction (README, *Release 1.4*). The top's route repair already judges slew on the
sign-off's extraction, but the views, the SPEF and the resolved constraints
still came from the router's, so chip integration would have timed the top
against views that are optimistic on long wires.

Fix
---

Every sign-off run keeps the SPEF that it extracted from the DEF it judged in
its out folder (``parasitics/SS.spef``, ``FF.spef`` and ``TT.spef``). The
hand-off now copies them with the rest of its snapshot, from the folders that
``HANDOFF_SIGNOFF_SLICE`` and ``HANDOFF_SIGNOFF_TOP`` name for revision A and
from ``build/revb/signoff_slice`` and ``build/revb/signoff_top`` for revision
B. ``flow/common/handoff_spef.py`` checks that the run judged the DEF handed
off (the same sha256 check as for the reports) and ships the files as
``spef/LEVEL_CORNER.spef``. Each view is still written in a session of its
own, and that session now reads its corner's SPEF ahead of the constraints,
as the sign-off does. The constraints of both modes are resolved on the slow
corner's SPEF.

The hand-off never falls back on the router's extraction. A missing file
stops the snapshot with ``handoff: no sign-off parasitics at ...``, and a
snapshot made before this change stops at the SPEF step with ``FAIL ... is
missing`` until ``make handoff_src`` copies it again. Both were tried, with a
copy of ``build/`` that lacked the top's ``SS.spef`` and with the slice's DEF
given for the top's run. The views of ``make abstract`` and ``make
revb_views``, which the top's layout and sign-off read, keep the router's
extraction. Written again with the changed script, the slice's abstract and
its three views are identical, byte for byte, to those in
``build/ppc_slice/views``.

``handoff-views-1`` ran ``make handoff HANDOFF=/var/cache/ppc/build/ho/handoff
THREADS=4`` in a working checkout at commit c6001c8 with these changes, on
the sign-off folders of release 1.4. It took 1 min 15 s for both revisions.
Every SPEF handed off is the sign-off's, byte for byte, the four abstracts
are identical to those of the release's hand-off, and the pins of both slice
abstracts matched (``pins PASS: 681 pins of ppc_slice compared``).

Comparison of the worst port paths
----------------------------------

``make handoff_ports`` (``HANDOFF_PORTS_REV=B`` for revision B) times each
level at every corner in functional mode three ways:

* Sign-off: the worst path from an input port and to an output port in the
  sign-off's timing facts of that corner.
* Routed level: the hand-off database on its own SPEF, with the hand-off
  constraints. Each budget counts from the reference register's late arrival
  on max paths and its early one on min paths, as the sign-off takes it.
* View: the view alone, as the one instance of a wrapper, under the same
  constraints with derates, internal pins and ``set_max_delay`` left out.

``rst_n`` and ``rst_cfg_n`` are left out, because their bound is a
``set_max_delay`` that the views drop. Before the fix the same script was run
on the release's hand-off in ``build/handoff``, which was only read. Slack is
in ps, revision A, before and after the fix:

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Path
     - Sign-off
     - Routed level, before / after
     - View, before / after
     - Port of the view's path
   * - slice
     - slow
     - setup, input
     - 30.8
     - 31.3 / 33.5
     - 31.9 / 34.1
     - ``fill_valid``
   * - slice
     - slow
     - setup, output
     - 64.1
     - 60.8 / 63.4
     - 84.7 / 87.0
     - ``rsp_sample[13]``
   * - slice
     - fast
     - hold, input
     - 8.7
     - 9.3 / 9.4
     - 9.2 / 9.3
     - ``req_x[18]``
   * - slice
     - fast
     - hold, output
     - 69.0
     - 66.7 / 66.3
     - 77.8 / 77.4
     - ``rsp_sample[2]``, ``[4]``
   * - slice
     - typical
     - setup, input
     - 75.5
     - 74.8 / 76.6
     - 75.2 / 77.0
     - ``fill_mshr[2]``
   * - slice
     - typical
     - setup, output
     - 141.0
     - 140.5 / 142.1
     - 157.4 / 158.9
     - ``rsp_sample[13]``
   * - slice
     - typical
     - hold, input
     - 9.0
     - 9.9 / 10.0
     - 9.9 / 9.9
     - ``req_x[18]``
   * - slice
     - typical
     - hold, output
     - 92.3
     - 89.7 / 89.2
     - 103.8 / 103.3
     - ``rsp_sample[2]``
   * - top
     - slow
     - setup, input
     - 2.9
     - 6.1 / 3.1
     - 14.6 / 16.3
     - ``trk_req_track[35]``, ``[23]``
   * - top
     - slow
     - setup, output
     - 80.0
     - 72.7 / 79.7
     - 99.2 / 100.3
     - ``trk_rsp_sample[54]``
   * - top
     - fast
     - hold, input
     - 5.3
     - 0.7 / 3.0
     - -5.2 / -6.0
     - ``trk_rsp_ready[4]``
   * - top
     - fast
     - hold, output
     - 27.0
     - 27.1 / 27.0
     - 31.4 / 31.3
     - ``scan_cfg_out``
   * - top
     - typical
     - setup, input
     - 80.6
     - 84.2 / 79.0
     - 92.9 / 91.6
     - ``trk_rsp_ready[3]``
   * - top
     - typical
     - setup, output
     - 133.7
     - 130.9 / 135.2
     - 147.1 / 147.0
     - ``trk_rsp_sample[67]``
   * - top
     - typical
     - hold, input
     - 10.4
     - 4.4 / 5.8
     - -1.4 / -4.6
     - ``trk_rsp_ready[4]``
   * - top
     - typical
     - hold, output
     - 40.7
     - 40.6 / 40.7
     - 46.3 / 46.4
     - ``scan_cfg_out``

On the sign-off's SPEF the routed top comes within 0.3 ps of the sign-off on
both setup paths at the slow corner, where the router's extraction read them
3.2 and 7.3 ps off. The differences that stay, up to 4.6 ps (hold at the
top's inputs, typical corner), were not traced in full. The layout tool
picks another reference register than the sign-off, which accounts for
2.8 ps at the slice's slow input (``u_tag_array.g_set[6].g_way[2].way_tag[18]``
against ``u_miss_unit.u_pfb.g_entry[17].entry_addr[20]``) but for less than
0.4 ps at the top's fast one, and the sign-off times in OpenROAD. Revision B
gives the same figures at the top, and at the slice its views lie within
0.4 ps of revision A's.

The views' worst port paths moved by at most 3.2 ps, because every port meets a
register close to its pin. The clock tree moved more. The top's clock
insertion, as the views carry it and ``reports/clock_insertion_CORNER.rpt``
gives it:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean at the top's registers, before / after
     - Latest register, before / after
     - Slice clock pins, before / after
   * - slow
     - 405.4 / 413.8 ps
     - 457.4 / 470.3 ps
     - 135.8 to 171.3 / 141.0 to 187.4 ps
   * - typical
     - 303.0 / 311.2 ps
     - 344.3 / 356.8 ps
     - 105.4 to 138.0 / 110.3 to 152.8 ps
   * - fast
     - 243.9 / 251.9 ps
     - 279.5 / 291.5 ps
     - 87.7 to 119.1 / 92.5 to 132.9 ps

``clk_cfg`` moved by 0.3 ps or less. The slice views' insertion moved by at
most 0.8 ps, and their minimum period at the slow corner went from 815.9 to
810.3 ps, near the 809.9 ps that the slice sign-off's setup slack of
+23.1 ps gives at 833 ps. The constraints now count the top's ``clk``
budgets from ``u_axi_read.g_table[30].entry_q[22]`` (was
``u_lane2.pin_request[14]``).

Where the views differ from the sign-off
----------------------------------------

Two differences between view and sign-off are the same before and after the
fix, and neither comes from the extraction.

* The views' clock-to-output arcs carry no derate. Output paths read 4 to 23
  ps better in the view than in the sign-off, most at the slow corner
  (+22.9 ps at the slice, +20.2 ps at the top). With the constraints'
  derates taken out, the routed slice gives the view's output slacks within
  0.6 ps at the slow and fast corners. The input checks do carry them.
* With the constraints' ``BUFx4`` in front of the top's ``clk`` pin, the
  view's clock comes later than the routed top's, so its input setup reads
  12.6 to 13.2 ps better and its input hold 9.0 to 10.4 ps worse (-6.0 ps at
  ``trk_rsp_ready[4]``, fast corner). With no driver on any input, the view
  and the routed level give the same input slacks, to the 0.1 ps printed, at
  the slow and fast corners of both levels. The view gives the pin one
  capacitance of 41.7 fF, and the likely cause is that the driver sees all
  of it at once there, where the routed wire's resistance shields part of
  it. That was not measured.

Both were confirmed by hand, by running the target's sessions again on
copies of its constraints without the derates or without the input drivers.

Not checked
-----------

* The views and the comparison cover functional mode only, since the views
  are written from the functional constraints.
* ``make signoff`` was not run from a clean clone with this change, so its
  hand-off step was run only on the sign-off folders already in ``build/``.
* The top's view reads the hand-off's slice views, on the sign-off's
  extraction, where the top's sign-off read the abstract's, on the router's.
  The two differ by 0.8 ps or less in insertion.
* ``make flat_timing``, ``make clock_targets`` and ``make flat_ir`` still
  extract with the router's rules, and their figures were not compared.
* Reading the sign-off's SPEF leaves 235 drivers of the slice unannotated,
  as the router's extraction does, and 18 of the top, three more than the
  router's. All drive no load: spare cells, unused carry outputs, and the
  unread inputs ``axi_rlast`` and ``cfg_addr[1:0]``, which the router's
  extraction annotates.


Release 1.7 (``handoff-views-2``)
---------------------------------

``handoff-views-2`` ran ``make handoff_ports`` and ``make handoff_ports
HANDOFF_PORTS_REV=B`` in the clone of the release run of release 1.7
(commit 99f2cd1), on the hand-off that its ``make signoff`` wrote for
``slice-pool-4``, ``slice-revb-metal-4`` and ``top-route-65``. Each took
about 20 s. Slack in ps, at each level's worst port path:

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Path
     - Sign-off, A / B
     - Routed level, A / B
     - View, A / B
     - Port of the view's path (A)
   * - slice
     - slow
     - setup, input
     - 28.9 / 29.0
     - 29.7 / 29.7
     - 30.1 / 30.0
     - ``ctl_wr_valid``
   * - slice
     - slow
     - setup, output
     - 82.2 / 81.9
     - 84.4 / 84.3
     - 105.4 / 105.2
     - ``miss_valid``
   * - slice
     - fast
     - hold, input
     - 10.9 / 11.4
     - 11.5 / 11.0
     - 11.5 / 11.1
     - ``req_x[3]``
   * - slice
     - fast
     - hold, output
     - 74.5 / 74.0
     - 72.1 / 72.6
     - 82.5 / 83.0
     - ``scan_out[1]``
   * - slice
     - typical
     - setup, input
     - 72.8 / 73.3
     - 72.5 / 72.5
     - 72.8 / 72.7
     - ``ctl_wr_valid``
   * - slice
     - typical
     - setup, output
     - 149.5 / 148.9
     - 152.9 / 152.8
     - 168.1 / 168.1
     - ``miss_valid``
   * - slice
     - typical
     - hold, input
     - 10.6 / 11.2
     - 10.4 / 10.4
     - 10.4 / 10.4
     - ``ctl_wr_height[2]``
   * - slice
     - typical
     - hold, output
     - 100.4 / 99.8
     - 98.0 / 98.0
     - 111.1 / 111.1
     - ``scan_out[1]``
   * - top
     - slow
     - setup, input
     - 5.3 / 5.3
     - 5.6 / 5.6
     - 16.0 / 16.0
     - ``trk_req_valid[3]``
   * - top
     - slow
     - setup, output
     - 77.2 / 77.2
     - 76.8 / 76.8
     - 98.0 / 98.0
     - ``trk_rsp_track[6]``
   * - top
     - fast
     - hold, input
     - 9.5 / 9.5
     - 9.5 / 9.5
     - 5.9 / 5.9
     - ``axi_rdata[156]``
   * - top
     - fast
     - hold, output
     - 27.6 / 27.6
     - 27.6 / 27.6
     - 31.9 / 31.9
     - ``cfg_ack``
   * - top
     - typical
     - setup, input
     - 82.7 / 82.7
     - 82.2 / 82.2
     - 91.9 / 91.9
     - ``trk_req_valid[3]``
   * - top
     - typical
     - setup, output
     - 133.4 / 133.4
     - 133.9 / 133.9
     - 146.7 / 146.7
     - ``trk_rsp_sample[49]``
   * - top
     - typical
     - hold, input
     - 16.5 / 16.5
     - 16.5 / 16.5
     - 14.3 / 14.3
     - ``axi_rdata[156]``
   * - top
     - typical
     - hold, output
     - 41.1 / 41.1
     - 41.1 / 41.1
     - 46.8 / 46.8
     - ``cfg_ack``

Every slack is positive. The differences are those that the section *Where
the views differ from the sign-off* gives: output paths read up to 23.3 ps better in the view than in the
sign-off (no derate on the clock-to-output arcs), and with the ``BUFx4`` on
``clk`` the top's view reads input setup 10.7 ps better and input hold 3.6
ps worse at the fast corner (``axi_rdata[156]``, 5.9 ps against the
sign-off's 9.5 ps). Table generated from the two runs' printed tables.
