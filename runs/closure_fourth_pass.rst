Closure, fourth pass
====================

Slice-4 and top-11 were the starting point: the slice signed off, the top
failed ir and drc, flat timing missed hold by 1.0 ps in shift, and both
levels started detailed routing with global-route overflow. We took the
misses class by class. The trials below ran in scratch checkouts from the
stage that changed, the top's on slice-4's views; slice-5 and top-12 are the
final runs, built by ``make signoff`` from the sources at commit ``9c0eb99``.

A first slice-5 attempt read -2.9 ps of setup and 16 tracks of overflow: the
slice's M6 keep-outs under the top's stacks had taken their height from the
M8 straps' width, which the drop fix had raised to 1.92 um. They now take the
stacks' pad height (0.48 um), and the run was made again.

Static drop at the top
----------------------

The sign-off's own drop files of top-11 show where a slice's current
enters. ``ir/VDD.tcl`` sets each ``u_slice_N`` to its own run's 53.88 mW.
In ``ir/VDD.current.csv`` the segments that leave the slice's M5 pin straps
meet at one node per strap, at the strap's middle: on ``u_slice_1``, 61
nodes at y = 46.17 um (the slice's centre line), each joined by M5
segments to the nearest stack landings on its strap and by a via to the
M6 above. The currents on those segments add up to 76.97 mA, the slice's
whole current (53.88 mW at 0.7 V). So the run draws each slice along one
row across its middle, not through its 549 VDD and 480 VSS via stacks, and
the drop that it reads (2.94% on VDD at ``u_slice_1``'s centre node) is
that of this row.

We wrote an own check, ``make check-ir-spread`` (scripts/ir_spread.py),
that solves the routed top's grid with OpenROAD's drop analysis, the top's
cells at the sign-off's power, and each slice's current drawn at its via
stacks, as much at each stack as the slice's own sign-off run feeds through
it (read from that run's ``ir/NET.current.csv``: the largest stack carries
2.6% of the slice's current, against 0.18% for an even share, since the
SRAMs' current enters at their pins). It holds the top to 2% and the top's
drop at the worst stack plus the slice's own drop to 3%. Its ``--at-pins``
option draws each slice at its pins instead, and reproduced the sign-off's
own figures on trial A to the hundredth of a percent (2.08% and 1.92%).

On top-11 the spread load read 2.72% on VDD and 4.42% on VSS, worse than the
sign-off's, because the SRAMs' current is concentrated. Taking one layer's
resistance out at a time (``--scale``, on top-11):

.. list-table::
   :header-rows: 1

   * - resistance taken out
     - VDD (%)
     - VSS (%)
   * - none
     - 2.72
     - 4.42
   * - V5 to V8 (the stacks)
     - 1.86
     - 3.56
   * - M9 and V9
     - 2.29
     - 3.53
   * - M8
     - 1.23
     - 1.26
   * - M6 and M7
     - 2.72
     - 4.42

The 0.48 um M8 straps, which carry each stack's current to the nearest M9
strap, were the main cause. VSS was worse near the east edge, where its last
bump column stood 35 um inside the die (VDD's stands 5 um inside) and the
slices' east SRAMs draw. The fixes, each at its cause:

- M8 straps 1.92 um (the deck allows 2.0), with the stacks kept at four cut
  rows, so that their M6 and M7 pads block no more of the top's tracks.
- A VSS bump column at x = 676.08 um along the east edge; a core bump gives
  way within 20 um of a VDD_PLL bump (one VSS bump had stood 5.6 um from
  one).
- Bump rows symmetric about the midline between the slice rows, a VDD row on
  it, and M9 1.92 um. With rows at 20 um, the south row's centre line stood
  13.8 um from its nearest VDD bumps, which gave the sign-off's model its
  2.08% (trial A).

.. list-table::
   :header-rows: 1

   * - run
     - grid
     - spread, VDD / VSS (%)
     - at the pins (the sign-off's model), VDD / VSS (%)
   * - top-11
     - M8 0.48 um, M9 1.6 um, rows at 20 um
     - 2.72 / 4.42
     - 2.94 / 2.79 (sign-off)
   * - trial A
     - M8 1.92 um, VSS east column
     - 1.60 / 1.73
     - 2.08 / 1.92 (sign-off)
   * - trial C
     - and rows about the midline, M9 1.92 um
     - 1.75 / 1.67
     - 1.15 / 1.80
   * - top-12
     - as trial C, spine stacks of two rows
     - 1.79 / 1.68
     - 1.15 / 1.80 (sign-off)

With the grid mended, the sign-off's own run passes, so the two rows of
signoff/pending on the top's drop are gone. The damaged-grid run of the own
check (``make check-ir-spread-damaged``, every other M8 strap over the
slices taken out) fails as it must on top-12: with 9 of the 18 VDD M8 straps over the slices taken out, and as many of VSS, it reads 4.78% on VDD and 4.83% on VSS.

DRC at the top, rule M4.W.3
---------------------------

Release 1.3 answers this in the design: the slice draws an M4 bar of its own
at each of these vias, and the row is gone (run record *Release 1.3 pass*).
The text below stands as it was written.

The 1319 markers of top-11 are pairs of upright edges 0.096 um long and
0.216 um apart, on M4, all over the slices' SRAMs: the first, at (100.18,
183.98) and (100.39, 183.98) in ``u_slice_4``, is 98.02 um into the slice,
on an SRAM's supply pin row. They are the M4 enclosures of
``via4_5_216_96_2_1_250_58``, the via that the slice's SRAM grid
(flow/slice/pdn.tcl, grid ``sram``) puts where each M5 strap crosses an
SRAM's M4 supply pin; the slice's DEF places 2005 of them. The SRAMs'
pins are 0.096 um tall, so each enclosure is exactly the pin's height, and
in an SRAM's layout it merges into the pin stripe. The kit's SRAMs have no
layout: the slice's run draws them as their LEF pins (its report notes
``fakeram7_128x64`` and ``fakeram7_256x32`` taken as their LEF pins), and
there the enclosures merge and pass. At the top the same SRAMs sit empty
inside the slice's GDS, so each enclosure stands alone, 0.216 by 0.096 um,
and reads as M4 of four times the minimum width.

No via on these pins can stand alone: the pins lie on the 24 nm grid that
M4.AUX.1 asks of M4's horizontal edges, centred on an even multiple of it,
so every on-grid enclosure centred on a pin is an even multiple of 24 nm
tall. Naming the SRAMs' LEFs in the top's configuration did not change what
the top's run draws (the windows' GDS held the same M4 shapes). We list the
item as a ``tool:`` row, and ``make check-sram-pins`` stands in for it: every
M4 supply shape over an SRAM must lie inside a pin of its own net. It finds
2004 of 2004 inside on slice-5, and fails on a shape moved
off its pin and on one over the other net's pin (tests/cases/sram_pins). The
slice's PASS does not rest on windows that missed these shapes: its run
draws the SRAMs' pins, so they cannot fire there.

Flat hold in shift
------------------

Flat timing on top-11 read -1.0 ps at SS in shift from ``scan_in[30]`` into
the first flop of ``u_slice_7``'s chain 2. The top's shift-hold listing
(flow/top/shift_hold.tcl, both corners) had found the slice pin at +3.5 ps
by the slice's view, under its 10 ps margin, but the post-route repair left
it on purpose (``FLW-0978 ... left: a slice pin on a scan trunk``). The view
reads hold at that pin 4.5 ps better than flat timing, inside the 4 to 6 ps
that a block's view is known to gain. The repair now buffers a slice's scan
input like any other endpoint under the margin, with the buffer in the
spine just off the pin. On the trials the routed trunk left no endpoint
under the margin (worst 10.3 to 11.0 ps in shift), and flat timing reads no
negative slack in either mode (top-12: setup +0.9 ps at SS and hold +10.6 ps at FF in func, setup +57.7 ps and hold +10.6 ps in shift; the shift-hold listing found one endpoint under its margin, ``u_stream_input.beat_broadcast``, and the repair buffered it).

Global-route overflow
---------------------

Slice. On slice-4 the hot spots were over the group-page SRAMs (capacity 4,
usage 5 at (68.97, 27.36) and (98.61, 52.44)), where M1 to M4 are blocked
and M6, less the top's free tracks and stack sites, is the only horizontal
layer (173 nets crossed page 0 on M6); and at the south end of the middle
channel (capacity 9 to 10, usage 10 to 12 at x = 77.5 to 80.4, y = 24.5 to
25.7), which the placer had filled to 41% with the reorder logic of codebook
copy 0 while the pages' 64 read pins empty into it. Global placement now
keeps the channel free (a soft blockage, removed after global placement), and
the placer's routability aim is 80% instead of 85%, since its estimate comes
before the clock tree and the repair and hold buffers. Each change was
judged on three placement seeds, because single runs swung widely:

.. list-table::
   :header-rows: 1

   * - variant
     - overflow at the first global route, seeds 1 / 2 / 3 (tracks)
     - slack at global route (ps)
   * - slice-4 settings
     - 54 / 10 / 33
     - -7 / +5 / 0
   * - channel kept free
     - 10 / 20 / 17
     - -52 / -21 / -23
   * - aim at 80%
     - 31 / 14 / 11
     - -1 / +2 / -7
   * - both (kept)
     - 12 / 7 / 3
     - -12 / -36 / -31
   * - both, aim at 75%
     - 1 / 2 / 1
     - -38 / -46 / -41
   * - lane decoders held to their halves
     - 207 / 239 / 135
     - -129 / -150 / -117

The kept settings leave 12 tracks at the first global route and 2 after the
repairs at global route (single edges in dense decoder logic), down from 54
and 9; detailed routing ends with no violation. The row stays open in
signoff/pending. The post-route repair recovers the slack that the channel
costs at global route (slice-5: +0.9 ps at SS in the flow).

Top. Top-11 ended 95 tracks over the adjusted capacity. On the trials the
last edges were at the PLL's west edge, where the clock nets on its pins
took the tree's double-spacing rule into a pin that has one M4 track (trial
B: capacity 2, usage 3 on ``_07515_`` and the reference clock's leaf), and
then two M6 edges in the spine above slice 1 (trial C: (238.3, 93.5) and
(200.6, 98.6)), on a stack row of the spine's own grid, whose four-row
stacks took the M6 tracks that the link buses run on. The PLL's pin nets now
take the default rule, and the spine's stacks take two cut rows (its cells
draw about 5% of the die's power). Trial D ended global routing with no
overflow. Top-12, on slice-5's views, ends it 1 track over the adjusted
capacity, on one M6 edge in the spine at (124.8, 103.2) um that core clock
nets cross, with free tracks; detailed routing ends with no violation, and
the row stays open in signoff/pending.

Forwarded clocks
----------------

The flat clock check (``make check-clocks-top``) now measures the arrival of
the core clock at each forwarded clock's port against the mean arrival of
its interface's port registers, in func at SS and FF, and reports it in
shift. On top-11, where the tree builder had taken each forwarding buffer as
a leaf, they read +35.5, +26.2 and +25.4 ps at SS (fabric_clk,
mac_clk_south, mac_clk_north) and +21.5, +30.5 and +30.2 ps at FF, within 41
ps but with nothing designed. Each branch is now built in the post-tree step
(flow/top/cts_repair.tcl): the buffer stands at its port and takes the
clock from a tap chosen against the aim, moving up the tree while the port
is late and taking pads while it is early.

.. list-table::
   :header-rows: 1

   * - run
     - fabric_clk SS / FF (ps)
     - mac_clk_south SS / FF (ps)
     - mac_clk_north SS / FF (ps)
   * - top-11
     - +35.5 / +21.5
     - +26.2 / +30.5
     - +25.4 / +30.2
   * - trial B
     - -8.8 / -9.5
     - +15.2 / +25.1
     - +15.6 / +25.8
   * - top-12
     - -9.2 / -10.4
     - +8.6 / +18.6
     - +7.6 / +14.7

The check also reads the port-register spread at FF, which it reports but
does not hold: at FF the top's wire-bound trunk stays later against the
slices' own trees than at SS, and on trial B the weight interfaces of
slices 3 and 7 spread 44.6 and 43.4 ps, where the core reset's copies for
``wt*_valid`` (top registers) sat 45 ps after the slices' weight registers.
At SS the same spread is 20.0 ps.

M8 stubs in the edge band
-------------------------

Top-12's drc windows also show 43 markers each of M8.S.6 and M8.S.8, which
the sign-off does not judge (stock blocks break these rules too). They lie
in the edge band under each column of the south row, where the grid leaves
a VDD stub of M8 (0.48 um, y = 2.516 to 2.996 um) and a VSS stub (y = 3.076
to 3.556 um) 80 nm apart; they feed the band's cells from M9. They came with
the 1.92 um M8 straps (every trial since trial A has them), and we have not
yet traced which step of the grid script draws them. They stand in
signoff/pending under an own key.

PLL pins
--------

The routed floorplan check found 80 shapes of 18 nets on M1 to M7 over the
PLL on top-11: the pins' own stubs, and one unrelated net that ran 36 um
along the PLL's west edge on M4 and M5, in the 0.5 um strip that the PLL's
LEF had left open on M3 and M5 so that the router could reach the pins by a
via. The pins were off the M4 tracks. The PLL's origin is now a multiple of
2.16 um, where its pins fall on M4 tracks, and its LEF covers M1 to M7 whole
but for an M4 window at each pin. The routed check allows a pin's own net in
its window only; top-12 shows no shape over the PLL but the 17 pin accesses in their windows.

Margins
-------

.. list-table::
   :header-rows: 1

   * - margin
     - before
     - after
   * - slice hold at FF (sign-off)
     - +5.2 ps (slice-4)
     - +12.1 ps (slice-5)
   * - top hold (sign-off)
     - +1.9 ps (top-11)
     - +9.9 ps (top-12)
   * - flat insertion at SS
     - 633.4 of 650 ps (top-11)
     - 641.7 of 650 ps (top-12)
