Releases
========

Release 1.5
-----------

Release 1.5 is the weight-stream decoder as ``make signoff`` built and judged
it from a clean clone of commit ``b00b984``: slice-11 and top-18 (see the
run record *Release 1.5 pass*, section *Release run of b00b984*). Both
levels say **SIGNOFF PASS**. Later commits change only documents, records,
pictures, the figures file, the project's bench script and the pending
row's figures.

The release mends one fault of the slice's function. A layer header right
behind a layer's last ``GROUP`` word no longer starts the next layer before
that word's beats have left. The RTL is frozen at commit ``93863c1``, and
both levels were laid out anew from it with the flow, constraints and limits
of release 1.4. Release 1.4 (``86bba8c``) and the releases before it still
build.

What changed:

- The slice's group fetch counts a ``GROUP`` word that stands in its
  staging entries, still to be written to its page, as on its way, so the
  header waits for it (specification, section *Group-parameter fetch*).
- The slice bench gains the case ``group_header``, run behind
  ``layer_switch`` as the slice's design file gives it. It fails on the old
  group fetch (128 of 133 beats, ``TRUNCATED_LAYER`` set) and passes on the
  new one.
- The documents state the behaviour that they had left open: the
  broadcast's ``s_axis_tready``, ``RUN``'s minimum time and a clear during
  the start, the write addresses after reset, bits outside the register
  fields, the slice's minimum reset, ``stat_beat``, the age of a counter
  read and the counters while the core clock is stopped, the forwarded
  clocks' cut last phase, ``MALFORMED_CODE`` in a short layer and leaving
  test mode. ``core_rst_n_out`` has no outside budget; each consumer
  releases its reset through its own synchronizer (integration notes,
  section *Resets*).

Before and after:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (slice-10, top-17)
     - release 1.5 (slice-11, top-18)
   * - slice verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - top verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - slice bench runs (``group_header`` behind ``layer_switch``)
     - fails: 93 errors, 128 of 133 beats
     - 12 of 12 pass
   * - slice setup / hold (sign-off)
     - +16.1 / +11.4 ps
     - +17.0 / +11.3 ps
   * - top setup / hold (sign-off)
     - +28.8 / +7.9 ps (func), +5.7 ps (shift, FF)
     - +36.8 / +5.4 ps (func and shift, FF)
   * - flat setup at SS / hold at FF (own)
     - +15.3 / +7.9 ps (func), +5.9 ps (shift)
     - +15.3 / +5.4 ps (func and shift)
   * - flat insertion (own)
     - 615.7 ps
     - 606.3 ps
   * - coupling bound, slice / top: setup (func)
     - +4.9 / +6.4 ps
     - +3.5 / +15.0 ps
   * - cells placed: slice / top of its own / design
     - 36,561 / 35,299 / 327,787
     - 36,706 / 35,491 / 329,139
   * - slice global-route overflow: end / after repairs
     - 12 / 2 tracks
     - 9 / 3 tracks

Release 1.4
-----------

Release 1.4 is the weight-stream decoder as ``make signoff`` built and judged
it from a clean clone of commit ``86bba8c``: slice-10 and top-17 (see the
run record *Release 1.4 pass*, section *Release run of 86bba8c*). Both
levels say **SIGNOFF PASS**. Later commits change only documents, records,
pictures and the figures file.

The release changes the top's placement, both levels' post-route repair and
the extraction that the flow reads, and not the function: the RTL, the
constraints, the testbenches and the slice's floorplan are those of release
1.3. A first candidate, commit ``a152e1b`` (slice-9 and top-16), failed the
top's sign-off by 2.4 ps of hold in shift at FF and was not released.
Releases 1.3 (``daec042``), 1.2 (``b4d25ea``), 1.1 (``87f02aa``) and 1.0
(``9a094d7``) still build.

What changed:

