Release 1.2 pass
================

Release 1.1 placed 55,812 cells of the top's own, half of them repair
buffers. The record *Top-13, repair buffers by cause* counts them and finds
three causes in the router's repairs and one in the clock: noise cures that
no limit asks for, hold repair on the placement estimate of a tree that
routes faster, hold repair that pads ends already within the margin, and
skew between the top's wire-bound register tree and the slices' cell-bound
trees at FF. This pass removes the first three at the flow, frees the kit's
delay cells for hold repair, and measures what the clock's share costs. The
RTL, the constraints and the slices did not change.

Trials
------

Each trial ran the top's flow from the floorplan to the routed repairs on
the same synthesized netlist and the same slice views (slice-6), six threads.
Cells are the top's own as the routed database holds them, counted as
``make check-size`` counts them. Slack is the flow's routed report at SS
(setup) and FF (hold). T13 is release 1.1's top built again from its sources.

.. list-table::
   :header-rows: 1

   * - trial
     - change, on the trial named
     - cells
     - hold buffers
     - slew buffers
     - setup (ps)
     - hold (ps)
     - overflow
   * - T13
     - release 1.1
     - 55,812
     - 15,226
     - 7,811
     - +18.4
     - +10.7
     - 1 track
   * - A
     - noise cures off (T13)
     - 40,379
     - 8,288
     - 131
     - +43.7
     - +11.7
     - 2 tracks
   * - B
     - hold margin 5 ps from the tree step on (A)
     - 40,615
     - 8,527
     - 130
     - +30.3
     - +9.0
     - 1 track
   * - C
     - no hold repair at the tree step (A)
     - 39,761
     - 7,697
     - 131
     - +25.3
     - +11.5
     - 0
   * - D
     - hold margin 5 ps (C)
     - 39,792
     - 7,727
     - 131
     - +48.5
     - +12.0
     - 0
   * - E
     - hold repair of the ends that miss the margin only (C)
     - 34,842
     - 2,688
     - 131
     - +15.0
     - +9.6
     - 0
   * - F
     - hold margin 5 ps (E)
     - 34,480
     - 2,106
     - 130
     - +15.6
     - +8.0
     - 0
   * - G
     - delay cells HB1 to HB4 free in every step (E)
     - 33,192
     - 1,203
     - 119
     - +20.1
     - +10.0
     - 1 track
   * - G2
     - delay cells free for hold repair alone (E)
     - 33,030
     - 892
     - 131
     - +6.8
     - +9.7
     - 0
   * - J
     - a kept buffer at each port that met logic (G2)
     - 33,853
     - 1,399
     - 159
     - +24.2
     - +10.5
     - 1 track
   * - K
     - top registers aimed 20 ps before the slices' at SS (J)
     - 33,031
     - 758
     - 163
     - +21.8
     - +9.3
     - 1 track
   * - H
     - edge stations fenced at the slice pins (G2)
     - 34,680
     - 1,975
     - 158
     - +19.7
     - +9.3
     - 0
   * - I
     - placement's timing-driven buffers taken back (G2)
     - 33,471
     - 1,781
     - 992
     - +16.6
     - +10.9
     - 1 track

Noise cures
-----------

The router's repair at global route buffered 7,992 nets into or over the
slices for faster edges on top-13 and resized 5,045 cells. These cures
guard against neighbours that could flip a slow edge. The specification has
no such limit and the sign-off does not check it, so they are now off for the
top (``TOP_PNR_SETTINGS`` in ``tools/tools.mk``, sourced by the floorplan
script and kept in the database). Slew, capacitance, fanout and wire length
are repaired as before, and the sign-off's electrical check holds them. Trial
A kept 131 slew buffers of 7,811, and 6,938 hold buffers went with them: the
global-route step that followed the cures had added 8,233 hold buffers on
the weight buses of T13, and added 1,746 on trial A. The slices' flow keeps
its cures, since the slices stay as signed off.

Hold repair at the tree step
----------------------------

