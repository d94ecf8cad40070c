Release 1.4 pass
================

Up to release 1.3 the placer kept every link's FIFO (T2) and edge station
(T3) at the west end of the spine beside the stream input (T1), so the hop
from the station to slices 3 and 7 was up to 511 um long, and with the
extraction's couplings doubled three bits of those links missed setup by up
to 24.1 ps (record *Release 1.3 pass*, *Coupling on the top*). This pass
places the three stages along the data flow, as the specification plans
them, states the longest hop that a link may have, checks it on the placed
and the routed top, and reads coupling on both levels and between them.

Stages along the data flow
--------------------------

``flow/top/stations.tcl``, sourced at the end of the placement's first hook,
makes each stage a region of the placement:

- T1 spans the spine's height at its west end, beside the stream pins, at a
  fill of 0.25 (6.6 to 46.9 um), after a strip of 5.6 um that holds the
  stream pins' own buffers and the hold cells on their nets (room for three
  buffers a pin).
- T2, the splitter with all eight FIFOs, spans the spine's height at a fill
  of 0.35, centred midway between T1's west end and the east end of the
  farthest station (279 to 347 um).
- Each T3 stands under its slice's link pins, as wide as they are and as
  deep as its cells need at a fill of 0.35, on the slice's side of the spine.

The slices' link pins, the stream pins and the spine's outline are found by
query. A region holds its stage's flops and every gate that serves the
stage alone: a gate joins when all that drives it belongs to the stage (a
FIFO's read multiplexer), or else when all that it drives does (a flop's
load multiplexer). 12,196 gates joined in 10 passes. The accept logic, which
takes inputs from T1 and T2, is placed freely.

.. image:: pictures/spine_placed.png

Longest hop
-----------

The specification (section *Spine*, *Longest hop*) now derives the limit: we
give the wire at most half of the 820 ps stage, 410 ps at SS, which at
0.96 ps/um with the couplings doubled (top-15's hop from link 3's station to
slice 3) is about 425 um, and hold every hop to 400 um.

``make top-check-link-hops`` (placed, in CI beside the floorplan check) and
``make top-check-link-hops-routed`` (in the own checks) run
``scripts/check_link_hops.py``, which follows every register-to-register hop
of the link path through the placed netlist and measures it centre to
centre. ``make top-check-link-hops-damaged`` moves one station flop of link
3 to the west end of a copy of the placed DEF, and the check must fail on it
(it does, with hops of up to 628.1 um on top-16). Cases with their expected
figures are in ``tests/cases/link_hops``.

Longest hop of each kind, um, routed:

.. list-table::
   :header-rows: 1

   * - hop
     - top-15
     - top-16
   * - T1 to T2 (stream input to FIFO)
     - 194.1
     - 379.3
   * - T2 to T1 (accept)
     - 192.5
     - 382.0
   * - T2 to T3 (FIFO to station)
     - 84.0
     - 320.4
   * - T3 to T2 (credit)
     - 27.0
     - 258.6
   * - T3 to the slice's link pins
     - 491.3
     - 36.6
   * - ``lnk_ready`` to T3
     - 510.7
     - 43.5
   * - longest, against 400 um
     - 510.7, 558 hops over
     - 382.0, none over

The two hops between the stream pins and the far stations take at least
312 um each along the spine. The Manhattan figure adds the spine's height
and T2's width, because every stream input flop reaches every FIFO through
the broadcast words and the accept. No RTL change was needed.

Trials
------

