Top-13, repair buffers by cause
===============================

Release 1.1 placed 55,812 cells of the top's own, where the first plan gave
28,000 and synthesis gave 24,605. Of these, 15,226 are hold buffers and 7,811
slew buffers. This record counts them by the interface they serve and by the
step that put them in, and traces the two largest groups to their cause.

We read top-13 from a rebuild of its sources (commit ``a7259d6``) on this
session's machine, run T13. Its routed database has the same cell count and
the same counts of every kind of buffer, and its flat timing gives the same
figures as top-13's own checks (hold at FF +10.7 ps in func and +8.9 ps in
shift, setup at SS +0.9 ps, partial sums 112.1 ps and 75.6 ps). The counts
come from ``make top-buffer-census`` (``scripts/buffer_census.tcl``). A
buffer is counted under its loads, traced through other repair buffers, or
under its source where the loads are plain logic. The column *tree* holds the
buffers already in the database after the clock-tree step, placement's among
them, *global route* those added by that step's repairs, and *routed* those
of the repair on the routed top.

Census
------

.. list-table::
   :header-rows: 1

   * - kind
     - group
     - tree
     - global route
     - routed
     - total
   * - hold
     - weight-bus outputs
     - 3,679
     - 8,233
     - 0
     - 11,912
   * - hold
     - stream skid and splitter inputs
     - 2,207
     - 662
     - 0
     - 2,869
   * - hold
     - scan chains and trunks
     - 131
     - 95
     - 37
     - 263
   * - hold
     - status
     - 18
     - 84
     - 0
     - 102
   * - hold
     - links, link_ready, credits, other
     - 6
     - 70
     - 4
     - 80
   * - slew
     - weight-bus outputs
     - 0
     - 2,100
     - 0
     - 2,100
   * - slew
     - scan chains and trunks
     - 115
     - 1,285
     - 0
     - 1,400
   * - slew
     - links and link_ready
     - 0
     - 1,131
     - 0
     - 1,131
   * - slew
     - stream
     - 0
     - 507
     - 0
     - 507
   * - slew
     - APB, status, resets, clock control
     - 28
     - 390
     - 0
     - 418
   * - slew
     - spine logic between registers
     - 0
     - 2,255
     - 0
     - 2,255

Every repair ran in the functional mode with the SS and FF libraries loaded
in one session, so setup binds at SS and hold at FF. The shift mode adds only
its own list, two buffers at scan inputs in top-13 (``shift_hold_eco``,
not in the table). Partial sums, the clock tree and the port buffers are
designed or placed by the flow on purpose and are not counted here.

Slew buffers
------------