- The spine's link stages are regions of the top's placement, found by
  query: T1 at the west end beside the stream pins, T2 (the splitter with
  the links' FIFOs) midway between T1's west end and the farthest station,
  and each T3 under its slice's link pins. Each holds its flops and the
  gates that serve them alone, and the regions are taken out once the cells
  are placed.
- The specification derives the longest hop that the link path may have,
  400 um, and ``make top-check-link-hops`` holds it on the placed top (in
  CI, with a damaged case that must fail) and on the routed top (in the own
  checks). The longest hop is 380.5 um; it was 510.7 um.
- The routed top and both levels' final layouts are extracted by OpenROAD
  from their DEF, as the sign-off's timing extracts them. The top's
  post-route repairs and reports, the slice's timing views, the hand-off
  SPEF files and the flat checks read that extraction. The router's own
  extraction, which the flow read before, gave the slice clock trunk 7%
  less capacitance, and top-16's shift hold miss came from there.
- Both levels' post-route repairs read their extraction with the couplings
  doubled for setup at SS; the top's also repairs hold with the couplings
  left out, reads its constraints after the routed parasitics, reads the
  shift hold list at FF alone and repairs it in rounds until no endpoint is
  under 5 ps, and balances its clock so that the top's registers stay ahead
  of the slices' at SS, within the insertion limit. No scan chain of the
  top starts or ends in T2.
- ``make slice-coupling`` reads the slice as ``make top-coupling`` reads the
  top, and ``make top-slice-coupling`` reads the top beside the slices' own
  M5 and M6 wires. All three run in ``make signoff``.

Before and after:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (slice-8, top-15)
     - candidate (slice-9, top-16)
     - release 1.4 (slice-10, top-17)
   * - slice verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - top verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF FAIL, 29 of 30 checks (slack: hold in shift at FF, -2.4 ps)
     - SIGNOFF PASS, 30 checks
   * - longest link hop (own)
     - 510.7 um (``lnk_ready`` of slice 3 to its station)
     - 382.0 um
     - 380.5 um (T1 to link 7's FIFO)
   * - coupling bound, slice: setup / hold
     - -14.2 / +7.8 ps (121 ends)
     - +4.9 / +11.5 ps
     - +4.9 / +11.5 ps
   * - coupling bound, top: setup / hold (func)
     - -24.1 / +4.8 ps (3 link ends)
     - +16.2 / +3.8 ps
     - +6.4 / +5.3 ps
   * - slice setup / hold (sign-off)
     - +5.708 / +12.1 ps
     - +16.073 / +11.4 ps
     - +16.073 / +11.4 ps
   * - top setup / hold (sign-off)
     - +27.7 / +8.4 ps
     - +30.8 / +0.25 ps (func), -2.4 ps (shift, FF)
     - +28.8 / +7.9 ps (func), +5.7 ps (shift, FF)
   * - flat setup at SS / hold at FF (own)
     - +0.9 / +10.5 ps
     - +11.9 / +9.1 ps
     - +15.3 / +7.9 ps (func), +5.9 ps at FF (shift)
   * - flat insertion (own)
     - 639.4 ps
     - 648.1 ps
     - 615.7 ps
   * - top cells of its own / design
     - 33,853 / 326,189
     - 36,714 / 329,202
     - 35,299 / 327,787
   * - global-route overflow, top
     - 1 track
     - 0
     - 0

Release 1.3
-----------

Release 1.3 is the weight-stream decoder as ``make signoff`` built and judged
it in a clean clone of commit ``daec042``: slice-8 and top-15 (see the run
record *Release 1.3 pass*). Later commits change only documents, records
and the figures file. Both levels say **SIGNOFF PASS**.

Release 1.3 changes the slice's metal on M4 and nothing else: not the
function, the cells, their places or the signal routing. The RTL, the
constraints, the testbenches and the top's flow are those of release 1.2,
and top-15's DEF is top-14's. Releases 1.2 (``b4d25ea``), 1.1 (``87f02aa``)
and 1.0 (``9a094d7``) still build.

What changed:

- The slice's grid stage draws an M4 bar of its own, 0.504 um along the pin
  and as tall as it, at each of the 2004 vias from an M5 strap onto an
  SRAM's supply pin. The vias' enclosures, 0.216 um long, were legal only
  inside the SRAMs' pins, which a level that takes the SRAMs as empty boxes
  does not draw, and the top's drc read them as M4.W.3. The row that listed
  this as a fault of the sign-off was wrong and is gone.
- ``make check-metal-only`` shows that slice-8 differs from slice-7 only by
  these bars, and ``make check-m4-deck`` runs the kit's deck on the slice's
  M4, V4 and M5 with the SRAMs empty (in the own checks). Each fails on its
  damaged cases.
- ``make top-coupling`` times the routed top with the router's crosstalk
  terms and with the extraction's couplings doubled for setup and dropped
  for hold, by net group. It runs in ``make signoff``.

Before and after:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (slice-7, top-14)
     - release 1.3 (slice-8, top-15)
   * - slice verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - top verdict
     - SIGNOFF OPEN, M4.W.3 ``tool:`` row
     - SIGNOFF PASS, 30 checks
   * - M4.W.3 markers in the top's windows (release run)
     - 1319 in 336 windows
     - 0 in 336 windows
   * - M4.W.3 markers, draws ``--seed`` 2 and 3
     - not run
     - 0 and 0, PASS in both (336 windows each)
   * - M4 and V4 markers over the SRAMs, slice GDS with the SRAMs empty (own)
     - 2 (in the via's cell, for all 2004 placements)
     - 0
   * - slice setup / hold (sign-off)
     - +5.719 / +12.1 ps
     - +5.708 / +12.1 ps
   * - slice power (sign-off)
     - 53.7708 mW
     - 53.771 mW
   * - slice drop (sign-off)
     - 0.38%
     - 0.38%
   * - top setup / hold (sign-off)
     - +27.7 / +8.4 ps
     - +27.7 / +8.4 ps
   * - top power (sign-off)
     - 451.607 mW
     - 451.609 mW
   * - top drop VDD / VSS / VDD_PLL (sign-off)
     - 1.15% / 1.80% / 0.43%
     - 1.15% / 1.80% / 0.43%
   * - flat setup at SS / hold at FF, func; hold at FF, shift (own)
     - +0.9 / +10.5; +10.5 ps
     - +0.9 / +10.5; +10.5 ps
   * - insertion at SS, flat (own)
     - 639.4 ps
     - 639.4 ps
   * - drop with the slices' current at their stacks, VDD / VSS (own)
     - 1.78% / 1.68%
     - 1.78% / 1.68%
   * - cells, top / design
     - 33,853 / 326,189
     - 33,853 / 326,189

Coupling
~~~~~~~~

The sign-off counts coupling as grounded load only. On top-15, with the
extraction's couplings doubled, three link bits into slices 3 and 7 miss
setup by up to 24.1 ps, and every other endpoint meets; with them left out,
hold keeps +4.8 ps in func and +2.7 ps in shift. Under the router's own
crosstalk terms the top fails in every group (-344.4 ps setup, -109.8 ps
hold in func), and so did release 1.1's top with the cures on. Restoring the
cures on the links alone made the links worse, and restoring them everywhere
met the doubled couplings at 10,009 more cells, over the design's cell bound.
Spacing the links met them at the cost of global-route overflow. The cures
stay off, and the links' exposure is open (integration notes, section
*Coupling*).

Open
~~~~

Each stands in ``signoff/pending`` or in the README with its figure:

- Global-route overflow before detailed routing: 12 tracks in the slice (2
  after the repairs at global route) and 1 in the top, all on edges with
  free tracks.
- The links into slices 3 and 7 miss setup by up to 24.1 ps with the
  extraction's couplings doubled; the sign-off does not count crosstalk.
- The top's cells are 5,853 over the 28,000 first planned, and the edge
  stations stand at the west end, not at the slice pins.
- The top's register tree is wire-bound where the slices' trees are
  cell-bound, which leaves the slices' registers up to 28 ps early at FF.
- Mutant survivors that no test catches, each with its reason in the
  survivor records.

Release 1.2
-----------

Release 1.2 is the weight-stream decoder as ``make signoff`` built and judged
it in a clean clone of commit ``b4d25ea``: slice-7 and top-14 (see the run
records *Top-13, repair buffers by cause* and *Release 1.2 pass*). Later
commits change only documents, records and the pending list.

Release 1.2 changes the top's implementation, not its function. The RTL, the
constraints, the testbenches and the slices are those of release 1.1, and
slice-7's layout and figures are slice-6's. The releases 1.1 (``87f02aa``)
and 1.0 (``9a094d7``) still build.

What changed:

- The top's repair buffers were traced to their causes and recovered at
  them: the router's noise cures are off for the top, hold is repaired from
  global route on and only at ends that miss the margin, and hold repair may
  use the kit's delay cells. The top went from 55,812 to 33,853 cells of its
  own, and the design from 348,148 to 326,189.
- Each port that the flow's port buffering leaves meeting logic gets a kept
  buffer of its own (36 ports). In release 1.1 the noise cures had buffered
  them by chance.
- The flat clock check now holds the port-register spread at FF as well as
  at SS.
- The scan shift check passes through the kit's ``CKINVDC`` inverters.
- The specification's latency table follows the RTL cycle by cycle to the
  measured 15 cycles, and says that six lanes give 17, over the limit.

Before and after, from the same sign-off settings and own scripts:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (top-13)
     - release 1.2 (top-14)
   * - top cells as placed (own)
     - 55,812
     - 33,853
   * - of which hold / slew buffers
     - 15,226 / 7,811
     - 1,399 / 159
   * - design cells as placed
     - 348,148
     - 326,189
   * - top cell area (sign-off)
     - 7,063.7 um2
     - 5,238.6 um2
   * - top power, sign-off, less eight slices' 53.77 mW
     - 25.1 mW (455.3 in all)
     - 21.4 mW (451.6 in all)
   * - setup at SS (sign-off)
     - +31.3 ps
     - +27.7 ps
   * - hold at FF (sign-off)
     - +9.8 ps
     - +8.4 ps
   * - flat setup at SS / hold at FF, func
     - +0.9 / +10.7 ps
     - +0.9 / +10.5 ps
   * - flat hold at FF, shift
     - +8.9 ps
     - +10.5 ps
   * - insertion at SS, flat
     - 643.1 ps
     - 639.4 ps
   * - port-register spread, worst at SS / FF
     - 28.6 / 43.4 ps
     - 28.3 / 32.2 ps
   * - forwarded clocks, worst offset at SS / FF
     - +9.2 / +18.9 ps
     - +21.1 / +32.8 ps
   * - static drop VDD / VSS (sign-off)
     - 1.15% / 1.80%
     - 1.15% / 1.80%
   * - global-route overflow / router violations
     - 1 track / 0
     - 1 track / 0

Signed off
~~~~~~~~~~

- The slice, ``wdec_slice``: SIGNOFF PASS, 29 checks, figures as in release
  1.1 (setup +5.7 ps, hold +12.1 ps, drop 0.38%).
- The top, ``wdec_top``: SIGNOFF OPEN, 29 checks passed, drc open only
  under the ``tool:`` row on rule M4.W.3 (1319 markers). Setup +27.7 ps (was
  +31.3), hold +8.4 ps (was +9.8), drop 1.15% on VDD, 1.80% on VSS and 0.43%
  on VDD_PLL, as before. Mutants 29 of 30 and 20 of 20 in control logic (was
  19 of 20).
  The top is therefore not signed off in the sign-off's own terms.

The own checks pass on both layouts, ``make views`` writes both levels'
views and agrees with the project's constraints in every group, and the
damaged cases fail as they must.

Open
~~~~

Each stands in ``signoff/pending`` with its figure and cause:

- DRC rule M4.W.3 at the top, a ``tool:`` row, tried again at this release
  with sign-off 1.6d (1319 markers). ``make check-sram-pins`` stands in.
- Global-route overflow before detailed routing: 12 tracks in the slice (2
  after the repairs at global route) and 1 in the top, all on edges with
  free tracks.
- The top's cells are 5,853 over the 28,000 first planned. Beyond its
  24,614 synthesized cells it holds the ports' buffers (2,773, the 36 kept
  ones among them), placement's buffers on the long spine wires (3,209),
  the partial-sum repeaters (1,024) and the hold buffers that the clock's
  skew at FF and the stream budgets' derates ask for (1,399). The edge
  stations stand at the west end, not at the slice pins as the
  specification plans.
- Mutant survivors that no test catches, each with its reason in the
  survivor records.

Release 1.1
-----------

Release 1.1 is the weight-stream decoder as ``make signoff`` built and judged
it in a clean clone: slice-6 and top-13 (see the run record *Release 1.1
pass*). The sources are those of commit ``87f02aa``. The slice was signed
off at ``c72df1e``, whose slice inputs are the same, and the top's sign-off
and the steps after it ran at ``87f02aa``, which mended the top bench. Later
commits change only documents, records and the pending list.

Release 1.1 changes no function. The RTL and the slice's layout are those of
release 1.0, and the top was laid out again on its changed power grid. The
release 1.0 commit ``9a094d7`` still builds.

What changed:

- Mutant survivors. Each survivor of the sign-off's draw and of draws
  ``--seed`` 1, 2 and 3 at both levels is answered in the records *Slice
  mutant survivors* and *Top mutant survivors*: by a new directed case or
  check (four cases at each level, played behind existing cases, so each
  bench keeps its twelve runs), or with the reason why no short test reaches
  it. No new test failed on the design.
- Hand-off constraints. The views' SDC now names each budget's reference
  register, and ``make views`` checks each view alone against the project's
  constraints, port group by port group, within 1 ps. The check fails on the
  files that release 1.0 wrote.
- Power grid. The south band under the slices had two M8 stubs 80 nm apart,
  which the deck read as M8.S.6 and M8.S.8. The grid now draws the band's
  ground strap and a 0.4 um VDD strap in each band.
- The top bench's APB and scan-output checks wait for func mode to settle
  after the new shift phase, which the first release run's gate-level
  simulation showed they did not.

Signed off
~~~~~~~~~~

- The slice, ``wdec_slice``: SIGNOFF PASS, 28 checks with lock N/A in the
  clone; the lock, run alone in the same clone with the lock beside it,
  passes. Figures as in release 1.0 (setup +5.7 ps, hold +12.1 ps, drop
  0.38%).
- The top, ``wdec_top``: SIGNOFF OPEN, 29 checks passed, drc open only under
  the ``tool:`` row on rule M4.W.3 (1279 markers, as before). Setup +31.3 ps
  (was +22.0), hold +9.8 ps (was +9.9), drop 1.15% on VDD and 1.80% on VSS.
  The deck's windows hold no M8.S.6 or M8.S.8 marker (43 of each before).
  The top is therefore not signed off in the sign-off's own terms.

The own checks pass on both layouts, as in release 1.0, with the figures of
top-13 in the README. ``make views`` writes the views with the reference
pins, and its check agrees with the project's constraints within 0.00 ps in
every group of both levels and modes. The damaged cases fail as they must.

Open
~~~~

Each stands in ``signoff/pending`` with its figure and cause:

- DRC rule M4.W.3 at the top, a ``tool:`` row, tried again at this release
  (see the run record). ``make check-sram-pins`` stands in.
- Global-route overflow before detailed routing: 12 tracks over the adjusted
  capacity in the slice (2 after the repairs at global route) and 1 in the
  top, all on edges with free tracks.
- Port-register spread at FF in flat timing, 43.4 ps on ``wt3`` against 41
  ps, reported and not held.
- Mutant survivors that no test catches, each with its reason in the
  survivor records.

Release 1.0
-----------

Release 1.0 is the weight-stream decoder as ``make signoff`` built and judged
it from the sources at commit ``9c0eb99``: slice-5 and top-12 (see the run
records, section *Closure, fourth pass*). Later commits change only
documents, records and the pending list.

Signed off
~~~~~~~~~~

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
~~~~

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
~~~~~~~~~~

``make views`` writes, for each level, into ``build/views/wdec_slice`` and
``build/views/wdec_top``: the GDS, the LEF (the slice's with its free M6
tracks, the top's as a hard block), Liberty at SS, TT and FF, each written
in a session with one corner, the netlist, SPEF for each corner and SDC for
each mode, with a manifest of sizes and checksums. The PLL's LEF, Liberty at
SS, TT and FF, LVS netlist and model are in ``views/pll``. The integration
notes, section *Hand-off views*, give each file's known limits.
