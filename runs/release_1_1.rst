Release 1.1 pass
================

Release 1.0 handed off three faults that this pass mends: mutants that the
benches let through with no document naming them, hand-off constraints that
counted the port budgets from the clock's source, and two M8 stubs of the
top's grid that the deck reads as M8.S.6 and M8.S.8. The RTL did not change,
since no new test failed on the design as it stands.

The release runs are slice-6 and top-13. ``make signoff`` ran in a clean
clone of commit ``c72df1e``, with the sign-off at 8 cores for the slice and
13 for the top. It laid out both levels and signed the slice off (SIGNOFF
PASS). The top's run was stopped when its gate-level simulation failed on the
bench (below); the bench was mended at commit ``87f02aa``, and the top's
whole sign-off and every step of ``make signoff`` after it ran again in the
same clone at that commit, the top's sign-off at 14 cores. Neither layout nor
the slice's run reads the top's bench. Both layouts are bit for bit those of
the trial runs made before: slice-6's DEF is slice-5's, and top-13's is
trial E's.

Gate-level runs of the top bench
--------------------------------

The top bench's ``apb`` run now begins with a shift phase, which checks that
every core clock follows ``scan_clk``. On the final netlist the scan chains
shift the APB registers in that phase, so their replies change while
``apb_pclk`` is low, and the bench left shift on a ``scan_clk`` edge that met
an ``apb_pclk`` edge, where it read ``scan_out`` before the gates forced it to
0. The first top run's gate-level simulation failed there from every start
(8 errors, ``test=apb``); the RTL has no chains and passed. The two checks now
wait for the second falling ``apb_pclk`` edge with ``scan_mode`` low, and the
gate-level runs pass (24 of 24).

M8 stubs in the south band
--------------------------

The M8 straps of the top repeat every 9.6 um, VDD on the slices' first stack
row and VSS half a pitch away. The grid script gave the first VDD strap as
the pattern's offset, 6.45 um into the core, and the grid draws straps only
from the offset up. The VSS strap that the pattern puts 4.8 um lower, in the
5.13 um band between the core's south edge and the south slices, was never
drawn. With no M8 above the band's M5 stripes, the grid filled the band on
its own with a VDD strap (y 2.516 to 2.996 um) and a VSS strap (y 3.076 to
3.556 um), 0.48 um wide and 80 nm apart, broken at the channels between
slice columns. The deck wants 1 um beside an M8 edge of 1 um or more, so the
pair read as M8.S.6 and M8.S.8 in every window under the south row. The
north band has the pattern's VSS strap, and the fill there was a single VDD
strap of 0.24 um, 1.05 um from it.

The script now starts the pattern half a pitch earlier, with the nets in
the order VSS, VDD, so that the same straps lie over the slices and the
south band gets its VSS strap of 1.92 um. Each band also gets a VDD strap of
0.4 um of the script's own, centred on the slice row's outer edge, 1.24 um
from the straps on either side. A strap of 0.6 um or more there was dropped
by the grid, and the fill came back. The edge check of the grid script now
counts core via stacks that reach over a slice's north or south edge, where
it counted straps near an edge; it stays silent on the new grid and warns on
a stack placed at a slice edge by hand.

On a trial top built from the change (trial E) and top-12, the deck's M8
rules alone, run by us with KLayout over the whole die:

.. list-table::
   :header-rows: 1

   * - run
     - M8.S.6
     - M8.S.8
     - other M8 rules
     - router DRC
     - global-route overflow
     - ir VDD / VSS (sign-off)
   * - top-12
     - 3
     - 3
     - 0
     - 0
     - 1 track
     - 1.15% / 1.80%
   * - trial E
     - 0
     - 0
     - 0
     - 0
     - 1 track
     - 1.15% / 1.80%

The marker counts are of merged edges over the whole die, where the
sign-off counted 43 of each in the windows that it drew. The M8 and M9
shapes of the two grids differ only in the bands, and the bump list is the
same. In the release run top-13 the sign-off's windows hold no M8 marker at
all, where top-12's held 43 of M8.S.6 and 43 of M8.S.8, and its drop is
1.15% on VDD and 1.80% on VSS, as before.

Constraints of the views
------------------------

