# Bermejo-WDEC weight-stream decoder

The decoder turns an NPU's compressed weight stream into FP8 weight beats for
eight MAC clusters, in ASAP7 at 1.219 GHz (820 ps). A 512-bit AXI4-Stream
enters on the west edge and a central spine splits it onto eight 64-bit links.
Each of the eight hardened slices decodes four prefix-coded index streams,
looks the indices up in codebooks held in SRAM, adds the group's residual
vector, attaches the E8M0 scale and sends a 264-bit weight beat to its MAC
cluster. The spine also holds the codebook loader, a 32-bit APB register file
and the clocking team's PLL. The design holds 48 SRAMs.

![routed top](runs/pictures/top_routed.png)

Both levels are **signed off** at these sources, as **release 1.5**: `make
signoff` in a clean clone of commit `b00b984` built both levels to GDS, and
`signoff run signoff/wdec_slice.toml` says SIGNOFF PASS on the routed
slice-11 (29 checks) and `signoff run signoff/wdec_top.toml` says SIGNOFF
PASS on the routed top-18 (30 checks), both modes, SS, TT and FF. The same
`make signoff` then ran the own checks, both levels' coupling readings, the
top's reading beside the slices' wires, the drop with the slices' current at
their stacks and the hand-off views, all of which pass. Later commits change
only documents, records, pictures, the figures file, the bench script
(`scripts/run_bench.sh`, outside the build) and the figures of the pending
row. The figures below come from those runs, recorded in
[runs/](runs/README.rst) and [runs/signoff.csv](runs/signoff.csv); see the
release note in [doc/release.rst](doc/release.rst).

Release 1.5 mends the slice's group fetch: a layer header right behind a
layer's last `GROUP` word had started the next layer before that word's
beats left, so they were lost and `TRUNCATED_LAYER` was set. A staged
`GROUP` word that is still to be written now counts as on its way. The
slice bench's new case `group_header` fails on the old RTL (128 of 133
beats) and passes on the new. Both levels were laid out anew from the
mended RTL with the flow of release 1.4 (see
[runs/release_1_5.rst](runs/release_1_5.rst)); no ECO or metal patch was
needed. `make check-metal-only`, which showed at commit `daec042` that
release 1.3's slice differs from release 1.2's only by its M4 bars, stays in
the tree outside the build and CI. Release 1.4 (commit `86bba8c`, runs slice-10 and top-17) and the
releases before it still build.