The tree step timed the top's register tree on the placement estimate, which
put it 15.5 ps later at FF than the routed top (about 38 ps before the routed
repair's two delay buffers), and repaired hold to 10 ps against it. Trial C
repairs only setup at the tree step and leaves hold to global route, whose
parasitics read a weight-bus bit within 1.4 ps of the routed top (trial A,
``wt1_data[11]``).

Ends that meet the margin
-------------------------

By default the router's hold repair also pads ends that already meet the
margin narrowly. In trial C's own run the global-route step added 7,223 hold
buffers, 3,576 in its first pass while the total negative slack moved by
48 ps of 29,868 ps, and still left ends at -30.0 ps for the routed repair.
On the same database at the start of that step, timed at FF alone, the
repair as the flow calls it added 7,210 buffers and left a scan input at
-48.3 ps. Limited to the ends that miss the margin (the router's option for
it, which ``TOP_REPAIR_TIMING_ARGS`` holds) it added 982 and met the margin at every
end. The stage's own repair gets the option through a
wrapper of the flow's repair helper (``flow/top/grt_setup.tcl``), and the
routed repair passes it too. The weight buses, which trial A left at +41 ps
and more at FF on every bit, read +12.2 ps at worst on trial E.

Delay cells
-----------

The platform bars every cell of under one drive, the delay cells
HB1xp67 to HB4xp67 among them, and hold repair then builds each delay from
BUFx2 cells of about 11 ps at FF. Freed for every step (trial G), they
changed placement's repairs as well and left one track of global-route
overflow. Freed for hold repair alone, at global
route and after routing (trial G2), they took hold buffers from 2,688 to 892
with placement as in trial E. The routed repair now also keeps the flow's
list of barred cells, which it did not read before.

Port buffers
------------

The first release run on trial G2's flow failed the sign-off's electrical
check: seven ports met logic with no buffer between (``scan_clk`` and the
scan outputs of slices 3 and 7). The flow's port buffering runs before the
chains are stitched and leaves out ports under case analysis and ports whose
loads are kept cells. In release 1.1 the noise cures had put a buffer on
each of these ports by chance, and the slew repair still does on the other
slices' scan outputs, whose wires are long. The scan stitching now gives a
kept buffer of its own to each port whose net reaches logic with none
(36 ports: the 32 slice scan outputs, ``scan_clk``, ``scan_mode``,
``apb_pclk`` and ``pll_ref_clk``, whose loads include the kept clock
muxes). The new cells moved placement, and the tree and hold repair that
followed came out with 1,399 hold buffers where trial G2 had 892 (trial J,
the release layout). The flat scan shift check also failed on the release
layout, since the chain tracer knew no ``CKINVDCx`` inverter, which the
repairs now use on two chain hops. It passes through them now, and every
chain shifts with no wrong bit.

Margins
-------

The margins stay at 10 ps at global route and 5 ps after routing. Routing
took 5.3 ps (trial E) and 5.1 ps (trial G2) from the worst ends that global
route had repaired to 10 ps, and the routed repair's 5 ps answers the 4.5 ps
by which flat timing and the sign-off's extraction have read hold worse than
the flow. A margin of 5 ps at global route (trial F) saved 362 cells and
tripled the shift-mode buffers of the routed repair (93 to 313), so it was
not taken.

Shift mode
----------

The routed repair's list of ends under 10 ps of hold in shift grew from 2 in
top-13 to 159 in top-14, each buffered at the end. All but three are the
stream input registers' data pins (``skid_data``, ``beat_data``,
``skid_tags``, at +4.0 ps and more before the buffer), whose shift-mode
budget the functional repairs no longer pad in passing. The other three are
two slices' ``wt_credit`` pins and one status counter. No chain hop is among
them, so chain order and lock-up latches were not in question.

Tried and not taken
-------------------

Trial H fenced each link's edge station (T3) in a band at its slice's link
pins, where the specification places it. In every build so far the stations
stand beside their FIFOs at the west end of the spine, up to 420 um from
slices 3 and 7, and the link's repeaters sit between station and slice. With
the fence the repeaters moved to the FIFO-to-station hop (3,065 to 3,088),
and the clock tree, built anew on the new placement, left the weight buses
1,055 hold buffers where trial G2 has 56. Trial I made placement's timing-driven buffering virtual. It took
1,412 repair buffers off but added 861 slew and 889 hold buffers, and one
track of overflow. Neither was taken. Both rest on the link's hop from the
west end to the east slices, which the FIFO's place at the splitter sets.

The clock's share
-----------------

At FF the slices' registers sit up to 28 ps before the top's on the six
slices nearest the PLL, where at SS they sit within 12 ps, because the top's
register tree is wire-bound and the slices' trees are cell-bound. We did not
change the tree in this pass. What it costs follows the tree as each run
builds it: the weight buses took 56 hold buffers on trial G2 and 466 on
trial J, the release layout. The stream inputs take the largest share (884
on trial J), because their budget counts from the reference register's early
arrival while the capture is timed late, with no reconvergence credit
between them. On the release layout flat timing reads the weight buses'
hold at +20.2 ps and the stream ports' at +13.9 ps at FF, and the spread of
every interface's port registers is 28.3 ps at worst at SS and 32.2 ps at
FF, so the flat clock check now holds the spread at FF too and the open row
for it is gone.

