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

The slice is **signed off**: `signoff run signoff/wdec_slice.toml` says
SIGNOFF PASS on the routed slice-5 (29 checks passed, both modes, SS, TT and
FF). The top, laid out on those slices (run top-12), says SIGNOFF OPEN in its whole sign-off run: 29 checks pass, among them slack in both modes at every corner, ir, clocks, electrical, crossings, lvs, routing, equivalence, coverage, mutants and levels, and drc stands open only under the `tool:` row on rule M4.W.3, for which an own check stands in. The design as a whole is therefore **not signed off**: the top is SIGNOFF OPEN, not PASS.
The figures below come from the runs recorded in [runs/](runs/README.rst),
from the whole sign-off runs of both levels, whose figures are in
[runs/signoff.csv](runs/signoff.csv), and from the own checks on the same
layouts; both layouts were built by `make signoff` from the sources at
commit `9c0eb99`, which later commits change only in documents, records
and the pending list.

**Release 1.0** is this state: both levels as `make signoff` built and
judged them from commit `9c0eb99`, with the open items below (release note:
[doc/release.rst](doc/release.rst)).

The RTL is frozen at commit `7da1f0d` (see the specification, section
*RTL freeze*, for the die areas that the outline gives).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 820 ps, WNS >= 0 | slice +5.7 ps (sign-off); top +22.0 ps (sign-off, slices by their views); flat across both levels +0.9 ps, inside a slice (own script) | slice-5, top-12 |
| hold, every corner and mode | >= 0 | slice +12.1 ps (sign-off); top +9.9 ps (sign-off); flat +10.6 ps at FF in both modes, +32.4 ps at SS (own script) | slice-5, top-12 |
| weights per lane per cycle, uniform random indices | >= 7 | 7.482 (slice bench), 7.411 (top bench, lowest slice) | bench `+test=workload` |
| latency, stream to weights at the top edge | <= 16 cycles | 15 | bench `+test=latency` |
| partial sums, pin to pin | 180 ps | 119.6 ps at SS, 81.3 ps at FF, flat (own script) | top-12 |
| insertion, PLL output to any core flop | <= 650 ps | 641.7 ps at SS, flat (own script) | top-12 |
| port registers of one interface | within 5% of the period (41 ps) of their mean | 28.0 ps worst at SS (weight buses), stream 9.3 ps, flat (own script); at FF 43.3 ps on `wt3`, reported and open; slice (sign-off) port skew 22.3 ps | top-12, slice-5 |
| forwarded clocks against their interfaces' port registers | within 41 ps at SS and FF | fabric_clk -9.2 / -10.4 ps, mac_clk_south +8.6 / +18.6 ps, mac_clk_north +7.6 / +14.7 ps at SS / FF, flat (own script) | top-12 |
| slice utilization | 60% | 60.0% routed (own script; sign-off 59.96%) | slice-5 |
| SLVT share | <= 35% of cells | slice 20.0%, top 9.7% (own script) | slice-5, top-12 |
| static IR, slice fed at the top's via stacks | 1% | 0.38% (2.649 mV, sign-off; estimate: typical-only SRAM timing) | slice-5 |
| static IR, top, fed at the bumps | 2% on VDD and VSS | sign-off VDD 1.15%, VSS 1.80%; with each slice's current drawn at its via stacks as its own run feeds them, VDD 1.79%, VSS 1.68% (own script) | top-12 |
| static IR, top plus slice | 3% | VDD 2.17%, VSS 2.06% at the worst stack (own script, the slice's own 0.38% added) | top-12, slice-5 |
| PLL halo | no cell within 6 um, no routing over it below M8 | 0 cells within 6 um; no wire on M1 to M7 over the PLL but each pin's own net in its M4 access window (routed floorplan check) | top-12 |
| PLL rail | VDD_PLL its own net from two bumps, never joined to VDD; 2% at 3 mA | VDD_PLL touches no VDD shape, one connected net from its 2 bumps to the PLL's 4 pin shapes (own script); drop 0.43% (sign-off) | top-12 |
| PLL pin timing | clk_out at most 20 fF; 10 ps of jitter in the setup uncertainty; divider and enable change only in reset; lock synchronized | max_capacitance 20 fF in the SS, TT and FF views; routed load 2.7 fF (own script); the top's constraints hold the jitter in their 25 ps; the PLL model's assertion in every top bench run and the APB refusal test (`+test=apb`); crossings check passes (10 items) | top-12 |
| layers | slice M1 to M6, top M1 to M7, M8 and M9 power | held by the floorplan check and the sign-off's routing check | slice-5, top-12 |
| scan | 4 chains a slice, 36 at the top, one clock domain each | every chain shifts a pattern with no wrong bit on both routed netlists (own script) | slice-5, top-12 |
| cells | 36,000 a slice, 28,000 top, about 316,000 | 36,542 a slice and 56,154 top as placed, 348,490 with eight slices; 29,435 and 24,614 at synthesis (own script; the specification now gives the sizes as placed) | slice-5, top-12 |
| SRAMs | 48 | 48 | |
| die | slice at 60%, top from the plan | slice 164.16 x 82.08 um (13,474 um2), top 691.20 x 235.98 um (163,109 um2), both within the locked goals | slice-5, top-12 |

## What is closed and what is open

Closed:
- Specification, interface, review table and integration notes in
  [doc/](doc/); RTL freeze declared in the specification.
- Reference model, cycle model and generated vectors; RTL of both levels;
  testbenches of both levels (12 runs each, all passing; coverage and
  mutants pass at both levels in the sign-off).
- Slice: laid out to GDS, **SIGNOFF PASS** (slice-5).
- Top: floorplan, placement, designed clock trunk, forwarded clocks built
  against their interfaces, routing with no router violation, a post-route
  repair that balances the top's registers with the slices' and repairs
  setup, hold and shift hold, GDS, and a whole sign-off run (SIGNOFF OPEN, only the M4.W.3 `tool:` row).
- The power grid of the top meets the drop limits in the sign-off's own run
  and with the slices' current drawn at their stacks (own script), after the
  M8 and M9 straps were widened and the bumps rearranged (see
  [runs/closure_fourth_pass.rst](runs/closure_fourth_pass.rst)).
- The project's own checks on both routed levels, in CI: scan shift through
  all 40 chains (4 and 36), four-state run, SLVT share, utilization, flat
  clock insertion, port spread and forwarded clocks, flat timing in both
  modes at SS and FF, the PLL's halo, rail and clock load, the SRAM supply
  vias, and the cell count.
- Hand-off views of both levels by `make views`: GDS, LEF, Liberty at SS, TT
  and FF, netlist, SPEF per corner and SDC per mode (see the integration
  notes, section *Hand-off views*, for their limits).
- CI runs both levels from synthesis to GDS with every check above in about
  25 minutes (a clean-clone run of commit `94a2b67`, with an empty HOME; 34
  minutes on `752a0b9` beside other runs).

Open (each stands in [signoff/pending](signoff/pending) with its figure):
- DRC at the top, rule M4.W.3: the sign-off draws the SRAMs' LEF pins into
  the slice's own run but not into the top's, where the SRAMs sit empty in
  the slice's GDS, so the slice's 2004 supply vias onto the SRAMs' M4 pins
  read as stand-alone M4 there. Listed as a `tool:` row; the own check
  `make check-sram-pins` stands in and finds every such shape inside a pin of
  its own net.
- Global routing leaves 12 tracks over the adjusted capacity in the slice (2
  after the repairs at global route) and 1 in the top, all on edges with
  free tracks; detailed routing ends with no violation at both levels.
- Port-register spread at FF in flat timing: 43.3 ps on `wt3` against 41 ps,
  reported and not held (at SS 28.0 ps).
- At one beat per group the slice gives 6.4 weights per lane per cycle,
  bound by the link and the single-port group page; the requirement's rate
  is met for groups of two beats or more.
- The spine's latency is 4 cycles from acceptance to the slice's link
  capture, where the plan gave 3 (15 in all, within 16).
- The top's cells as placed are twice the plan's 28,000, almost all of it
  repair buffers (15,468 hold and 7,900 slew buffers).
- In the edge band under each south slice column the grid leaves a VDD and a
  VSS stub of M8 80 nm apart, which the deck reads as M8.S.6 and M8.S.8 (rules
  that stock blocks break too, so the sign-off does not judge them); not yet
  traced in the grid script.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the model's and the own scripts' unit tests, both levels' layouts at
full size from synthesis to GDS, and beside them `signoff run --only
lock,design,bench,coverage,mutants` at both levels, `signoff run --early` on
each placed DEF, the project's floorplan check, a gate on router violations
and negative slack that `signoff/pending` does not list, the sign-off's
placement, grid, routing and rebuilt checks on each final layout, equivalence
of each final netlist with the RTL, and the project's own checks (`make
own-checks`). Each job runs at its own pinned thread count and writes its log
to `build/ci/`; a clean clone took 25 minutes.

`make signoff` builds both levels from a clean checkout to GDS, runs the
whole sign-off on the slice while the top is laid out and then on the top
(both with `--record`), and then the own checks, the top's drop with the
slices' current at their stacks (`make check-ir-spread`, and its damaged-grid
run, which must fail) and the hand-off views (`make views`, into
`build/views/`).

The project needs:
- the `signoff` command, which is the project's sign-off and judges every
  level (only SIGNOFF PASS is signed off);
- the team's synthesis, place-and-route, simulation and equivalence tools,
  listed with their versions in [tools/README.rst](tools/README.rst);
- OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), OpenROAD for
  pictures and the own drop check, Verilator, Python 3 and pytest.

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
