Top supply grid
===============

Each grid here was built on the routed ``top-route-10`` layout: its special
wires were removed in the layout tool, the grid was made again by pdngen with the
grid's ``pdn.tcl`` and the pads by ``bumps.tcl``, and the result written as
DEF. Signal wires were left as they were, so new straps may overlap them; the
drop analysis does not judge that. Each grid was judged by the sign-off's ir
check alone (``signoff run ... --only ir -j 2``), from a copy of the top's
configuration that points at the grid's DEF and sources.

Both analyses count each slice at 32.908 mW. That is the power of the
slice's own sign-off run, which the top takes by default. The slice's GDS
has been rebuilt since that run, so the sign-off no longer takes it, counts
the slices at 0 mW and reads the old grid at 0.64% (VDD) and 0.76% (VSS),
with only a note under the power check. The copy of the configuration sets
``power.macro_mw.ppc_slice = 32.908`` instead.

Reproduction of ``top-route-10``
--------------------------------

With the slices counted, the sign-off read the old grid as before::

    fail drop/VDD: 3.064 % (at most 2), 21.4 mV at u_slice3 (217.284, 155.79)
    fail drop/VSS: 3.1697 % (at most 2), 22.2 mV at u_slice3 (217.092, 155.79)

The own check had read 1.46% and 1.69%. Trials on the same layout showed
where the difference lay:

.. list-table::
   :header-rows: 1

   * - Own analysis of the top
     - VDD
     - VSS
   * - layout tool's solver, flow's M8 and M9 (0.34 and 0.36 ohm a square), slices at 36.24 mW
     - 1.46%
     - 1.69%
   * - layout tool's solver, same, slices at 32.908 mW
     - 1.45%
     - 1.66%
   * - layout tool's solver, M8 and M9 at M7's 0.40 ohm a square
     - 1.50%
     - not run
   * - OpenROAD, M8 and M9 at 0.40 ohm a square (the new check)
     - 3.08%
     - 3.18%
   * - sign-off
     - 3.06%
     - 3.17%

The sources were not the cause. Feeding the grid at the bump points as 1.6 um
squares (the check's source file), as points, as 4 um squares, or as pins
of those 1.6 um squares after the M9 pins were made plain wires (as the
sign-off does) read within 0.05% of each other. Via resistance was not the cause
either. The platform's figures (17.2 ohm a cut on V1 to V3, down to 6.3 on V8)
reach the tech layers in both tools, and the sign-off uses the same values.

The cause is where each slice draws its current. OpenROAD's solver, which
the sign-off runs, draws a block's current at one node on each of its pin
straps, at the middle of the block, and reads the block's voltage there.
The layout tool's spreads it over every M6 crossing of the pins. In the sign-off's
currents for slice 3, the M5 pins carry 2 mA each over the 2.1 um between
the middle and the nearest M6 crossing (8 ohm), which is 16 of the 21.4 mV.
The layout tool's currents show no such path. The own check now runs the top in
OpenROAD and gives M8 and M9 M7's sheet resistance. It reads 3.08% and 3.18%,
0.5% and 0.3% over the sign-off (``build/irx/own_route10``), and fails::

    FAIL  24 of 24 SRAMs over 3.0% on a rail
    FAIL  4 level and rail pairs over their share

Grids
-----

``top-grid-1`` adds one M6 pair straddling each slice's middle row, on the
M6 tracks at 0.19 um either side of it. ``top-grid-2`` also puts M7 pairs
every 17.28 um over each slice's west half and widens M8 to 2.0 um and M9 to
3.0 um. Both keep the 81 pads on 34.56 um, whose sources are unchanged
because the M9 straps keep their centres. The own check's figure is the
top's worst drop at a slice, with the slices at 32.908 mW and the top's
cells at an input activity of 0.2.

.. list-table::
   :header-rows: 1

   * - Grid
     - M6 tracks over a slice
     - M7 tracks over a slice
     - Sign-off VDD
     - Sign-off VSS
     - Own VDD
     - Own VSS
   * - ``top-route-10``
     - 19.2%
     - 9.2 to 10.4%
     - 3.06%
     - 3.17%
     - 3.08%
     - 3.18%
   * - ``top-grid-1``
     - 20.0%
     - 9.2 to 10.4%
     - 1.81%
     - 2.05%
     - not run
     - 2.06%
   * - ``top-grid-2``
     - 20.0%
     - 12.7%
     - 1.25%
     - 1.39%
     - 1.29%
     - 1.40%

A track counts as taken where a 32 nm wire on it would come within 72 nm
(the wide-metal spacing) of a strap. The M7 share of ``top-grid-2`` is 8.1%
over the west half of a slice and 17.3% over the east half.

Between the two, the own check alone tried M7 pairs every 8.64 um over the
whole slice (1.33% on VSS, 16.2% of the M7 tracks), wide M8 and M9 alone
(1.81%), and both (1.15%). ``top-grid-2`` was chosen as the grid with the
fewest M7 tracks that keeps a margin of 0.6% on the top's share.

Sign-off excerpt of ``top-grid-2`` (``build/irx/sig_ir_2``)::

    drop/VDD: 1.2506 % (at most 2), 8.75 mV at u_slice2 (85.524, 155.79)
    drop/VSS: 1.3876 % (at most 2), 9.71 mV at u_slice0 (85.332, 52.11)
    PASS  ir           2 of 2 items passed, 422 s

Open
----

* The new grid has not been through the top's flow. Its vias, the routing
  of the signal wires around the new M6 and M7 straps, DRC and timing are
  unchecked.
* The own check reads the slice's own share at 1.76% (VDD) and 1.63% (VSS)
  on the present slice layout, at its north-east corner, east of the last
  M5 strap. It read 0.62% and 0.67% on the slice that ``top-route-10`` was
  first checked with. The sum at every SRAM stays within 3% on
  ``top-grid-2`` (1.64% at worst), but the slice is over its share. The
  slice's grid is unchanged.
* The slice's power is that of its own run on the earlier GDS, and the SRAMs'
  models are typical and empty, so every figure here is an estimate.