The RTL is frozen at commit `93863c1` (see the specification, section
*RTL freeze*, for the die areas that the outline gives).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 820 ps, WNS >= 0 | slice +17.0 ps (sign-off); top +36.8 ps (sign-off, slices by their views); flat across both levels +15.3 ps (own script) | slice-11, top-18 |
| hold, every corner and mode | >= 0 | slice +11.3 ps (sign-off); top +5.4 ps in func and in shift at FF (sign-off); flat at FF +5.4 ps in func and shift, +21.9 ps at SS (own script) | slice-11, top-18 |
| weights per lane per cycle, uniform random indices | >= 7 | 7.482 (slice bench), 7.411 (top bench, lowest slice) | bench `+test=workload` |
| latency, stream to weights at the top edge | <= 16 cycles | 15 | bench `+test=latency` |
| longest hop of the link path | 400 um (specification, section *Spine*; the requirements' about 300 um along the spine) | 381.1 um routed (own script) | top-18 |
| coupling bound: couplings doubled for setup at SS, left out for hold at FF | every endpoint >= 0 (own reading) | slice +3.5 / +11.4 ps; top +15.0 / +7.0 ps (func), +48.3 / +5.1 ps (shift) | slice-11, top-18 |
| partial sums, pin to pin | 180 ps | 113.0 ps at SS, 77.3 ps at FF, flat (own script) | top-18 |
| insertion, PLL output to any core flop | <= 650 ps | 606.3 ps at SS, flat (own script) | top-18 |
| port registers of one interface | within 5% of the period (41 ps) of their mean | 20.0 ps worst at SS (each weight bus), 30.3 ps worst at FF (`wt3`, `wt7`), flat (own script); every core-clock port register, chain ends among them, within 18.6 ps (slice) and 10.4 ps (top) of the mean (sign-off) | top-18, slice-11 |
| forwarded clocks against their interfaces' port registers | within 41 ps at SS and FF | fabric_clk -8.2 / -9.4 ps, mac_clk_south -10.6 / +3.3 ps, mac_clk_north -8.8 / +5.8 ps at SS / FF, flat (own script) | top-18 |
| slice utilization | 60% | 59.9% routed (own script) | slice-11 |
| SLVT share | <= 35% of cells | slice 19.2%, top 15.6% (own script) | slice-11, top-18 |
| static IR, slice fed at the top's via stacks | 1% | 0.38% (2.65 mV, sign-off; estimate: typical-only SRAM timing) | slice-11 |
| static IR, top, fed at the bumps | 2% on VDD and VSS | sign-off VDD 1.14%, VSS 1.79%; with each slice's current drawn at its via stacks as its own run feeds them, VDD 1.78%, VSS 1.68% (own script) | top-18 |
| static IR, top plus slice | 3% | VDD 2.15%, VSS 2.06% at the worst stack (own script, the slice's own 0.38% added) | top-18, slice-11 |
| PLL halo | no cell within 6 um, no routing over it below M8 | 0 cells within 6 um; no wire on M1 to M7 over the PLL but each pin's own net in its M4 access window (routed floorplan check) | top-18 |
| PLL rail | VDD_PLL its own net from two bumps, never joined to VDD; 2% at 3 mA | VDD_PLL touches no VDD shape, one connected net from its 2 bumps to the PLL's 4 pin shapes (own script); drop 0.43% (sign-off) | top-18 |
| PLL pin timing | clk_out at most 20 fF; 10 ps of jitter in the setup uncertainty; divider and enable change only in reset; lock synchronized | max_capacitance 20 fF in the SS, TT and FF views; routed load 2.6 fF (own script); the top's constraints hold the jitter in their 25 ps; the PLL model's assertion in every top bench run and the APB refusal test (`+test=apb`); crossings check passes (10 items) | top-18 |
| layers | slice M1 to M6, top M1 to M7, M8 and M9 power | held by the floorplan check and the sign-off's routing check | slice-11, top-18 |
| scan | 4 chains a slice, 36 at the top, one clock domain each | every chain shifts a pattern with no wrong bit on both routed netlists (own script) | slice-11, top-18 |
| cells | 36,000 a slice, 28,000 top, about 316,000 | 36,706 a slice and 35,491 top as placed (4,872 repeaters and 266 hold cells of the top on link hops), 329,139 with eight slices (4.2% over 316,000); 29,646 and 24,614 at synthesis (own script) | slice-11, top-18 |
| SRAMs | 48 | 48 | |
| die | slice at 60%, top from the plan | slice 164.16 x 82.08 um (13,474 um2), top 691.20 x 235.98 um (163,109 um2), both within the locked goals | slice-11, top-18 |

## What is closed and what is open

Closed:
- Specification, interface, review table and integration notes in
  [doc/](doc/); RTL freeze declared in the specification.
- Reference model, cycle model and generated vectors; RTL of both levels;
  testbenches of both levels (12 runs each, all passing, the slice's case
  `group_header` for a header right behind a layer's last `GROUP` word
  among them; coverage and mutants pass at both levels in the sign-off).
- Every surviving mutant of the sign-off's draw and of draws `--seed` 1, 2
  and 3 at both levels is answered, by a new directed case or check or with
  its reason, one row each in
  [runs/survivors_slice.rst](runs/survivors_slice.rst) and
  [runs/survivors_top.rst](runs/survivors_top.rst). Draw 1 in the release
  1.5 runs: slice 28 of 30 and 20 of 20 in control logic, top 29 of 30 and
  19 of 20 (control mutant 90, which the record argues changes nothing,
  survives). The proofs use the open prover, for reasons that the survivor
  records give.
- Slice: laid out to GDS from the RTL of `93863c1`, **SIGNOFF PASS**
  (slice-11, 29 checks); its post-route repair reads the extraction with the
  couplings doubled for setup.
- Top: floorplan, placement with the link stages along the data flow,
  designed clock trunk, forwarded clocks built against their interfaces,
  routing with no router violation and no global-route overflow, a
  post-route repair that balances the top's registers with the slices' and
  repairs setup (with the couplings doubled), hold (plainly and with them
  left out) and shift hold in rounds read at FF as the sign-off reads it,
  GDS, and **SIGNOFF PASS** (top-18, 30 checks).
- Extraction: the routed and final layouts of both levels are extracted by
  OpenROAD from their DEF, as the sign-off's timing extracts them (the
  same SPEF line for line on top-16's DEF), and the top's repairs and
  reports, the slice's timing views, the hand-off SPEF files and the flat
  checks read that extraction. The router's own extraction gave the slice
  clock trunk 7% less capacitance, which hid top-16's hold miss in shift
  (+13.6 ps in the flow's reading, -2.4 ps in the sign-off's).
- Link hops: every register-to-register hop of the link path within the
  specification's 400 um (section *Spine*, *Longest hop*), 381.1 um at most
  on the routed top (`make top-check-link-hops`, placed in CI with a damaged
  case that must fail, routed in the own checks).
- The top's repair buffers, traced to their causes in
  [runs/top_13_buffers.rst](runs/top_13_buffers.rst): the router's noise
  cures, which no limit asks for, are off for the top; hold is repaired from
  global route on, only at the ends that miss the margin and with the kit's
  delay cells. The top went from 55,812 to 33,853 cells of its own (15,226 to
  1,399 hold and 7,811 to 159 slew buffers) and the design from 348,148 to
  326,189, with every timing, clock and drop figure still met (see
  [runs/release_1_2.rst](runs/release_1_2.rst)).
- Port-register spread within 41 ps at FF as well as SS, held by the flat
  clock check (top-18: 20.0 ps at SS, 30.3 ps at FF); the top's clock
  balance keeps the top's registers ahead of the slices' at SS, since at FF
  the slices next to the trunk's root come earlier against them.
- The power grid of the top meets the drop limits in the sign-off's own run
  and with the slices' current drawn at their stacks (own script). Its edge
  bands now hold a ground strap and a 0.4 um VDD strap each, in place of the
  two M8 stubs 80 nm apart that the deck read as M8.S.6 and M8.S.8: the
  sign-off's windows have held no marker of either rule since top-13 (see
  [runs/release_1_1.rst](runs/release_1_1.rst)).
- The project's own checks on both routed levels, in CI: scan shift through
  all 40 chains (4 and 36), four-state run, SLVT share, utilization, flat
  clock insertion, port spread and forwarded clocks, flat timing in both
  modes at SS and FF, the PLL's halo, rail and clock load, the SRAM supply
  vias, the kit's deck on the slice's M4, V4 and M5 over the SRAMs (no
  marker), the link hops, and the cell count.
- Hand-off views of both levels by `make views`: GDS, LEF, Liberty at SS, TT
  and FF, netlist, SPEF per corner and SDC per mode. The SDC names each port
  budget's reference register, and `make views` reads each SDC alone on the
  views' netlist and parasitics and compares every port group's worst setup
  and hold slack with the project's constraints (0.00 ps apart on top-18
  and slice-11, within 1 ps required); it fails on the SDC that release 1.0
  wrote.
  See the integration notes, section *Hand-off views*, for their limits.
