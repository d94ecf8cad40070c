Slice, second pass
==================

The second pass fixed the slice abstract's pin access, sized the outline for
60% after repair, cut the global-route overflow and closed routed setup. It
ran with ``make slice-final slice-views`` on six threads, about four minutes
from floorplan to GDS.

Pin access
----------

The top's router found no access point on 2,840 slice pins of the first
abstract, whose pins were 0.084 um long with the M6 obstruction reaching the
north and south edges. Pins are now placed 0.4 um long, so that the layout and
the LEF agree, and the M6 obstruction stops 0.64 um short of those edges,
with the free M6 tracks and the stack sites still open. A test die with two
slices, R0 and MX, found an access point on all 710 pins of each
(``make slice-access``), and none with the first abstract.

Outline
-------

The first run grew from 5,090 um2 of cells at synthesis to 5,749 um2 routed,
so the outline now counts cells at 1.13 times their synthesized area, with the
macros as they are. The die is 164.16 x 82.08 um, and the routed utilization
is 59.8% by the sign-off command's figure.

Overflow
--------

The overflow sat under the north pins, where the link input, the code table
and the four decoders gather, and over and beside the two group-page macros.
The cause was cells spread too far rather than too few tracks: a lower
placement density of 0.60 raised wire demand by 7% and the overflow by about a
third. Placement now runs at a density of 0.82 with one free site beside each
cell, stronger congestion weighting, and placement guides at 50% under the
north pins and along the page macros' pin edges, removed before legalization.
Fencing each lane's decoder beside its reorder registers was tried and
dropped: the code table's limits and offsets (about 345 wires) and the link
word go to all four decoders, and wirelength rose by 35 to 75%.

Timing
------

With the larger outline at the old density, the decoder loop slipped to
-46 ps after routing. Routing cost the data path about 20 ps, but clock skew
against the path cost 84 to 91 ps, since the decoders sat 50 to 80 um from the
reorder registers. With the denser placement and repair aimed at 15 ps of
setup margin, the data path takes 731 ps routed and skew 23 to 31 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-1
     - slice-2
   * - die (um)
     - 157.14 x 78.57
     - 164.16 x 82.08
   * - utilization, routed
     - 65.3%
     - 59.8%
   * - global-route overflow, first pass
     - 737 tracks
     - 47 tracks
   * - routed setup WNS / TNS at SS (ps)
     - -4.7 / -37.1
     - +15.2 / 0
   * - routed hold at FF (ps)
     - +9.7
     - +7.9
   * - router violations
     - 0
     - 0
   * - static IR, fed over the M5 straps
     - 0.18%
     - 0.28%

The sign-off command's placement, macros, grid, routing and ir checks passed
on this database, and its early run on the placed DEF passed lock, taps, sdc,
constrained and exceptions. Its timing checks were not run on this layout.

Open after this run
-------------------

- 47 tracks of overflow remain after the repairs at global route, listed in
  ``signoff/pending``. Two placement seeds in a scratch run gave 118 and
  1,039 tracks, so the result is sensitive to netlist changes.
- Hold at FF is +7.9 ps, under the flow's 10 ps aim.
- Eleven flip-flops of the group-parameter fetch are clocked at about 371 ps
  against a 266 ps mean.
- The IR figure feeds every M5 strap; the run fed only at the top's stack
  positions is not yet in the sign-off configuration.