Of the 7,811 slew buffers, 7,646 came from the repair at global route. Its
report gives the cause. It counted 29 slew violations, 14 capacitance
violations and 606 long wires, and about 9,600 nets into or over the slices
whose edges it wanted faster, and it buffered 7,992 nets. These are the
router's noise cures, which speed up edges on nets into or over hardened
blocks against neighbours that could flip them (the tools record gives the
router's own terms). Neither the specification nor the sign-off asks for them
(the sign-off's electrical check holds slew, capacitance and fanout to the
libraries' limits). The same repair resized 5,045 cells, and the hold repair
that followed put 9,144 hold buffers in, 8,233 of them on the weight buses.

Hold buffers
------------

The weight-bus outputs leave a slice's register and reach the top's ports
through one port buffer. Their budget counts from the mean clock of the
top's registers, so the hold check launches from the slice's clock pin and
its tree (the slice's view) and captures at a top register. One bit, timed
as each repair saw it and on the routed top, both by the slices' views and
at FF:

.. list-table::
   :header-rows: 1

   * - point in the flow
     - ``wt7_data[126]``
     - ``s_axis_tuser[10]`` into ``skid_tags[10]``
   * - before the tree step's repair (placement estimate)
     - -13.7 ps
     - -19.2 ps
   * - after the tree step's repair
     - +28.4 ps
     - +25.5 ps
   * - start of the global-route step
     - +13.2 ps
     - +22.3 ps
   * - routed, after all repairs
     - +80.6 ps
     - +37.3 ps

Flat timing of the routed T13 at FF reads the hold of the weight buses at
+50.4 ps at worst, of the links at +52.4 ps, link_ready +53.1 ps, status
+52.2 ps, the slices' resets +51.3 ps and the stream ports +14.2 ps, against
+10.7 ps for the whole design. The links, link_ready, status and resets carry
almost no hold buffers; their slack comes from the clock (below). The weight
buses carry 11,912 buffers and about 40 ps more than their margin on every
bit, so that group carries far more delay than flat timing needs.

Three causes add up on the weight buses:

- The tree step's repair times the top's register tree on the placement
  estimate, which puts it later at FF than it routes. At
  ``u_splitter.broadcast_word[0]`` the estimate gives 395.5 ps and the routed
  top 380.0 ps, although the routed repair put two delay buffers (23 ps at
  FF) ahead of the tree to hold the SS balance. The hold padded against the
  estimate stays.
- The noise cures and the global sizing of the next step change the hold
  buffers already in place, and that step's hold repair pads again.
- The router's hold repair pads not only the ends that miss its margin but
  also ends that meet it narrowly, by default. On the global-route database
  of a rebuild without the tree step's hold repair (trial C of release 1.2)
  it put 7,210 buffers in and left one end at -48.3 ps, where the same
  repair limited to the ends that miss the margin put 982 in and met the
  margin everywhere.

The stream inputs need their buffers. Their budget counts from the
reference register's early arrival (336.1 ps at FF on the tree step's
estimate) while the capture register is timed late (389.8 ps), and no
reconvergence credit applies
between a port's reference pin and a register, so the 5% derates cost about
50 ps there. That is the sign-off's reading too.

Clock arrivals
--------------

On the routed T13, as late arrivals at the slice clock pins and as the mean
late arrival at the top's 6,205 core registers (ps). A slice's registers sit
later than its pin by its tree, which its view gives as 271.8 ps at SS and
150.9 ps at FF at a 20 ps slew.

.. list-table::
   :header-rows: 1

   * - corner
     - top registers
     - slices 0 and 4
     - slices 1 and 5
     - slices 2 and 6
     - slices 3 and 7
   * - SS, pin
     - 616.6
     - 354.2
     - 341.1
     - 333.0
     - 342.2
   * - SS, pin and tree
     -
     - 626.0
     - 612.9
     - 604.8
     - 614.0
   * - FF, pin
     - 373.8
     - 228.9
     - 212.0
     - 198.3
     - 195.4
   * - FF, pin and tree
     -
     - 379.8
     - 362.9
     - 349.2
     - 346.3

At SS every slice's registers sit within 12 ps of the top's. At FF those of
the six slices nearest the PLL sit 11 to 28 ps before the top's. The top's
register tree has long wire-bound hops (path depth 12 to 23), each taking
0.71 to 0.77 of its SS delay at FF, where the slices' pads, pin buffers and
trees are cell-bound (0.51 to 0.66). Paths from a slice into the top lose
that skew at FF and paths from the top into a slice gain it. The weight-bus
buffers that the global-route step added lie on the same slices, 2, 3, 6
and 7, and the links into the slices read +52 ps with two hold buffers.

Margins
-------

Hold is checked against the constraints' 8 ps hold uncertainty. On top of it
the flow asked for:

- 10 ps at the tree step (``HOLD_SLACK_MARGIN``). It answers no measured
  difference. The only one measured at that point is the estimate's 23 ps
  (above), which went the other way and added hold.
- 10 ps at the global-route step (the same variable). On this design
  routing took 5.1 to 5.3 ps of hold from the worst ends that global route
  had repaired to the margin (runs E and G2 of release 1.2).
- 5 ps in the routed repair. It answers the 4.5 ps by which flat timing read
  a slice's scan input worse than the slice's view (top-11) and by which the
  sign-off's extraction read the stream inputs worse in shift than the
  flow's (top-10).
- 10 ps in the shift list, for the same 4.5 ps in shift.

The fixes that followed are in *Release 1.2 pass*.
