Release 1.0
===========

Release 1.0 is the weight-stream decoder as ``make signoff`` built and judged
it from the sources at commit ``9c0eb99``: slice-5 and top-12 (see the run
records, section *Closure, fourth pass*). Later commits change only
documents, records and the pending list.

Signed off
----------

- The slice, ``wdec_slice``: SIGNOFF PASS, 29 checks, both modes at SS, TT
  and FF.
- The top, ``wdec_top``: SIGNOFF OPEN, 29 checks passed (slack
  in both modes at every corner, ir, lvs, routing, clocks, levels among
  them), with drc open only under the ``tool:`` row on rule M4.W.3. The top is
  therefore not signed off in the sign-off's own terms.

The own checks pass on both layouts: flat timing in both modes at SS and FF
with no negative slack, flat clock insertion (641.7 of 650 ps), port-register
spread at SS, the forwarded clocks at SS and FF, scan shift through all 40
chains, the four-state run, SLVT share, slice utilization, the floorplan
check with the PLL's halo and routing, the PLL's rail and clock load, the
SRAM supply vias, and the top's drop with the slices' current at their
stacks.

Open
----

Each stands in ``signoff/pending`` with its figure and cause:

- DRC rule M4.W.3 at the top, a ``tool:`` row: the sign-off draws the
  SRAMs' LEF pins at the slice's level only, so at the top the slice's
  supply vias onto the empty SRAMs read as stand-alone M4. ``make
  check-sram-pins`` stands in and finds all 2004 inside a pin of their net.
- Global-route overflow before detailed routing: 12 tracks over the adjusted
  capacity in the slice (2 after the repairs at global route) and 1 in the
  top, all on edges with free tracks.
- Port-register spread at FF in flat timing, 43.3 ps on ``wt3`` against 41
  ps, reported and not held.
- Two M8 stubs 80 nm apart in the edge band under each south slice column,
  which the deck reads as M8.S.6 and M8.S.8 and the sign-off does not judge;
  not yet traced in the grid script.

Handed off
----------

``make views`` writes, for each level, into ``build/views/wdec_slice`` and
``build/views/wdec_top``: the GDS, the LEF (the slice's with its free M6
tracks, the top's as a hard block), Liberty at SS, TT and FF, each written
in a session with one corner, the netlist, SPEF for each corner and SDC for
each mode, with a manifest of sizes and checksums. The PLL's LEF, Liberty at
SS, TT and FF, LVS netlist and model are in ``views/pll``. The integration
notes, section *Hand-off views*, give each file's known limits.