Trial K tried the simplest answer on trial J's flow: the top's registers
aimed 20 ps before the slices' at SS, by one delay buffer fewer ahead of
their tree and the slice pins padded to the far slice. Hold buffers fell
from 1,399 to 758 and the shift list from 159 ends to 6, and flat timing
passed (hold +9.3 ps at FF), but the spread of ``wt2`` and ``wt6`` at FF
rose to 41.2 and 41.0 ps, over the limit: their latest member is a slice
reset register of the top's (``slice_reset_n[2]``) on a late branch of the
tree. It was not taken. Balancing the tree at both corners, with shorter
wire-bound hops or a tree that taps the slices' trunk, stays for a later
pass.

Release runs
------------

``make signoff`` ran in a clean clone of commit ``b4d25ea``, with the
sign-off at 4 cores for the slice and 9 for the top, and passed every step.
It built slice-7, the same layout as slice-6, and top-14, the same DEF as
trial J.

- Slice: SIGNOFF PASS, 29 checks, with the same figures as slice-6 (setup
  +5.7 ps, hold +12.1 ps, drop 0.38%, 53.77 mW, mutants 28 of 30 and 19 of
  20). Its recorded figures left ``runs/signoff.csv`` unchanged.
- Top: SIGNOFF OPEN, 29 checks passed, drc open only under the ``tool:`` row
  on rule M4.W.3 (1319 markers, 1279 in top-13's windows). Setup +27.7 ps,
  hold +8.4 ps, drop 1.15% on VDD, 1.80% on VSS and 0.43% on VDD_PLL, power
  451.6 mW, mutants 29 of 30 and 20 of 20 in control logic.
- Own checks: all pass on both layouts. Flat timing at SS +0.9 ps setup
  (inside a slice) and +32.4 ps hold, at FF +10.5 ps hold in func and
  shift; partial sums 113.8 ps at SS; insertion 639.4 ps; the top's drop
  with the slices' current at their stacks 1.78% on VDD and 1.68% on VSS
  (2.16% and 2.06% with the slice's own), and the damaged grid fails as it
  must. ``make views`` agrees with the project's constraints to 0.00 ps in
  every group, and both damaged cases fail.

The first release run, on trial G2's flow (commit ``9d6f549``), failed the
top's electrical check on seven ports (above) and was not used. Its drc read
the same 1319 M4.W.3 markers and nothing else.

.. list-table::
   :header-rows: 1

   * - figure
     - top-13 (release 1.1)
     - top-14 (release 1.2)
   * - cells of the top's own, as placed
     - 55,812
     - 33,853
   * - hold / slew buffers
     - 15,226 / 7,811
     - 1,399 / 159
   * - cell area (sign-off)
     - 7,063.7 um2
     - 5,238.6 um2
   * - power (sign-off, workload, TT)
     - 455.3 mW
     - 451.6 mW
   * - the top's own power (less eight slices' 53.77 mW)
     - 25.1 mW
     - 21.4 mW
   * - setup at SS / hold at FF (sign-off)
     - +31.3 / +9.8 ps
     - +27.7 / +8.4 ps
   * - flat setup at SS / hold at FF, func and shift
     - +0.9 / +10.7 and +8.9 ps
     - +0.9 / +10.5 and +10.5 ps
   * - insertion at SS, flat
     - 643.1 ps
     - 639.4 ps
   * - port-register spread at SS / FF, worst
     - 28.6 / 43.4 ps
     - 28.3 / 32.2 ps
   * - forwarded clocks, worst offset at SS / FF
     - +9.2 / +18.9 ps
     - +21.1 / +32.8 ps
   * - drop VDD / VSS (sign-off; own, at the stacks)
     - 1.15 / 1.80%; 1.79 / 1.68%
     - 1.15 / 1.80%; 1.78 / 1.68%
   * - global-route overflow / router violations
     - 1 track / 0
     - 1 track / 0

What was not done: the top's register tree still leaves the slices' registers
up to 28 ps early at FF; the edge stations stand at the west end; the
slices keep the router's noise cures and their own repair buffers, since
they stay as signed off; and we did not rerun the mutant draws ``--seed`` 1
to 3 on the new layout, which changes no RTL.
