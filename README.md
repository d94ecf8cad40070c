# Bermejo-WDEC weight-stream decoder

The decoder turns an NPU's compressed weight stream into FP8 weight beats for
eight MAC clusters, in ASAP7 at 1.219 GHz (820 ps). A 512-bit AXI4-Stream
enters on the west edge and a central spine splits it onto eight 64-bit links.
Each of the eight hardened slices decodes four prefix-coded index streams,
looks the indices up in codebooks held in SRAM, adds the group's residual
vector, attaches the E8M0 scale and sends a 264-bit weight beat to its MAC
cluster. The spine also holds the codebook loader, a 32-bit APB register file
and the clocking team's PLL. The design holds 48 SRAMs.

![top placement](runs/pictures/top_placed.png)

The design is **not signed off**. This landing holds the trial netlist at full
size: the specification, the reference model, the RTL of both levels, both
testbenches, the constraints, the slice laid out through routing and GDS, and
the top placed at full size. The figures below come from the runs recorded in
[runs/](runs/README.rst), made on the sources of commit `5bdb622`; the bench
figures are the sign-off command's bench check on the same commit.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 820 ps, WNS >= 0 | slice routed +15.2 ps (layout's own report; sign-off timing not yet run on it); top placed -12.2 ps on the reset fan-out | slice-2, top-4 |
| hold at FF | >= 0 | slice routed +7.9 ps; top placed +12.8 ps, +10.1 ps after a first clock tree | slice-2, top-4, top-3 cts |
| weights per lane per cycle, uniform random indices | >= 7 | 7.482 (slice bench), 7.411 (top bench, lowest slice) | bench `+test=workload` |
| latency, stream to weights at the top edge | <= 16 cycles | 15 | bench `+test=latency` |
| partial sums, pin to pin | 180 ps | met at placement (+58.6 ps with M7 wire values) | top-3 |
| insertion, PLL output to any core flop | <= 650 ps | 647.3 ps at SS after a first top clock tree (estimate, placement parasitics) | top-3 cts |
| port registers of one interface | within 5% of the period (41 ps) of their mean | stream -4.1 to +3.3 ps (top, first clock tree); slice link 13.6, weights 15.3 ps (slice-1, own clock script) | top-3 cts, slice-1 |
| slice utilization | 60% | 59.8% routed | slice-2 |
| SLVT share | <= 35% of cells | slice 22.1%, top 7.9% (own script) | slice-2, top-4 |
| static IR, slice share | 1% | 0.28% fed over the M5 straps (sign-off ir check, estimate: typical-only SRAM timing and workload-free cell power) | slice-2 |
| static IR, top | 2% on VDD and VSS, 2% on VDD_PLL | not run | |
| layers | slice M1 to M6, top M1 to M7, M8 and M9 power | held by the floorplan check | slice-2, top-4 |
| cells | 36,000 a slice, 28,000 top | 29,435 a slice and 24,618 top at synthesis, about 260,000 in all | synthesis |
| SRAMs | 48 | 48 | |

## What is closed and what is open

Closed in this landing:
- Specification, interface, review table (R1 to R13 and five further cases,
  R14 to R18) and integration notes in [doc/](doc/).
- Bit-exact Python reference model, scheduler cycle model and generated test
  vectors ([model/](model/), [tests/cases/](tests/cases/)).
- RTL of both levels ([rtl/](rtl/)), one module per file.
- Testbenches of both levels, twelve runs each, all passing; the sign-off
  command's mutant check passes at both levels (26 of 30 and 17 of 20 control
  mutants caught at each).
- Constraints by mode and level ([constraints/](constraints/)) and the
  sign-off configurations ([signoff/](signoff/)); the early sign-off run
  passes on both placed designs.
- Slice: placement, clock tree, routing with no router violation, GDS and
  abstract views; equivalence of its routed netlist with the RTL.
- Top: floorplan and placement at full size, equivalence of its placed
  netlist with the RTL, the project's floorplan check.

Open (each miss stands in [signoff/pending](signoff/pending) with its figure):
- The top's clock tree, routing (216 M6 shorts beside the via stacks in a
  trial) and GDS, and its placed setup miss on the reset fan-out.
- 47 tracks of global-route overflow in the slice, which detailed routing
  absorbs.
- A whole `signoff run` at either level; the pending rows on slice timing,
  clock slew and port buffers come from the first routed slice and are not
  yet measured again.
- Flat timing across both levels, static IR at the top with its bumps, the
  slice's IR fed at the top's stack positions, scan shift and four-state
  checks of the top's routed netlist, coverage.
- At one beat per group the slice gives 6.4 weights per lane per cycle,
  bound by the link and the single-port group page; the requirement's rate is
  met for groups of two beats or more.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the model's unit tests, `signoff run --only lock,design,bench,mutants`
at both levels, the layout at full size as far as each level goes (the slice
through routing and GDS, the top through placement), `signoff run --early` on
each placed DEF, the project's floorplan check, a gate on router violations and
negative slack that `signoff/pending` does not list, and equivalence of each
layout's netlist with the RTL. `make signoff` builds every level from a clean checkout to
GDS and runs the sign-off command on each.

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
| `tests/` | generated vectors and own test inputs |
| `views/` | PLL views, SRAM simulation models |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree and routing scripts |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `scripts/` | the project's own checks |
| `tools/` | everything that names a tool |
| `runs/` | run table, run records, pictures |
