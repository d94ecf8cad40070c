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
SIGNOFF PASS on the routed slice-4 (29 checks passed, both modes, SS, TT and
FF). The top is laid out to GDS on those slices (run top-11) and run through the whole sign-off, which says
SIGNOFF FAIL: 28 checks pass, among them slack in both modes at every
corner, clocks, electrical, crossings, lvs, routing, equivalence, coverage,
mutants and levels, and two fail, ir and drc, now listed as open below. The
design as a whole is therefore **not signed off**.
The figures below come from the runs recorded in [runs/](runs/README.rst)
and from the sign-off runs of both levels, whose figures are in
[runs/signoff.csv](runs/signoff.csv); the layouts were built from the sources
at commit `3a1e977`, which later commits change only in documents and in
the pending list.

The RTL is frozen at commit `7da1f0d` (see the specification, section
*RTL freeze*, for the die areas that the outline gives).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 820 ps, WNS >= 0 | slice +10.2 ps (sign-off); top +34.1 ps (sign-off, slices by their views); flat across both levels +4.7 ps (own script) | slice-4, top-11 |
| hold, every corner and mode | >= 0 | slice +5.2 ps at FF (sign-off); top +1.9 ps (sign-off, shift at FF); flat func +5.5 ps at FF, shift -1.0 ps at SS at one slice scan input (own script, listed) | slice-4, top-11 |
| weights per lane per cycle, uniform random indices | >= 7 | 7.482 (slice bench), 7.411 (top bench, lowest slice) | bench `+test=workload` |
| latency, stream to weights at the top edge | <= 16 cycles | 15 | bench `+test=latency` |
| partial sums, pin to pin | 180 ps | 119.1 ps at SS, flat on the routed top (own script) | top-11 |
| insertion, PLL output to any core flop | <= 650 ps | 633.4 ps at SS, flat (own script) | top-11 |
| port registers of one interface | within 5% of the period (41 ps) of their mean | 20.0 ps worst (weight buses), stream 12.6 ps, flat (own script); slice link 6.7, weights 19.9, status 14.0 ps | top-11, slice-4 |
| slice utilization | 60% | 59.6% routed (own script; sign-off 59.55%) | slice-4 |
| SLVT share | <= 35% of cells | slice 20.7%, top 11.8% (own script) | slice-4, top-11 |
| static IR, slice fed at the top's via stacks | 1% | 0.38% (2.654 mV, sign-off; estimate: typical-only SRAM timing) | slice-4 |
| static IR, top, fed at the bumps | 2% on VDD and VSS, 2% on VDD_PLL | VDD 2.94%, VSS 2.79% at the nodes where the sign-off draws each slice's whole power (listed as a `tool:` row); the top's own cells at most 0.93% on VDD and 1.64% on VSS in the same run; VDD_PLL passes (sign-off) | top-11 |
| layers | slice M1 to M6, top M1 to M7, M8 and M9 power | held by the floorplan check and the sign-off's routing check | slice-4, top-11 |
| scan | 4 chains a slice, 36 at the top, one clock domain each | every chain shifts a pattern with no wrong bit on both routed netlists (own script) | slice-4, top-11 |
| cells | 36,000 a slice, 28,000 top | 29,424 a slice and about 24,600 top at synthesis, about 260,000 in all | synthesis |
| SRAMs | 48 | 48 | |
| die | slice at 60%, top from the plan | slice 164.16 x 82.08 um (13,474 um2), top 691.20 x 235.98 um (163,109 um2) | slice-4, top-11 |

## What is closed and what is open

Closed:
- Specification, interface, review table and integration notes in
  [doc/](doc/); RTL freeze declared in the specification.
- Reference model, cycle model and generated vectors; RTL of both levels;
  testbenches of both levels (12 runs each, all passing; coverage and
  mutants pass at both levels in the sign-off).
- Slice: laid out to GDS with its LEF, Liberty for SS, TT and FF (each
  written in a session of its own), netlist and SPEF, and **SIGNOFF PASS**.
- Top: floorplan, placement, designed clock trunk with each slice's clock
  pin aimed by its view, routing with no router violation, a post-route
  repair that balances the top's registers with the slices' and repairs
  setup and hold, GDS, and a whole sign-off run (SIGNOFF FAIL on ir and drc, 28 checks passed).
- The project's own checks on both routed levels, in CI: scan shift through
  all 40 chains (4 and 36), four-state run, SLVT share, utilization, flat
  clock insertion and port spread, flat timing in both modes at SS and FF.
- CI runs both levels from synthesis to GDS (about 71 minutes).

Open (each stands in [signoff/pending](signoff/pending) with its figure):
- DRC at the top: 1319 markers of rule M4.W.3 (vertical M4 of an even
  multiple of the minimum width) in the 336 windows that the top's run drew,
  the first inside `u_slice_4`'s area; the shapes are not yet traced.
- Static IR at the top: the sign-off draws each slice's own-run power
  (53.9 mW) as one load at the slice's centre and reads 2.94% on VDD and
  2.79% on VSS there, against 2%; the slice itself draws it through 549 VDD
  and 480 VSS via stacks, where its own run reads 0.38%. Listed as a
  `tool:` row; no own check of the top's grid with the slices' current
  spread over their stacks exists yet.
- Flat timing reads -1.0 ps of hold in shift at SS from `scan_in[30]` into
  the first flop of `u_slice_7`'s chain 2, on a placed scan trunk; the top's
  sign-off, which times the slice by its view, meets it.
- The slice's global route leaves 54 tracks of overflow before detailed
  routing, which ends with no violation; the top's ends 95 tracks over the
  adjusted capacity, all on edges with free tracks.
- At one beat per group the slice gives 6.4 weights per lane per cycle,
  bound by the link and the single-port group page; the requirement's rate
  is met for groups of two beats or more.
- The spine's latency is 4 cycles from acceptance to the slice's link
  capture, where the plan gave 3 (15 in all, within 16).

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the model's and the own scripts' unit tests, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, both levels' layouts at
full size from synthesis to GDS, `signoff run --early` on each placed DEF, the
project's floorplan check, a gate on router violations and negative slack
that `signoff/pending` does not list, the sign-off's placement, grid, routing
and rebuilt checks on each final layout, the project's own checks (`make
own-checks`: SLVT share, slice utilization, flat clock insertion and
port-register spread, scan shift through every chain, the four-state run,
flat timing across the levels), and equivalence of each final netlist with
the RTL. `make signoff` builds every level from a clean checkout to GDS and
runs the whole sign-off on each, the slice first.

The project needs:
- the `signoff` command, which is the project's sign-off and judges every
  level (only SIGNOFF PASS is signed off);
- the team's synthesis, place-and-route, simulation and equivalence tools,
  listed with their versions in [tools/README.rst](tools/README.rst);
- OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), OpenROAD for
  pictures, Verilator, Python 3 and pytest.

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
