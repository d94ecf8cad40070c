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

Both levels are **signed off**: `signoff run signoff/wdec_slice.toml` says
SIGNOFF PASS on the routed slice-8 (29 checks, both modes, SS, TT and FF),
and `signoff run signoff/wdec_top.toml` says SIGNOFF PASS on the top laid out
on those slices, run top-15 (30 checks, among them slack in both modes at
every corner, drc, ir, clocks, electrical, crossings, lvs, routing,
equivalence, gate-level simulation, coverage, mutants and levels).
`signoff/pending` holds only the project's own rows on global-route
overflow.

**Release 1.3** is this state (release note: [doc/release.rst](doc/release.rst)).
`make signoff` built and judged both levels in a clean clone of commit
`daec042`. Later commits change only documents, records and the figures
file. The figures below come from those runs, slice-8 and top-15, recorded
in [runs/](runs/README.rst) and [runs/signoff.csv](runs/signoff.csv), and
from the own checks on the same layouts. Release 1.3 draws an M4 bar of the
slice's own at each of its 2004 supply vias onto the SRAMs' pins, whose
enclosures alone the top's drc had read as rule M4.W.3, and changes nothing
else (metal only; see [runs/release_1_3.rst](runs/release_1_3.rst)). It
also records the top's exposure to coupling. Releases 1.2 (commit
`b4d25ea`, runs slice-7 and top-14), 1.1 (commit `87f02aa`, runs slice-6 and
top-13) and 1.0 (commit `9a094d7`, runs slice-5 and top-12) still build.

The RTL is frozen at commit `7da1f0d` (see the specification, section
*RTL freeze*, for the die areas that the outline gives).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 820 ps, WNS >= 0 | slice +5.7 ps (sign-off); top +27.7 ps (sign-off, slices by their views); flat across both levels +0.9 ps, inside a slice (own script) | slice-8, top-15 |
| hold, every corner and mode | >= 0 | slice +12.1 ps (sign-off); top +8.4 ps (sign-off); flat at FF +10.5 ps in func and in shift, +32.4 ps at SS (own script) | slice-8, top-15 |
| weights per lane per cycle, uniform random indices | >= 7 | 7.482 (slice bench), 7.411 (top bench, lowest slice) | bench `+test=workload` |
| latency, stream to weights at the top edge | <= 16 cycles | 15 | bench `+test=latency` |
| partial sums, pin to pin | 180 ps | 113.8 ps at SS, 76.8 ps at FF, flat (own script) | top-15 |
| insertion, PLL output to any core flop | <= 650 ps | 639.4 ps at SS, flat (own script) | top-15 |
| port registers of one interface | within 5% of the period (41 ps) of their mean | 28.3 ps worst at SS (stream), 32.2 ps worst at FF (`wt2`), both held, flat (own script); slice (sign-off) port skew 22.3 ps | top-15, slice-8 |
| forwarded clocks against their interfaces' port registers | within 41 ps at SS and FF | fabric_clk -11.9 / -11.6 ps, mac_clk_south +21.1 / +32.8 ps, mac_clk_north -9.1 / +13.7 ps at SS / FF, flat (own script) | top-15 |
| slice utilization | 60% | 60.0% routed (own script; sign-off 59.96%) | slice-8 |
| SLVT share | <= 35% of cells | slice 20.0%, top 10.0% (own script) | slice-8, top-15 |
| static IR, slice fed at the top's via stacks | 1% | 0.38% (2.649 mV, sign-off; estimate: typical-only SRAM timing) | slice-8 |
| static IR, top, fed at the bumps | 2% on VDD and VSS | sign-off VDD 1.15%, VSS 1.80%; with each slice's current drawn at its via stacks as its own run feeds them, VDD 1.78%, VSS 1.68% (own script) | top-15 |
| static IR, top plus slice | 3% | VDD 2.16%, VSS 2.06% at the worst stack (own script, the slice's own 0.38% added) | top-15, slice-8 |
| PLL halo | no cell within 6 um, no routing over it below M8 | 0 cells within 6 um; no wire on M1 to M7 over the PLL but each pin's own net in its M4 access window (routed floorplan check) | top-15 |
| PLL rail | VDD_PLL its own net from two bumps, never joined to VDD; 2% at 3 mA | VDD_PLL touches no VDD shape, one connected net from its 2 bumps to the PLL's 4 pin shapes (own script); drop 0.43% (sign-off) | top-15 |
| PLL pin timing | clk_out at most 20 fF; 10 ps of jitter in the setup uncertainty; divider and enable change only in reset; lock synchronized | max_capacitance 20 fF in the SS, TT and FF views; routed load 2.7 fF (own script); the top's constraints hold the jitter in their 25 ps; the PLL model's assertion in every top bench run and the APB refusal test (`+test=apb`); crossings check passes (10 items) | top-15 |
| layers | slice M1 to M6, top M1 to M7, M8 and M9 power | held by the floorplan check and the sign-off's routing check | slice-8, top-15 |
| scan | 4 chains a slice, 36 at the top, one clock domain each | every chain shifts a pattern with no wrong bit on both routed netlists (own script) | slice-8, top-15 |
| cells | 36,000 a slice, 28,000 top, about 316,000 | 36,542 a slice and 33,853 top as placed, 326,189 with eight slices (3.2% over 316,000); 29,435 and 24,614 at synthesis (own script). Release 1.1 placed 55,812 top cells, 348,148 in all | slice-8, top-15 |
| SRAMs | 48 | 48 | |
| die | slice at 60%, top from the plan | slice 164.16 x 82.08 um (13,474 um2), top 691.20 x 235.98 um (163,109 um2), both within the locked goals | slice-8, top-15 |

## What is closed and what is open

Closed:
- Specification, interface, review table and integration notes in
  [doc/](doc/); RTL freeze declared in the specification.
- Reference model, cycle model and generated vectors; RTL of both levels;
  testbenches of both levels (12 runs each, all passing; coverage and
  mutants pass at both levels in the sign-off).
- Every surviving mutant of the sign-off's draw and of draws `--seed` 1, 2
  and 3 at both levels is answered, by a new directed case or check or with
  its reason, one row each in
  [runs/survivors_slice.rst](runs/survivors_slice.rst) and
  [runs/survivors_top.rst](runs/survivors_top.rst). Draw 1 in the release
  1.3 runs, as in release 1.2: slice 28 of 30 and 19 of 20 in control
  logic, top 29 of 30 and 20 of 20 (19 of 20 in release 1.1). The proofs use the open prover, for
  reasons that the survivor records give.
- Slice: laid out to GDS, **SIGNOFF PASS** (slice-8: slice-7's layout with
  an M4 bar of its own at each SRAM supply via, shown to differ in that
  metal alone by `make check-metal-only`).
- Top: floorplan, placement, designed clock trunk, forwarded clocks built
  against their interfaces, routing with no router violation, a post-route
  repair that balances the top's registers with the slices' and repairs
  setup, hold and shift hold, GDS, and a whole sign-off run, **SIGNOFF
  PASS** (top-15). Its drc read no marker outside the rules that stock
  blocks break, in the release run's windows and in two more draws
  (`--seed` 2 and 3).
- The top's repair buffers, traced to their causes in
  [runs/top_13_buffers.rst](runs/top_13_buffers.rst): the router's noise
  cures, which no limit asks for, are off for the top; hold is repaired from
  global route on, only at the ends that miss the margin and with the kit's
  delay cells. The top went from 55,812 to 33,853 cells of its own (15,226 to
  1,399 hold and 7,811 to 159 slew buffers) and the design from 348,148 to
  326,189, with every timing, clock and drop figure still met (see
  [runs/release_1_2.rst](runs/release_1_2.rst)).
- Port-register spread within 41 ps at FF as well as SS, now held by the
  flat clock check.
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
  marker), and the cell count.
