Layout runs
===========

One row for each run that decided something. Slack is at the slow corner
(setup) with ideal clocks and placement parasitics, so hold is not judged
before the clock tree; routed runs are timed on extracted parasitics with
the tree propagated, setup at the slow corner and hold at the fast one.
Overflow is the global router's after its repairs, and DRC the detailed
router's count. Area is the standard-cell area of the
placed design (macros and slices excluded).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - ``slice-place-1``
     - 4d308ef
     - slice, ``PFB_DEPTH`` 32
     - placement
     - -0.007
     - -0.038
     - not judged
     - not run
     - not run
     - not kept
     - ``slice_placement.rst``
   * - ``slice-place-2``
     - e7bad43
     - slice, ``PFB_DEPTH`` 40
     - placement
     - +0.007
     - 0.000
     - not judged
     - not run
     - not run
     - 4,954
     - ``slice_placement.rst``
   * - ``slice-place-3``
     - ee47b46
     - slice, spare flops clocked
     - placement
     - +0.007
     - 0.000
     - not judged
     - not run
     - not run
     - 4,954
     - ``slice_placement.rst``
   * - ``top-place-1``
     - 4d308ef
     - top
     - placement
     - -0.522
     - -13.923
     - not judged
     - not run
     - not run
     - not kept
     - ``top_placement.rst``
   * - ``top-place-2``
     - bae855a
     - top
     - placement
     - -0.396
     - -8.782
     - not judged
     - not run
     - not run
     - not kept
     - ``top_placement.rst``
   * - ``top-place-3``
     - 318bbe1
     - top
     - placement
     - -0.122
     - -0.331
     - not judged
     - not run
     - not run
     - not kept
     - ``top_placement.rst``
   * - ``top-place-4``
     - 46ccdbb
     - top
     - placement
     - -0.616
     - -61.903
     - not judged
     - not run
     - not run
     - not kept
     - ``top_placement.rst``
   * - ``top-place-5``
     - b8ff17f
     - top
     - placement
     - -0.351
     - -42.820
     - not judged
     - not run
     - not run
     - not kept
     - ``top_placement.rst``
   * - ``top-place-6``
     - ee47b46
     - top
     - placement
     - -0.283
     - -484.476
     - not judged
     - not run
     - not run
     - not kept
     - ``top_placement.rst``
   * - ``top-place-7``
     - 199be7d
     - reset copies per unit, without the register-port change
     - placement
     - -0.084
     - -0.907
     - not judged
     - not run
     - not run
     - not kept
     - ``top_placement.rst``
   * - ``top-place-8``
     - 199be7d
     - top
     - placement
     - -0.081
     - -0.766
     - not judged
     - not run
     - not run
     - not kept
     - ``top_placement.rst``
   * - ``top-place-9``
     - 7b3614b
     - top with scan flops, lane select as in 199be7d
     - placement
     - -0.158
     - -21.220
     - not judged
     - not run
     - not run
     - not kept
     - ``top_placement.rst``
   * - ``top-place-10``
     - 7b3614b
     - top with scan flops
     - placement
     - -0.400
     - -165.896
     - not judged
     - not run
     - not run
     - not kept
     - ``top_placement.rst``
   * - ``top-place-11``
     - 2ea9320
     - top with scan flops
     - placement
     - -0.243
     - -215.162
     - not judged
     - not run
     - not run
     - not kept
     - ``top_placement.rst``
   * - ``top-place-12``
     - 7ff1554
     - top with scan flops
     - placement
     - -0.083
     - -0.606
     - not judged
     - not run
     - not run
     - 6,241 (synthesis)
     - ``top_placement.rst``
   * - ``top-place-13``
     - see its record
     - top, open scan inputs tied to their own flop
     - placement
     - -0.085
     - -0.772
     - not judged
     - not run
     - not run
     - not kept
     - ``top_placement.rst``
   * - ``top-place-14``
     - see its record
     - top, memory pins facing the middle row again
     - placement
     - -0.128
     - -1.207
     - not judged
     - not run
     - not run
     - not kept
     - ``top_placement.rst``
   * - ``top-place-15``
     - see its record
     - top, return FIFO count formed ahead of the valid
     - placement
     - -0.073
     - -0.585
     - not judged
     - not run
     - not run
     - not kept
     - ``top_placement.rst``
   * - ``top-place-16``
     - c1e2ad7
     - top, return repeater, table write copies
     - placement
     - -0.158
     - -0.478
     - not judged
     - not run
     - not run
     - 8,874
     - ``top_placement.rst``
   * - ``top-place-17``
     - see its record
     - top, setup repair after detailed placement
     - placement
     - +0.021
     - 0.000
     - not judged
     - not run
     - not run
     - 8,874
     - ``top_placement.rst``
   * - ``slice-route-1``
     - see its record
     - slice, placed outline
     - GDS
     - -0.013
     - -0.583
     - not read
     - 0
     - 2
     - 5,543
     - ``slice_routing.rst``
   * - ``slice-route-2``
     - see its record
     - slice, hold budget on inputs, wider
     - GDS
     - not read
     - not read
     - not read
     - 0
     - 0
     - not kept
     - ``slice_routing.rst``
   * - ``slice-route-3``
     - see its record
     - slice, scan output buffers, routed hold repair
     - GDS
     - -0.008
     - -0.008
     - +0.006
     - 0
     - 0
     - 5,265
     - ``slice_routing.rst``
   * - ``slice-route-4``
     - d842fb1
     - slice, a fill gate for each word
     - GDS
     - -0.003
     - -0.013
     - +0.006
     - 0
     - 0
     - not kept
     - ``slice_routing.rst``
   * - ``slice-route-5``
     - f7970da
     - slice, fill_valid budget
     - GDS
     - +0.019
     - 0.000
     - +0.005
     - 0
     - 0
     - 5,275
     - ``slice_routing.rst``
   * - ``slice-route-6``
     - 22b5702
     - slice, frozen RTL
     - GDS
     - +0.021
     - 0.000
     - +0.006
     - 0
     - 0
     - 5,417
     - ``slice_routing.rst``
   * - ``top-route-1``
     - see its record
     - top, skew bound 30 ps
     - GDS
     - -0.028
     - -0.243
     - +0.000
     - 0
     - 0
     - not kept
     - ``top_routing.rst``
   * - ``top-route-2``
     - see its record
     - top, skew bound 0
     - GDS
     - -0.095
     - -9.563
     - +0.000
     - 0
     - 0
     - not kept
     - ``top_routing.rst``
   * - ``top-route-3``
     - 22b5702
     - top, new grid
     - GDS
     - -0.063
     - -0.459
     - +0.004
     - 0
     - 0
     - not kept
     - ``top_routing.rst``
   * - ``top-route-4``
     - 51495fb
     - top, frozen RTL
     - GDS
     - -0.048
     - -0.451
     - +0.001
     - 0
     - 0
     - 11,135
     - ``top_routing.rst``
   * - ``top-route-5``
     - see its record
     - top, design repair after routing
     - GDS
     - -0.229
     - -3.679
     - +0.000
     - 0
     - 0
     - not kept
     - ``top_routing.rst``
   * - ``top-route-6``
     - see its record
     - top, and setup repair after it
     - GDS
     - -0.200
     - -3.336
     - +0.000
     - 0
     - 0
     - not kept
     - ``top_routing.rst``
   * - ``top-route-7``
     - de54031
     - top, frozen RTL, hold margin 20 ps
     - GDS
     - -0.048
     - -0.450
     - +0.001
     - 0
     - 0
     - 11,135
     - ``top_routing.rst``
   * - ``top-route-8``
     - see its record
     - top, segments after the slice chains
     - GDS
     - -0.092
     - -0.432
     - +0.000
     - 0
     - 0
     - not kept
     - ``top_routing.rst``
   * - ``top-route-9``
     - see its record
     - top, AXI read data without gates
     - GDS
     - -0.048
     - -0.653
     - +0.006
     - 0
     - 0
     - not kept
     - ``top_routing.rst``
   * - ``top-route-10``
     - see its record
     - top, renamed scan nets
     - GDS
     - -0.048
     - -0.649
     - +0.006
     - 0
     - 0
     - 10,948
     - ``top_routing.rst``
   * - ``top-route-11``
     - see its record
     - top, clock trunk, gate copies and padding
     - GDS
     - -0.112
     - not kept
     - +0.009
     - not kept
     - 0
     - not kept
     - ``top_closure.rst``
   * - ``top-route-12``
     - see its record
     - top, edge drivers on M6 and M7
     - global route (failed)
     - not judged
     - not judged
     - not judged
     - GRT-0116
     - not run
     - not kept
     - ``top_closure.rst``
   * - ``top-route-13``
     - see its record
     - top, edge drivers on M4 to M7
     - global route (failed)
     - not judged
     - not judged
     - not judged
     - GRT-0116
     - not run
     - not kept
     - ``top_closure.rst``
   * - ``top-route-14``
     - see its record
     - top, edge drivers, layers free
     - GDS
     - -0.217
     - not kept
     - not kept
     - not kept
     - 0
     - not kept
     - ``top_closure.rst``
   * - ``top-route-15``
     - see its record
     - top, a region for each unit
     - global placement (failed)
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not kept
     - ``top_closure.rst``
   * - ``top-route-16``
     - see its record
     - top, grid ``top-grid-2`` and an AXI unit region
     - global route (failed)
     - not judged
     - not judged
     - not judged
     - GRT-0116
     - not run
     - not kept
     - ``top_closure.rst``
   * - ``top-route-17``
     - see its record
     - top, an AXI unit region
     - global route (failed)
     - not judged
     - not judged
     - not judged
     - 85,828
     - not run
     - not kept
     - ``top_closure.rst``
   * - ``top-route-18``
     - see its record
     - top, a region for the AXI pin registers
     - placement
     - -0.794
     - not kept
     - not judged
     - not run
     - not run
     - not kept
     - ``top_closure.rst``
   * - ``slice-route-7``
     - 490a874
     - slice, outputs at 60 fF, east M5 pair
     - GDS
     - +0.017
     - 0.000
     - +0.005
     - 0
     - 0
     - 5,320
     - ``slice_routing.rst``
   * - ``top-route-21``
     - 939e997
     - top, trunk, edge drivers, ``top-grid-2``
     - GDS
     - -0.083
     - -7.871
     - +0.004
     - 18,270
     - 0
     - not kept
     - ``top_closure.rst``
   * - ``top-route-22``
     - see its record
     - top, strip regions for every cell
     - global route (failed)
     - not judged
     - not judged
     - not judged
     - 215,529
     - not run
     - not kept
     - ``top_closure.rst``
   * - ``top-route-23``
     - 13518c3
     - top, lane selects kept whole
     - GDS
     - -0.004
     - -0.018
     - +0.004
     - 3,643
     - 0
     - not kept
     - ``top_closure.rst``
   * - ``top-route-24``
     - see its record
     - top, regions for registers alone
     - global placement (failed)
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not kept
     - ``top_closure.rst``
   * - ``top-route-25``
     - see its record
     - top, registers moved to their strips
     - placement (stopped)
     - -0.286
     - -29.598
     - not judged
     - not run
     - not run
     - not kept
     - ``top_closure.rst``
   * - ``top-route-26``
     - 0d75ea1
     - top, strips of 13.36 and 42.30 um
     - GDS
     - -0.001
     - -0.001
     - +0.003
     - 7,268
     - 0
     - 11,781
     - ``top_closure.rst``
   * - ``top-route-27``
     - see its record
     - top, taps padded in rounds
     - clock tree (stopped)
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not kept
     - ``top_closure.rst``
   * - ``top-route-28``
     - 781cc3c
     - top, port reference after extraction, scan order, far-strip buffers out, taps balanced
     - GDS
     - +0.008
     - 0.000
     - +0.007
     - 6,935
     - 0
     - not kept
     - ``top_closure.rst``
   * - ``top-route-29``
     - see its record
     - top, as top-route-28 without the taps' buffers
     - global route (failed)
     - not judged
     - not judged
     - not judged
     - GRT-0232
     - not run
     - not kept
     - ``top_closure.rst``
   * - ``top-route-30``
     - see its record
     - top, edge drivers' slice nets on M6 and M7
     - GDS
     - -0.001
     - -0.002
     - +0.008
     - 5,809
     - 0
     - not kept
     - ``top_closure.rst``
   * - ``top-route-31``
     - see its record
     - top, edge drivers' slice nets twice as wide
     - global route (stopped)
     - not judged
     - not judged
     - not judged
     - about 800,000
     - not run
     - not kept
     - ``top_closure.rst``
   * - ``top-route-32``
     - see its record
     - top, edge drivers' slice nets on M4 to M7
     - detailed route (stopped)
     - not judged
     - not judged
     - not judged
     - 6,175
     - 136
     - not kept
     - ``top_closure.rst``
   * - ``top-route-33``
     - see its record
     - top, near slice pins on the edge drivers of shared nets
     - global route
     - not judged
     - not judged
     - not judged
     - 942
     - not run
     - not kept
     - ``top_closure.rst``
   * - ``top-route-34``
     - see its record
     - top, shared buses on one edge driver, buffers to the near slice out (driver height wrong)
     - global route
     - not judged
     - not judged
     - not judged
     - 1,877
     - not run
     - not kept
     - ``top_closure.rst``
   * - ``top-route-35``
     - see its record
     - top, as top-route-34 with the driver height fixed
     - global route
     - not judged
     - not judged
     - not judged
     - 219
     - not run
     - not kept
     - ``top_closure.rst``
   * - ``top-route-36``
     - see its record
     - top, as top-route-35 with the crossing nets on M6 and M7
     - global route
     - not judged
     - not judged
     - not judged
     - 195
     - not run
     - not kept
     - ``top_closure.rst``
   * - ``top-route-37``
     - see its record
     - top, as top-route-36 with the edge drivers spread
     - detailed route (failed)
     - not judged
     - not judged
     - not judged
     - 44
     - 56,596
     - not kept
     - ``top_closure.rst``
   * - ``top-route-38``
     - see its record
     - top, row repeater cells moved east, crossing nets limited in length, hold-budget views
     - global route
     - not judged
     - not judged
     - not judged
     - 1,668
     - not run
     - not kept
     - ``top_closure.rst``
   * - ``top-route-39``
     - see its record
     - top, shared buses, drivers spread, crossing nets limited in length, hold-budget views
     - GDS
     - +0.004
     - 0.000
     - +0.000
     - 154
     - 0
     - not kept
     - ``top_closure.rst``
   * - ``top-route-40``
     - see its record
     - top, shared buses, drivers spread, hold-budget views
     - GDS
     - +0.003
     - 0.000
     - +0.007
     - 294
     - 0
     - not kept
     - ``top_closure.rst``
   * - ``top-route-41``
     - e67d9ba
     - top, as top-route-40 with the strip-to-strip nets on M6 and M7
     - GDS
     - +0.010
     - 0.000
     - +0.006
     - 272
     - 0
     - not kept
     - ``top_closure.rst``
   * - ``top-route-42``
     - see its record
     - top, as top-route-41 with the strip-to-strip nets twice as wide
     - GDS
     - not judged
     - not judged
     - not judged
     - 379
     - 0
     - not kept
     - ``top_closure.rst``
   * - ``top-route-43``
     - see its record
     - top, as top-route-41 with the crossing nets to slice pins on M4 to M7
     - detailed route (stopped)
     - not judged
     - not judged
     - not judged
     - 203
     - 169
     - not kept
     - ``top_closure.rst``
   * - ``top-route-44``
     - see its record
     - top, as top-route-41 with the crossing nets to slice pins on M3 to M7
     - detailed route (stopped)
     - not judged
     - not judged
     - not judged
     - 158
     - 164
     - not kept
     - ``top_closure.rst``
   * - ``top-route-45``
     - see its record
     - top, as top-route-41 with a spacing rule on the strip-to-strip nets
     - GDS
     - +0.004
     - 0.000
     - +0.001
     - 308
     - 0
     - not kept
     - ``top_closure.rst``
   * - ``top-route-46``
     - see its record
     - top, as top-route-45 with a spacing rule on every crossing net to slice pins
     - detailed route (stopped)
     - not judged
     - not judged
     - not judged
     - 1
     - 62,654
     - not kept
     - ``top_closure.rst``
   * - ``top-route-47``
     - see its record
     - top, as top-route-45 with the crossing nets to slice pins on M3 to M7
     - GDS
     - -0.006
     - -0.012
     - +0.007
     - 48
     - 0
     - not kept
     - ``top_closure.rst``
   * - ``top-route-48``
     - see its record
     - top, as top-route-47 with BUFx12f_SL edge drivers
     - detailed route (stopped)
     - not judged
     - not judged
     - not judged
     - 60
     - 54
     - not kept
     - ``top_closure.rst``
   * - ``top-route-49``
     - see its record
     - top, as top-route-41 with stronger drivers after routing
     - GDS
     - +0.010
     - 0.000
     - +0.006
     - 272
     - 0
     - not kept
     - ``top_closure.rst``
   * - ``top-route-50``
     - see its record
     - top, as top-route-45 with stronger drivers after routing
     - GDS
     - +0.005
     - 0.000
     - +0.001
     - 308
     - 0
     - not kept
     - ``top_closure.rst``
   * - ``top-route-51``
     - see its record
     - top, as top-route-49 with M2 kept out of the channels and margins
     - GDS
     - +0.001
     - 0.000
     - +0.007
     - 1,899
     - 0
     - not kept
     - ``top_closure.rst``
   * - ``top-route-52``
     - 807db2c
     - top, as top-route-45 with stronger drivers and eight rerouting rounds after routing
     - GDS
     - +0.004
     - 0.000
     - +0.001
     - 308
     - 0
     - not kept
     - ``top_closure.rst``
   * - ``top-route-53``
     - see its record
     - top, as top-route-52 with rerouting rounds at 0.305 ns that also swap drivers and space strip nets
     - GDS
     - +0.004
     - 0.000
     - +0.001
     - 308
     - 0
     - not kept
     - ``top_closure.rst``
   * - ``top-route-54``
     - see its record
     - top, as top-route-52 with slew judged on OpenROAD's extraction and the rounds of top-route-53 at 0.31 ns
     - GDS
     - +0.004
     - 0.000
     - +0.001
     - 308
     - 0
     - not kept
     - ``top_closure.rst``
   * - ``top-route-55``
     - see its record
     - top, as top-route-54 with nets rerouted twice spaced on M4 to M7
     - stopped in its fifth rerouting round
     - not reached
     - not reached
     - not reached
     - 308
     - 8,946 when stopped
     - not kept
     - ``top_closure.rst``
   * - ``top-route-56``
     - see its record
     - top, as top-route-54 with nets rerouted twice spaced on M6 and M7
     - stopped in its last rerouting round
     - not reached
     - not reached
     - not reached
     - 308
     - not reached
     - not kept
     - ``top_closure.rst``
   * - ``top-route-57``
     - see its record
     - top, as top-route-54 with the rounds at 0.30 ns
     - GDS
     - +0.004
     - 0.000
     - +0.001
     - 308
     - 0
     - not kept
     - ``top_closure.rst``
   * - ``top-route-58``
     - 446cb91
     - top, as top-route-57 with the far slice pin of each net still over 0.30 ns given its own driver
     - GDS
     - +0.004
     - 0.000
     - +0.001
     - 308
     - 0
     - not kept
     - ``top_closure.rst``
   * - ``top-route-59``
     - 6461da3
     - top, as top-route-58 with placement's buffers taken off the slice scan outputs (``PPC_SCAN_UNBUFFER=1``); placed WNS +0.046
     - GDS
     - +0.008
     - 0.000
     - +0.005
     - 342
     - 0
     - not kept
     - ``top_closure.rst``
   * - ``top-route-60``
     - c530511
     - top, as top-route-58 with slice 5's scan output chains replaced by one buffer each after the placed repair (``PPC_SCAN_REDRIVE=1``); placed WNS -0.006
     - GDS
     - +0.005
     - 0.000
     - -0.004
     - 285
     - 0
     - not kept
     - ``top_closure.rst``
   * - ``handoff-views-1``
     - see its record
     - both levels and revisions, hand-off views of ``top-route-58``, ``slice-route-7`` and ``slice-revb-eco-8`` on the sign-off's SPEF
     - hand-off views
     - not run
     - not run
     - not run
     - not run
     - not run
     - not kept
     - ``handoff_views.rst``
   * - ``slice-pool-1``
     - working tree before 0aecb7e
     - slice, spare pool on ``slice-route-7``
     - routed (incremental)
     - +0.017
     - 0.000
     - +0.005
     - not run
     - 0
     - not kept
     - ``slice_revb_metal.rst``
   * - ``slice-revb-metal-1``
     - working tree before 0aecb7e
     - slice revision B by metal alone on ``slice-pool-1``
     - routed (incremental)
     - +0.017
     - 0.000
     - +0.005
     - not run
     - 3
     - not kept
     - ``slice_revb_metal.rst``
   * - ``slice-pool-2``
     - 0aecb7e
     - slice, spare pool with the stage R enables at their loads
     - routed (incremental)
     - +0.017
     - 0.000
     - +0.005
     - not run
     - 0
     - 5,300
     - ``slice_revb_metal.rst``
   * - ``slice-revb-metal-2``
     - 0aecb7e
     - slice revision B by metal alone on ``slice-pool-2``
     - routed (incremental)
     - +0.017
     - 0.000
     - +0.005
     - not run
     - 0
     - 5,300
     - ``slice_revb_metal.rst``
   * - ``slice-route-8``
     - e42cbae
     - slice, stage D allocating every new line in one cycle
     - GDS
     - +0.029
     - 0.000
     - +0.006
     - 72
     - 0
     - 5,468
     - ``stage_d.rst``
   * - ``slice-pool-3``
     - e42cbae
     - slice, spare pool on ``slice-route-8``, two cells given the fast flavour by stale names
     - routed (incremental)
     - +0.029
     - 0.000
     - +0.006
     - not run
     - 0
     - 5,468
     - ``stage_d.rst``
   * - ``slice-pool-4``
     - ccd5ab9
     - slice, spare pool on ``slice-route-8`` with no fast cells
     - routed (incremental)
     - +0.029
     - 0.000
     - +0.006
     - not run
     - 0
     - 5,468
     - ``stage_d.rst``
   * - ``slice-revb-metal-3``
     - e42cbae
     - slice revision B by metal alone on ``slice-pool-3``
     - routed (incremental)
     - +0.027
     - 0.000
     - +0.006
     - not run
     - 0
     - 5,468
     - ``stage_d.rst``
   * - ``slice-revb-metal-4``
     - ccd5ab9
     - slice revision B by metal alone on ``slice-pool-4``
     - routed (incremental)
     - +0.027
     - 0.000
     - +0.006
     - not run
     - 0
     - 5,468
     - ``stage_d.rst``
   * - ``top-route-61``
     - e42cbae
     - top over the views of ``slice-route-8``
     - GDS
     - -0.001
     - -0.001
     - +0.007
     - 339
     - 0
     - not kept
     - ``stage_d.rst``
   * - ``top-route-62``
     - see its record
     - top, the route repair's wide rule and a flavour swap on OpenROAD's extraction
     - GDS
     - -0.001
     - -0.001
     - +0.007
     - 339
     - 0
     - not kept
     - ``stage_d.rst``
   * - ``top-route-63``
     - b89a57c
     - top, each load of a strip-to-strip net still over the threshold split, flavour swap on the router's extraction
     - GDS
     - not kept
     - not kept
     - not kept
     - 339
     - 0
     - not kept
     - ``stage_d.rst``
   * - ``top-route-64``
     - 07ff745
     - top, nets to slice pins drawn wide on M5 to M7 (release run)
     - GDS
     - +0.002
     - 0.000
     - +0.007
     - 339
     - 0
     - not kept
     - ``stage_d.rst``
   * - ``top-route-65``
     - 99f2cd1
     - top, nets still over the slew threshold after the wide rule routed again one at a time on M6 and M7 (release run)
     - GDS
     - +0.002
     - 0.000
     - +0.007
     - 339
     - 0
     - not kept
     - ``stage_d.rst``
   * - ``slice-route-9``
     - bafc1d1
     - slice, scan chains ordered by clock gate within each strip
     - GDS
     - +0.026
     - 0.000
     - +0.007
     - 97
     - 0
     - 5,148
     - ``slice_utilization.rst``
   * - ``slice-route-10``
     - see its record
     - slice, hold delay cells HB2xp67 to HB4xp67 freed for the layout
     - GDS
     - +0.026
     - 0.000
     - +0.007
     - not kept
     - 0
     - not kept
     - ``slice_utilization.rst``
   * - ``slice-route-11``
     - see its record
     - slice, slack given back to area after the clock tree
     - GDS
     - +0.024
     - 0.000
     - +0.006
     - 102
     - 0
     - 5,148
     - ``slice_utilization.rst``
   * - ``slice-route-12``
     - see its record
     - slice, slack spent on area from the floorplan on (stopped)
     - global route
     - not kept
     - not kept
     - not kept
     - not kept
     - not run
     - not kept
     - ``slice_utilization.rst``
   * - ``slice-route-13``
     - see its record
     - slice, clock tree leaves at a higher load (4 threads)
     - GDS
     - +0.020
     - 0.000
     - +0.008
     - 76
     - 0
     - 5,148
     - ``slice_utilization.rst``
   * - ``slice-route-14``
     - see its record
     - slice, setup repair after the tree on failing paths alone (4 threads)
     - GDS
     - +0.012
     - 0.000
     - +0.007
     - 99
     - 0
     - 5,148
     - ``slice_utilization.rst``
   * - ``slice-route-15``
     - see its record
     - slice, no padding of narrowly met hold (4 threads)
     - GDS
     - +0.026
     - 0.000
     - 0.000
     - 102
     - 0
     - 5,148
     - ``slice_utilization.rst``
   * - ``slice-route-16``
     - see its record
     - slice, chains by clock gate, each starting with its strip's southernmost group
     - GDS
     - +0.026
     - 0.000
     - +0.007
     - not kept
     - 0
     - not kept
     - ``slice_utilization.rst``
   * - ``slice-pool-5``
     - bafc1d1
     - slice, spare pool on ``slice-route-9``
     - routed (incremental)
     - +0.019
     - 0.000
     - +0.007
     - not run
     - 0
     - 5,148
     - ``slice_utilization.rst``
   * - ``top-route-66``
     - bafc1d1
     - top over the views of ``slice-route-9`` (sign-off: one pin over the slew limit)
     - GDS
     - 0.000
     - 0.000
     - +0.008
     - not kept
     - 0
     - not kept
     - ``slice_utilization.rst``