- CI runs both levels from synthesis to GDS with every check above in about
  16 minutes (`.ci/run` in a clean clone of commit `9aa1353` with an empty
  HOME, 934 s with the package install, after the release run).

Open (the slice's overflow row stands in [signoff/pending](signoff/pending)
with its figures, the others here and in the records):
- Global routing leaves 9 tracks over the adjusted capacity in the slice (3
  after the repairs at global route), all on edges with free tracks;
  detailed routing ends with no violation. The top's global route ends with
  none.
- Coupling. The sign-off counts coupling capacitance as grounded load and
  no crosstalk delay. Both levels meet a bound from their extraction, the
  couplings doubled for setup and left out for hold (slice +3.5 / +11.4 ps,
  top +15.0 / +7.0 ps), and the slices' own wires under the top cost the top
  at most 12.6 ps (`make top-slice-coupling`). An extraction that lists
  couplings across layers, which the flow's extraction takes to ground,
  fails the top when those are doubled too: by 28.2 ps of setup on 16 ends
  (hops from T1 to five links' FIFOs and one to a station, stream input
  ports, a path inside T1) and by up to 1.9 ps of hold on two stream input
  ports. The router's own crosstalk terms fail it too (integration notes,
  section *Coupling*; [runs/release_1_5.rst](runs/release_1_5.rst)).