Each trial ran the top's flow from the floorplan to GDS in 2 to 3 minutes
on the slice views named. Figures are the flow's own at SS (setup) and FF
(hold), the global route's overflow, the hop check, and the coupling bound
(``make top-coupling``, the extraction's couplings doubled for setup and left
out for hold).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - P1
     - regions for T2 and T3 only (flops)
     - placed only. T1 followed T2 to 221 to 259 um, leaving the stream
       wires 240 um long inside the block ahead of T1. Not taken: T1
       belongs at the stream pins.
   * - P2
     - T1 region at the west end too
     - 6,965 tracks of overflow at the regions' east edges: gates joined no
       region, so each stream wire crossed T1's edge to its load
       multiplexer and back
   * - P3
     - gates join their stage; fill 0.45
     - overflow 16 (T1's east edge, inside T2). Setup +11.5 ps, hold
       +9.7 ps. Longest hop 389.3 um. Bound: links +107.6 ps (were
       -24.1), stream -8.8 ps
   * - P4
     - fill 0.35; the post-route repair reads the couplings doubled at SS
       and left out at FF
     - overflow 7 (T1's edge); hop 397.1 um. Bound: setup +15.5 ps, hold
       -4.0 ps (stream pins)
   * - P5
     - T2's east edge at the midpoint
     - detailed placement failed: T2 overlapped the regions of stations 1
       and 5
   * - S1, S2
     - slice: routed repair against the doubled couplings, margin 0 and
       10 ps
     - S1 bound -2.3 ps (6 ends); S2 +4.9 ps setup, +11.5 ps hold, plain
       +11.9 ps and +11.9 ps. S2 taken
   * - P6
     - T2 at fill 0.40, T1 at 0.25, on S2's views
     - overflow 0; hop 393.9 um. Bound: setup -0.5 ps, hold -2.4 ps
       (stream pins). The pins' buffers and hold cells stood just east of
       T1, outside its region, so every stream wire ran 42 um east and
       back 24 um
   * - P7
     - a strip for them between the pins and T1
     - stream setup +25.8 ps; hold +4.2 ps plain, -3.9 ps bound. The
       repair had read the constraints before the parasitics: each port
       budget's reference register was chosen on the tree's estimate, and
       the repair saw s_axis_tdata[234] at +6.4 ps where a session that
       reads the constraints last sees -3.9 ps
   * - P8
     - constraints read after the parasitics
     - plain hold +2.2 ps and -0.5 ps in shift on ``wt_credit``: with the
       couplings left out the clock speeds up too, and the slices'
       ``wt_credit`` pins read 23 ps better than plainly
   * - P9
     - hold repaired plainly
     - bound hold -8.8 ps (scan_in[32]) and -3.7 ps (stream)
   * - P10
     - hold repaired plainly, then again with the couplings left out; the
       shift hold list takes both readings
     - one stream end at -0.5 ps (-2.9 in shift): its shift fix was left,
       its functional setup slack being 39.4 ps against the 40 ps rule
   * - P11
     - the shift fix's rule at 30 ps (a buffer at SS and the margin); T2
       back to 0.35
     - overflow 0, hop 380.9 um, bound hold +10.3 ps, bound setup -4.9 ps
       at s_axis_tuser[25]: with both corners loaded the repair picked
       another reference register, 10.1 ps off the one that a session of
       one corner picks
   * - P12
     - setup repaired to 15 ps
     - every reading met, but flat insertion 650.3 ps: the repair's clock
       balance had added a delay buffer ahead of the top's registers
   * - P13
     - no delay buffer that takes the latest top register past 640 ps
     - every own check met (insertion 628.6 ps), and a first release run
       of it gave slice-9 SIGNOFF PASS but top SIGNOFF FAIL on two
       checks, below
   * - P14
     - the regions taken out at the end of placement; no scan chain ends
       in T2
     - the sign-off's placement and clock checks pass, but the own clock
       check fails: ``wt0`` and ``wt4`` spread 57 ps at SS. The balance
       had read the top's latest register with the couplings doubled, 19
       ps late, and added no delay buffer against a gap of 41 ps
   * - P15
     - the balance reads the plain extraction
     - taken: one delay buffer (top 600.5 ps against the slices' 622.2 ps
       in the repair's reading), insertion 648.1 ps, spread 35.4 ps
       (``wt4``), every reading of the flow and the own checks met; the
       release run's layout, whose sign-off then missed hold in shift
       (below)
   * - P16
     - after the second release run's miss: the top's repairs, reports
       and shift hold list read OpenROAD's extraction of the routed DEF;
       the list is read at FF alone, with a 5 ps margin, in rounds after
       each repair; on S2's views
     - three rounds (376 endpoints under the margin, then 28, then 10),
       and 9 left between +4.0 and +5.0 ps, each with less than the 30 ps
       of functional setup that a shift buffer needs. The sign-off's slack
       check passes: setup +12.8 ps, hold +6.8 ps (func) and +4.1 ps
       (shift) at FF
   * - S3
     - the slice's timing views and the flat checks read OpenROAD's
       extraction of its final DEF (the layout of S2, byte for byte)
     - the slice's input hold times move by about 0.6 ps
       (``wt_credit`` at FF)
   * - P17
     - P16 on S3's views
     - one round, 13 buffers. The sign-off's slack check passes: setup
       +32.8 ps, hold +7.2 ps. The own clock check fails: ``wt3`` and
       ``wt7`` spread 42.5 ps at FF. The repair's balance had added two
       delay buffers, leaving the top's registers 7.4 ps after the slices'
       at SS, and at FF the slices next to the trunk's root, delayed by pad
       cells rather than wire, come earlier still: slice 3's weight bus
       registers at 321.8 ps on average, the core reset copy that gates
       ``wt3_valid`` at 364.4 ps
   * - P18
     - no delay buffer that would take the top's registers after the
       slices' at SS
     - taken: one delay buffer, the top's registers 14.0 ps ahead; spread
       26.6 ps at SS and 30.8 ps at FF, insertion 615.7 ps, every own
       check met; the sign-off's slack check passes (setup +28.8 ps, hold
       +5.7 ps); bound +6.4 / +5.3 ps (func), +27.6 / +5.3 ps (shift). The
       release run's layout (below)

The first release run (at the sources of P13) failed the top's sign-off on
two checks. Its placement check stopped inside OpenROAD's
``check_placement`` (a vector range error) on a layout that still held the
link stages' regions; the same DEF with its REGIONS and GROUPS sections
taken out passes it, so the regions now go at the end of placement, where
they have done their work. Its clock check held chain 32's first flop, a
port register of ``scan_in[32]``, 52 ps after the mean of the core clock's
port registers (limit 41 ps). That flop stood in T2, which the tree builder
clocks late on purpose for the long hops from T1 (T2's median 35 ps after
T1's at SS), since the chain's head is the flop of the west half nearest the
port on the east edge. No chain now starts or ends in T2.

The clock balance of the post-route repair aims the top's registers at the
slices' mean arrival with whole delay buffers, and now adds none that would
take the latest top register past the insertion limit less 10 ps. On
top-16 it added one, and the top's registers stay 21.7 ps ahead of the
slices' in the repair's reading; the flat clock check holds every spread
(35.4 ps at worst, ``wt4`` at SS) and the insertion (648.1 ps, a register
in slice 4). No other change was made to how the top's tree is built.

Coupling
--------

On top-17, read on OpenROAD's extraction, the bound meets in both modes:
setup at SS +6.4 ps (func, ``s_axis`` ports) and +27.6 ps (shift), hold at
FF +5.3 ps in both; the links keep +78.5 ps. The router's own crosstalk
terms read -227.8 ps setup and -70.9 ps hold in func. The slice (slice-10,
slice-9's layout) reads as slice-9. Beside the slices' wires
(``make top-slice-coupling``), 1,027 top nets run over the slices, 976 of
them partial sums, with 25.6% of their capacitance coupled to slice wires
(at most 43.5% of one net); the slices' wires cost at most 13.2 ps and give
no new negative end. The stricter extraction that lists couplings across
layers fails the top alone by 24.4 ps of setup when all are doubled (44
ends: ``s_axis`` ports, paths inside T1, hops from T1 to T2 and a status
counter), and meets hold (+2.3 ps func, +0.4 ps shift). The figures of
top-16 follow.

On top-16 the coupling bound met in both modes: setup at SS
+16.2 ps (func) and +59.2 ps (shift), hold at FF +3.8 ps (func) and +1.4 ps
(shift). The links keep +89.8 ps (were -24.1). The router's own crosstalk
terms read -225.3 ps setup and -47.6 ps hold in func (were -344.4 and
-109.8 ps).

The slice was not timed this way before. ``make slice-coupling`` reads the
routed slice with the same three readings and the slice's own groups. On
slice-8, with the couplings doubled, 121 ends missed setup by up to 14.2 ps,
among them the address wires of copy 0's SRAMs, which run 55 to 110 um side
by side on M6 from logic at x = 70 to 120 um to macros at the west edge, and
the lane decoders' deep paths into the reorder buffers. Hold met (+7.8 ps).
The slice's post-route repair now reads its extraction with the couplings
doubled at SS and left out at FF and repairs setup to 10 ps
(``flow/slice/eco.tcl``); with no margin it had ended at -2.3 ps once the
repaired nets were routed again. On slice-9: setup +4.9 ps and hold
+11.5 ps with the bound, +11.9 ps and +11.9 ps plainly in the flow's
reading, and the sign-off's own slack is +16.1 ps setup (was +5.7) and
+11.4 ps hold (was +12.1). The slice keeps the router's noise cures.

``make top-slice-coupling`` reads the top beside the slices' wires: a
scratch DEF adds each slice's M5 and M6 signal wires, placed and oriented
with the slice, as nets of their own, and the slices' obstructions on those
layers give way to them (the extractor took them as grounded metal, 15% of a
partial-sum net's capacitance). That reading needs the extractor to list
couplings across layers by net pair, where the flow's extraction takes them
to ground, so the top alone is extracted again the same way for comparison.

- 1,023 top nets run over the slices, 976 of them partial sums. 21.9% of
  their capacitance couples to slice wires, at most 36.8% of one net, but
  the total falls by 8% against the top alone, since the real wires are
  sparser than the obstructions.
- Against the top alone on the same extraction the slices' wires cost at
  most 13.1 ps (partial sums, +57.2 to +49.7 ps at SS with the couplings
  doubled) and give no new negative end in either mode.
- The extraction that lists couplings across layers is stricter than the
  flow's, and doubling all of them fails the top alone: -82.8 ps setup in
  func (642 ends, the stream input's words into the FIFOs, the hops of
  380 um), and hold -7.0 ps in func and -8.8 ps in shift. This is open.

Cells
-----

``make check-size`` and ``make top-buffer-census`` on the routed top, and
the hop check's count (``--repeaters``) of the buffers, inverters and hold
cells that hops between two stages pass:

.. list-table::
   :header-rows: 1

   * - cells
     - top-15
     - top-16
     - top-17
   * - top's own
     - 33,853
     - 36,714
     - 35,299
   * - buffers and inverters on hops between stages
     - 2,991
     - 5,405
     - 4,911
   * - hold cells on those hops
     - 156
     - 199
     - 268
   * - hold buffers in all (census)
     - 1,399
     - 1,584
     - 1,346
   * - the shift mode's own hold buffers
     - 159
     - 646
     - 9
   * - slice
     - 36,542
     - 36,561
     - 36,561
   * - design, eight slices and the top
     - 326,189
     - 329,202
     - 327,787

Top-17 is 1,446 cells over top-15, against the goal of none (top-16 was
2,861 over). The shift hold list now reads as the sign-off does and takes 9
buffers where top-16 took 646; the link's repeaters stay (4,911 and 268 hold
cells on the hops between stages). The figures of top-16 follow.

Top-16 was 2,861 cells over top-15. The link's
repeaters account for 2,414 of them: the stream now travels 300 um to T2,
and the FIFOs' words 300 um to the far stations. The shift-mode hold
buffers, one at each endpoint that either hold reading puts under 10 ps in
shift, account for 487 more. The design stays within 5% of the 316,000
cells first planned (331,800).

Release run of a152e1b
----------------------

``make signoff`` in a clean clone of ``a152e1b`` built slice-9 and top-16
(the DEFs of S2 and P15, byte for byte) and judged them. Slice-9 says
SIGNOFF PASS (29 checks): setup +16.1 ps, hold +11.4 ps. Top-16 says
SIGNOFF FAIL, 29 of 30 checks passed::

    FAIL  slack        47 of 48 items passed
    hold/shift/FF  -0.002401 ns (at least 0), wt4_credit to u_slice_4/wt_credit; 5 of 14864 endpoints miss, by 0.005244 ns in all

The five are ``wt4_credit`` and ``wt0_credit`` into slices 4 and 0 (-2.4
and -2.2 ps) and three stream data ports (-0.3 to -0.2 ps). Hold in func at
FF passes by 0.25 ps (top-15: +8.4 ps), setup by 30.8 ps. The flow's shift
hold round had listed each of the five under its 10 ps margin and buffered
it at the endpoint, one of 646 buffers in that round, and no reading
follows the round. On the same layout the flow's own reading of
``wt4_credit``, one corner at a time as the sign-off reads, gives +13.7 ps:
the sign-off takes ``u_link_0.u_station.spare_data[1][44]`` as the port
budget's reference register, 4.2 ps later than the flow's choice, and
extracts on its own, which the flow's margin no longer covers. Slices 0 and
4 hold the latest registers of the die (627 ps at SS), 21.7 ps after the
top's. ``make signoff`` stops at a failing verdict, so the own checks and
the coupling readings were run afterwards in the same clone; they give the
figures of this record. The hand-off views and the drop with the slices'
current at their stacks were not run on top-16.

The next step was a shift hold round that reads as the sign-off does,
with a check after its buffers are routed (below).

The miss traced to the extraction
---------------------------------

The sign-off extracts the layout in OpenROAD from the DEF, with the cut
layers' resistances that the platform's wire settings give. The flow read
the extraction of the router's own extractor, with the same rules. On
top-16's final DEF the two differ: the slice clock taps' nets, 170 um hops
at double width, carry 28.8 fF of wire in the router's extraction and
31.0 fF in OpenROAD's (ground and coupling both higher, the resistance
alike), each tap 5 to 9 ps slower at FF. A session of one corner at FF on
the same layout, the same libraries and the project's shift constraints
reads ``u_slice_4/wt_credit`` at +13.6 ps on the router's extraction and
-2.2 ps on the sign-off's SPEF (the sign-off: -2.4 ps): the slice's clock
pin arrives 20 ps later (274.1 against 254.1 ps), and the port budget takes
another reference register (``u_link_0.u_station.spare_data[1][44]`` at
336.6 ps against ``u_stream_input.beat_data[231]`` at 332.3 ps). OpenROAD's
extraction of the same DEF in a session of the flow's own (14 s, one
thread) is the sign-off's SPEF line for line after the header.

So the flow now extracts the routed top in OpenROAD from its DEF
(``flow/common/extract.tcl``, ``flow/top/routed_def.tcl``) before each pair
of routed reports, and its post-route repairs and the shift hold list read
that extraction. The shift hold list is read at FF alone, as the sign-off
reads it, with a 5 ps margin, and again after each repair, for up to three
rounds. Both levels' final stages also extract their final DEF in OpenROAD
(``final.spef``), which the slice's timing views, the hand-off SPEF files
and the flat checks now read. The slice's layout and its own repair are
unchanged. Trials P16 to P18 and S3 above took this in; the clock balance
also changed, since the new reading showed the weight buses of slices 3 and
7 spread by 42.5 ps at FF (P17).

Release run of 86bba8c
----------------------

``make signoff`` in a clean clone of ``86bba8c`` built slice-10 (the DEF of
S3, which is S2's) and top-17 (the DEF of P18, byte for byte) and judged
them. Both say **SIGNOFF PASS**: the slice 29 checks (setup +16.1 ps, hold
+11.4 ps, as slice-9), the top 30 checks::

    PASS  slack        48 of 48 items passed
    SIGNOFF PASS wdec_top: 30 passed; not applicable: frozen, antenna, faults, record

The top's setup slack is +28.8 ps (func, SS), its hold slack +7.9 ps in
func and +5.7 ps in shift at FF (``wt0_credit`` into slice 0; top-16:
+0.25 and -2.4 ps). The flow's own reading before the sign-off gave setup
+27.2 ps and hold +7.9 ps. The shift hold list took one round of 9 buffers
(top-16: 646). The own checks, both levels' coupling readings, the top's
reading beside the slices' wires, the drop with the slices' current at their
stacks and its damaged case, and the hand-off views with their damaged
cases ran after the sign-off in the same ``make signoff``; their figures
are below and in the README. A clean-clone CI run of ``86bba8c`` with an
empty HOME passed every step in 21 minutes 51 seconds. ``make signoff``
took 70 minutes.

- Own checks, all pass: flat setup +15.3 ps (func, SS), hold +7.9 ps (func)
  and +5.9 ps (shift) at FF, +21.3 ps at SS; insertion 615.7 ps; port
  registers within 26.6 ps at SS and 30.8 ps at FF; forwarded clocks
  within 11.4 ps of their aims; partial sums 123.1 ps pin to pin; SLVT
  20.2% (slice) and 14.5% (top); every scan chain shifts; the four-state
  runs; longest link hop 380.5 um; 35,299 top cells.
- Drop with the slices' current at their stacks: VDD 1.78%, VSS 1.68%
  (2.16% and 2.06% with the slice's own); the damaged grid fails as it must.
- Hand-off views: every port group within 1 ps of the project's
  constraints at both levels; the damaged cases fail as they must.

Not done
--------

- The stricter reading above: doubling the couplings across layers as well
  fails top-17 by 24.4 ps on 44 ends (top-16: 82.8 ps on 642). The repair
  would have to read that extraction.
- The top's cells: 1,446 over top-15, mostly the link's repeaters.
- The slice's own post-route repair still reads the router's extraction,
  and its reports too; its sign-off on OpenROAD's passes by +16.1 ps setup
  and +11.4 ps hold, and its timing views now read OpenROAD's.
- The trials' flow changes that were not taken are described here, not
  kept.