- Hand-off views of both levels by `make views`: GDS, LEF, Liberty at SS, TT
  and FF, netlist, SPEF per corner and SDC per mode. The SDC names each port
  budget's reference register, and `make views` reads each SDC alone on the
  views' netlist and parasitics and compares every port group's worst setup
  and hold slack with the project's constraints (0.00 ps apart on top-15
  and slice-8, within 1 ps required); it fails on the SDC that release 1.0
  wrote.
  See the integration notes, section *Hand-off views*, for their limits.
- CI runs both levels from synthesis to GDS with every check above in about
  14 minutes (a clean-clone run of commit `daec042` with an empty HOME,
  beside the end of the release run).

Open (the overflow rows stand in [signoff/pending](signoff/pending) with
their figures, the others here and in the records):
- Global routing leaves 12 tracks over the adjusted capacity in the slice (2
  after the repairs at global route) and 1 in the top (at another edge than
  in release 1.1), all on edges with free tracks; detailed routing ends with
  no violation at both levels.
- Coupling. The sign-off counts coupling capacitance as grounded load and
  no crosstalk delay, and the top's flow runs without the router's noise
  cures. With the extraction's couplings doubled, three link bits into
  slices 3 and 7 miss setup by up to 24.1 ps (top-15, `make top-coupling`);
  every other endpoint meets, and hold keeps +4.8 ps (func) and +2.7 ps
  (shift) with the couplings left out. The router's own crosstalk terms fail
  the top in every group (-344.4 ps setup, -109.8 ps hold), on delays that
  the extraction does not bear out. Cures on the links alone made them
  worse, cures everywhere cost 10,009 cells and break the cell bound, and
  spaced links overflowed global routing (trials in
  [runs/release_1_3.rst](runs/release_1_3.rst); integration notes, section
  *Coupling*).
- Mutant survivors that no short test reaches or that are argued to change
  no output without a finished proof, listed with their reasons in the
  survivor records (among them one control survivor of the top's `--seed 1`
  draw with no test found).
- At one beat per group the slice gives 6.4 weights per lane per cycle,
  bound by the link and the single-port group page; the requirement's rate
  is met for groups of two beats or more.
- Latency is 15 cycles at four lanes, within 16, where the plan gave 13: a
  word waits a cycle in the T2 FIFO behind the word that a layer's header
  leaves there (specification, section *Latency*). At six lanes, which the
  sizing parameter's range accepts, it would be 17, over the limit; the
  specification says so, and no RTL change was made.
- The top holds 33,853 cells of its own, 5,853 over the plan's 28,000: the
  ports' buffers, placement's buffers on the long spine wires, the
  partial-sum repeaters and 1,399 hold buffers that the clock's skew at FF
  (the top's register tree is wire-bound, the slices' trees cell-bound) and
  the stream budgets' derates ask for. The top's register tree is
  wire-bound where the slices' trees are cell-bound, which leaves the
  slices' registers up to 28 ps early at FF. The links' edge stations stand
  at the west end of the spine, not at the slice pins as the specification
  plans; fencing them there saved no cells (trial H).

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
to `build/ci/`; a clean clone of commit `daec042` took 14 minutes.

`make signoff` builds both levels from a clean checkout to GDS, runs the
whole sign-off on the slice while the top is laid out and then on the top
(both with `--record`), and then the own checks, the top's coupling readings
(`make top-coupling`, into `build/top/coupling/`), the top's drop with the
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