The views' constraints were written after reading the project's
constraints without the clock tree built, so ``at_mean_arrival`` gave each
budget its clock alone and the written file carried no reference pin. The
views' constraints are now written on the views' netlist and parasitics with
the tree built, both corners loaded and the clocks propagated, in the
router's timer, which clocks the registers behind a clock gate in shift mode
as the sign-off does. Every port delay names its reference register (696
and 704 budgets in the slice's func and shift views, 5586 and 5658 in the
top's).

``make views`` then reads each view alone on the views' netlist and
parasitics in a fresh session, and the project's constraints in another,
and compares the worst setup slack at SS and the worst hold slack at FF of
each port group. On slice-5 and top-12 every group of both levels and modes
agreed to 0.00 ps. On the func views that release 1.0 wrote the check fails
by up to 51 ps (slice) and 159 ps (top), and on the new views with their
reference pins taken off by up to 271 ps and 615 ps. A first version wrote
the views in the open timer, which passes no rising edge through a clock
gate whose test enable is held, and it named a register ahead of the core
clock gate as the reference of the top's core scan budgets. In the release
run every group of both levels and modes agreed to 0.00 ps again, with
``u_link_0.u_fifo.entry_data[3][34]`` as the top's core reference in both
modes, and both damaged targets found their views at fault.

Mutant survivors
----------------

The records *Slice mutant survivors* and *Top mutant survivors* give one row
for each survivor of draws 1, 2 and 3 with its answer. The slice bench gained
four directed cases and the top bench four, each played behind an existing
case in one run, so each bench keeps its twelve runs. Draw 1 is the
sign-off's own draw, and ``--seed 1`` draws other mutants, so both were
answered.

.. list-table::
   :header-rows: 1

   * - level, draw
     - before (all, control)
     - after (all, control)
   * - slice, draw 1
     - 26 / 30, 17 / 20
     - 28 / 30, 19 / 20 (slice-6; 1 more proved equivalent)
   * - slice, seed 1
     - 26 / 30, 19 / 20
     - 30 / 30, 20 / 20
   * - slice, seed 2
     - 25 / 30, 17 / 20
     - 30 / 30, 17 / 20
   * - slice, seed 3
     - 27 / 30, 18 / 20
     - 29 / 30, 19 / 20
   * - top, draw 1
     - 26 / 30, 18 / 20
     - 29 / 30, 19 / 20 (top-13)
   * - top, seed 1
     - 29 / 30, 18 / 20
     - 29 / 30, 19 / 20
   * - top, seed 2
     - 27 / 30, 15 / 20
     - 28 / 30, 18 / 20
   * - top, seed 3
     - 24 / 30, 17 / 20
     - 27 / 30, 19 / 20

Draw 2 of the slice's old bench caught 25 of 30, under the bar of 26. The
figures after come from the records' runs, draw 1's from the release runs.

Rule M4.W.3 at the top, tried again
-----------------------------------

Release 1.3 answers this in the design: the slice draws an M4 bar of its own
at each of these vias, and the row is gone (run record *Release 1.3 pass*).
The text below stands as it was written.

The sign-off command is the same version as at release 1.0. Besides the
release run, we filled the SRAM cells of top-12's GDS with the M4 pin shapes
of the kit's SRAM abstracts, as the sign-off draws them at the slice's level,
and ran the deck's M4 rules over one slice's area with KLayout. M4.W.3 fell
from 2 markers to none, but M4.S.2 rose from 0 to 348 and M4.W.5 from 0 to
80, all among the abstracts' own pins. The sign-off forgives such markers
only inside a black box that the judged level places itself, so at the top
they would fail. The row stays a ``tool:`` row.

Release runs
------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (slice-5, top-12)
     - release 1.1 (slice-6, top-13)
   * - slice verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - top verdict
     - SIGNOFF OPEN, M4.W.3 ``tool:`` row only
     - SIGNOFF OPEN, M4.W.3 ``tool:`` row only
   * - top setup / hold slack (sign-off)
     - +22.0 / +9.9 ps
     - +31.3 / +9.8 ps
   * - top drop VDD / VSS / VDD_PLL (sign-off)
     - 1.15 / 1.80 / 0.43%
     - 1.15 / 1.80 / 0.43%
   * - drop with the slices' current at their stacks (own)
     - 1.79 / 1.68%
     - 1.79 / 1.68%
   * - M4.W.3 markers in the windows
     - 1279
     - 1279
   * - M8.S.6 / M8.S.8 markers in the windows
     - 43 / 43
     - 0 / 0
   * - flat setup / hold, func (own)
     - +0.9 / +10.6 ps
     - +0.9 / +10.7 ps
   * - flat shift hold at FF (own)
     - +10.6 ps
     - +8.9 ps
   * - flat insertion at SS (own)
     - 641.7 ps
     - 643.1 ps
   * - port-register spread, SS / FF (own)
     - 28.0 / 43.3 ps
     - 28.6 / 43.4 ps
   * - top cells as placed
     - 56,154
     - 55,812
   * - top mutants, draw 1
     - 26 / 30, 18 / 20
     - 29 / 30, 19 / 20
   * - slice mutants, draw 1
     - 26 / 30, 17 / 20
     - 28 / 30, 19 / 20

Not done: the top's global-route overflow (one M6 edge), the port-register
spread at FF and the M4.W.3 ``tool:`` row stay open, each in
``signoff/pending``. Of the mutants, the records list those that stay
survivors, each with its proof or reason. At the slice two are proved to
change no output and the others are argued, with proofs left undecided, or
change only timing. At the top eleven stay, none proved, among them one
control survivor of ``--seed 1`` (97) for which no test was found.