- The top holds 35,491 cells of its own, 7,491 over the first plan's
  28,000: the link path's 4,872 repeaters and 266 hold cells, since its
  stages span the spine, the ports' buffers, the partial-sum repeaters and
  1,421 hold buffers. The design's 329,139 cells stay within 5% of the
  316,000 planned.
- The slice's own post-route repair still reads the router's extraction;
  its sign-off, on OpenROAD's, passes with +17.0 ps of setup and +11.3 ps of
  hold.
- The slice's drain condition was read for other words that leave the link
  input unseen by inspection only; no proof of it was run. No top bench
  case sends a header right behind a layer's last `GROUP` word to a drained
  slice.
- Mutant survivors that no short test reaches or that are argued to change
  no output without a finished proof, listed with their reasons in the
  survivor records (among them control mutant 90 of the top's sign-off draw
  and one control survivor of its `--seed 1` draw, with no test found).
- At one beat per group the slice gives 6.4 weights per lane per cycle,
  bound by the link and the single-port group page; the requirement's rate
  is met for groups of two beats or more.
- Latency is 15 cycles at four lanes, within 16, where the plan gave 13: a
  word waits a cycle in the T2 FIFO behind the word that a layer's header
  leaves there (specification, section *Latency*). At six lanes, which the
  sizing parameter's range accepts, it would be 17, over the limit; the
  specification says so, and no RTL change was made.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the model's and the own scripts' unit tests, both levels' layouts at
full size from synthesis to GDS, and beside them `signoff run --only
lock,design,bench,coverage,mutants` at both levels, `signoff run --early` on
each placed DEF, the project's floorplan check, a gate on router violations
and negative slack that `signoff/pending` does not list, the sign-off's
placement, grid, routing and rebuilt checks on each final layout, equivalence
of each final netlist with the RTL, the project's own checks (`make
own-checks`), and the slice's hand-off constraint check with its damaged
case (`make views-check-slice views-check-slice-damaged`). Each job runs at its own pinned thread count and writes its log
to `build/ci/`; a clean clone of commit `9aa1353` took 16 minutes.

`make signoff` builds both levels from a clean checkout to GDS, runs the
whole sign-off on the slice while the top is laid out and then on the top
(both with `--record`), and then the own checks, both levels' coupling
readings (`make slice-coupling` and `make top-coupling`, into
`build/slice/coupling/` and `build/top/coupling/`), the top's reading beside
the slices' wires (`make top-slice-coupling`), the top's drop with the
slices' current at their stacks (`make check-ir-spread`, and its damaged-grid
run, which must fail), the hand-off views with their constraint check
(`make views`, into `build/views/`) and the check's damaged cases, which must
fail.

The project needs:
- the `signoff` command, which is the project's sign-off and judges every
  level (only SIGNOFF PASS is signed off);
- the team's synthesis, place-and-route, simulation and equivalence tools,
  listed with their versions in [tools/README.rst](tools/README.rst);
- OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), OpenROAD for
  the routed and final layouts' extraction, the pictures and the own drop
  check, Verilator, Python 3 and pytest.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | `lib/` wrappers and package, `slice/`, `spine/` |
| `tb/` | testbenches of both levels |
| `model/` | reference model, scheduler cycle model, vector generator |
| `tests/` | generated vectors and own test inputs, unit tests of own scripts |
| `views/` | PLL views, SRAM simulation models |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and post-route repair scripts |
| `signoff/` | sign-off configurations, locked limits, generated power sources, pending list |
| `scripts/` | the project's own checks |
| `tools/` | everything that names a tool |
| `runs/` | run table, run records, pictures, sign-off figures |
