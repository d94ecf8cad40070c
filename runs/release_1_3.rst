Release 1.3 pass
================

Release 1.2 left the top SIGNOFF OPEN on one rule, M4.W.3, which we had
listed as a fault of the sign-off (record *DRC at the top, rule M4.W.3* in
*Closure, fourth pass*). The case did not hold. The deck's rule is a width
check at 481 nm in projection that keeps only upright edges, so it fires on
an M4 shape 0.096 um tall only when the shape is shorter than 481 nm along
its run. The slice's 2004 supply vias onto the SRAMs' M4 pins have
enclosures 0.216 um long, legal only once merged into a pin that the slice
does not draw. Any chip-level check that takes the SRAMs as empty boxes
flags them, as the top's sign-off did. This pass draws the slice's own M4
there, changes nothing else in the slice, and measures the top's exposure to
coupling now that its noise cures are off.

M4 bars at the SRAM supply vias
-------------------------------

After the grid is built, the slice's grid stage (``flow/slice/pdn_done.tcl``)
finds every via whose bottom layer is M4 and whose centre lies on an M4
supply pin of a ``fakeram7_*`` instance of the same net, and draws an M4 bar
of the pin's height on that net, 0.504 um long and centred on the via. The
bar keeps the via's 24 nm phase (its ends stand 144 nm beyond the
enclosure's), and it is moved along the pin, in 24 nm steps, where the via
stands near the pin's end. Pins, nets and vias are found by query. On
slice-8 the stage drew 2004 bars and moved none
(``FLW-0834 Drew 2004 M4 bars at SRAM supply vias, 0 of them moved along the
pin``).

The deck's rule was tried on small layouts before the slice was built again
(``tests/cases/m4_deck``, run by ``tests/scripts/test_check_m4_deck.py``): a
0.216 um enclosure alone and a bar of 0.480 um each give M4.W.3 markers, and
the 0.504 um bar gives none.

Metal only
----------

``make check-metal-only METAL_ONLY_OLD=...`` (``scripts/check_metal_only.py``)
compares two slice DEFs and fails on any change to components, their places
or orientations, pins, rows, signal nets and their routing, or to special
nets other than M4 shapes added wholly inside an SRAM supply pin of their
own net. It fails on each damaged case in ``tests/cases/metal_only`` (a moved
cell, a shape that leaves its pin, a shape over the other net's pin, a
changed signal route and a dropped special shape). On the release run's
slice against slice-7::

    compared: 93324 components, 357 pins, 642 rows, 37242 of 37242 signal nets, 60265 special shapes
    added: 2004 special shapes, 2004 accepted inside an M4 pin of their own net on 6 instances of fakeram*
    metal only: PASS

The slice's LEF, its three timing views and the top's via-stack sources came
out byte-equal to slice-7's, so the top's flow reran only its GDS merge, and
top-15's DEF is top-14's. ``make check-sram-pins`` now finds 4008 M4 supply
shapes over the SRAMs (the 2004 enclosures and the 2004 bars), none outside a
pin of its own net.

The kit's deck on the slice
---------------------------

``make check-m4-deck`` (``scripts/check_m4_deck.py``) copies the slice's GDS
with only M4, V4 and M5, runs the flow's KLayout deck on it unchanged, and
fails on any M4.W.3 marker and on any other M4 or V4 marker over an SRAM. The
deck runs hierarchically, so a marker inside the via's own cell stands for
all its placements. With ``--pin-lef`` the SRAMs' LEF pins are drawn into
their empty cells, as the slice's own sign-off draws them, and with
``--baseline`` the markers over the SRAMs that an older GDS also has are not
judged again (the abstracts' own pins break M4.S.2 and M4.W.5).

.. list-table::
   :header-rows: 1

   * - GDS
     - SRAMs
     - M4.W.3
     - other M4 and V4 markers over the SRAMs
     - markers elsewhere (not judged)
   * - slice-7
     - empty
     - 2, in ``VIA_via4_5_216_96_2_1_250_58`` (FAIL)
     - 0
     - M4.S.3 86, M4.S.4 48, M4.S.5 4684, M5.S.5 1308, V4.M5.AUX.2 85
   * - slice-8
     - empty
     - 0 (PASS)
     - 0
     - the same
   * - slice-8 against slice-7
     - LEF pins drawn
     - 0 in both
     - 1054 in both, 0 new (PASS)
     - M4.S.2 348, M4.S.3 712, M4.S.4 48, M4.S.5 4684, M4.W.5 80, M5.S.5
       1308, V4.M5.AUX.2 85, the same in both

The markers outside the SRAMs fall under rules that the stock blocks break
too, which the sign-off counts as stock markers and does not judge. The
empty-SRAM check runs with the own checks, in CI and in ``make signoff``.

Sign-off of both levels
-----------------------

``make signoff`` ran in a clean clone of commit ``daec042`` with the locked
limits beside it, in 71 minutes: both whole sign-off runs, the own checks,
``make top-coupling``, the drop with the slices' current at their stacks and
its damaged-grid run (which failed, as it must), and the hand-off views with
their constraint check (every group 0.00 ps apart) and its damaged cases. A
first clean-clone run of commit ``7e78f99``, before the coupling sessions
gained their bound reading, gave the same DEFs, verdicts and figures.

Slice-8 says SIGNOFF PASS with 29 checks, as slice-7 did. Its setup slack
moved from +5.719 to +5.708 ps and its power from 53.7708 to 53.771 mW, as
the extraction now counts the bars as metal under the wires above them. Hold
(+12.1 ps), the drop (0.38%), the cells and the wires are as before.

Top-15 says SIGNOFF PASS with 30 checks. The drc check passed on its 336
windows of 1680, with 151,929 markers in 16 rules that the stock blocks break
too; no M4.W.3 marker is left, and the ``tool:`` row is gone from
``signoff/pending``. The top's timing, drop and power figures are top-14's
(the same DEF), but for the power, 451.609 mW against 451.607 with the
slices' new figure.

The sign-off's drc reads a fifth of the top's 10 um windows. We ran the
top's drc alone twice more on top-15, with ``--seed 2`` and ``--seed 3``,
each into its own folder (``signoff run signoff/wdec_top.toml --only drc
--seed N -j 7 --out ...``), in a clean clone of commit ``7e78f99``, whose
layouts are the release run's (the same DEFs). The draws may share windows;
we did not count their union.

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - result
     - stock markers (not judged)
   * - the release run
     - 336 of 1680
     - PASS, 3 of 3 items
     - 151,929 in 16 rules
   * - ``--seed 2``
     - 336 of 1680
     - PASS, 3 of 3 items
     - 153,881 in 15 rules
   * - ``--seed 3``
     - 336 of 1680
     - PASS, 3 of 3 items
     - 149,340 in 16 rules

Coupling on the top
-------------------

The sign-off's timing check (its script for the top, read in the release 1.2
run) reads the SPEF that OpenRCX extracts, with 685,690 coupling
capacitances on top-14, through ``read_spef`` without
``-keep_capacitive_coupling``. Each coupling capacitance is therefore taken
to ground once, and no switching neighbour moves an edge: the sign-off counts
coupling as load and nothing more. Release 1.2 turned the router's noise
cures off for the top, since no check asked for them.

``make top-coupling`` now times the routed top in four sessions (setup at SS
and hold at FF, in func and in shift) three ways on the flow's own
extraction: plain, as the sign-off does; with the router's crosstalk terms
alone (its aim on, its fitted terms off; the session fails unless the same
aim without the crosstalk terms gives back the plain slack at every
endpoint); and with the extraction's couplings taken to ground twice over for
setup and left out for hold, a bound for neighbours that switch against the
net or with it. ``scripts/coupling_summary.py`` groups each endpoint by its
plain worst path: weight buses, links, partial sums, resets, scan, stream
input, APB and the rest.

The router's crosstalk terms, top-15, worst slack plain and with the terms
(ps), with the endpoints that turn negative:

.. list-table::
   :header-rows: 1

   * - group
     - func setup at SS
     - func hold at FF
     - shift setup at SS
     - shift hold at FF
   * - weight buses
     - +40.0 / -61.1, 10
     - +20.8 / -13.8, 4
     - +6502.5 / +6461.5, 0
     - +20.8 / +20.1, 0
   * - links
     - +116.9 / -296.1, 1405
     - +23.7 / -108.1, 265
     - +9296.9 / +8965.1, 0
     - +23.7 / +20.6, 0
   * - partial sums
     - +63.5 / +15.8, 0
     - no hold check
     - +63.5 / +22.4, 0
     - no hold check
   * - resets
     - +140.8 / -198.1, 109
     - +14.0 / -76.9, 30
     - +456.0 / +199.2, 0
     - +14.0 / +7.5, 0
   * - scan
     - +104.6 / -100.0, 15
     - +17.7 / -63.3, 3
     - +5559.3 / +4881.3, 0
     - +15.0 / +3.8, 0
   * - all
     - +24.2 / -344.4, 5810
     - +10.5 / -109.8, 3973
     - +63.5 / -14.9, 3
     - +10.5 / -5.8, 26

The terms do not follow the extraction. On the worst setup path
(``u_stream_input.beat_tags[7]`` to ``beat_data[206]``) they add 201 ps to the
flop's clock-to-output, on a net of 7.1 fF of which 1.54 fF is coupling, and
126.6 ps to the last wire, ``net12842``, which the extraction gives 0.076 fF
and no coupling at all. No other tool on the machine computes crosstalk
delay, so these figures stand unchecked.

The bound from the extraction, top-15 (ps):

.. list-table::
   :header-rows: 1

   * - reading
     - func setup at SS
     - func hold at FF
     - shift setup at SS
     - shift hold at FF
   * - plain
     - +24.2
     - +10.5
     - +63.5
     - +10.5
   * - couplings doubled (setup) or left out (hold)
     - -24.1, 3 ends, all links
     - +4.8
     - +60.0
     - +2.7

The three ends are link bits into slices 3 and 7 (``u_slice_3/lnk_data[23]``
-24.1 ps, ``lnk_data[10]`` -4.1 ps, ``u_slice_7/lnk_tag[1]`` -1.4 ps). Their
chains run 440 to 480 um from the edge stations, seven inverters over the
slices, beside the other bits of the same bus, which switch in the same
cycle. About half of each stage's wire capacitance is coupling: doubled, the
data path of ``lnk_data[23]`` grows by 133 ps and its launch clock by 7 ps.
The worst link ends of slices 0, 1, 4 and 5 (14 to 81 um from their stations)
keep +143 ps or more under the bound, those of slices 2 and 6 +30 and +33
ps.

Trials
~~~~~~

Each trial ran the top's flow from the floorplan on the same netlist and
slice views, six threads, and then ``make top-coupling``. Cells are the top's
own; slack is the flow's extraction.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - cells
     - plain setup / hold
     - router's terms setup / hold
     - bound setup / hold
     - global route
   * - top-15
     - none (release 1.2's flow)
     - 33,853
     - +24.2 / +10.5
     - -344.4 / -109.8
     - -24.1 / +4.8
     - 1 track
   * - N1
     - noise cures on everywhere, as before release 1.2
     - 43,862
     - +13.0 / +10.3
     - -229.3 / -54.1
     - +2.0 / +9.1
     - 2 tracks
   * - N2
     - noise cures on the 2388 link nets alone, before the repair at
       global route (2,118 buffers put into 1,816 nets and 1,292 cells
       resized there; later repairs took most of the buffers out again)
     - 34,251
     - +16.7 / +10.6
     - -353.4 / -110.8
     - -74.0 (13 ends) / +6.4
     - 1 track
   * - N3
     - the 2388 link nets at twice the spacing
     - 33,807
     - +14.3 / +6.1
     - -358.8 / -110.7
     - +3.1 / +2.2
     - 142 tracks
   * - N4
     - only the 1785 link nets of slices 2, 3, 6 and 7 at twice the spacing
     - 33,904
     - +12.2 / +7.0
     - -366.3 / -115.6
     - -1.4 / -0.9
     - 103 tracks
   * - T13
     - release 1.1's top (cures on, hold padded everywhere)
     - 55,812
     - +18.4 / +10.7
     - -215.4 / -72.6
     - +12.0 / +10.8
     - 1 track

Every trial still fails badly under the router's terms, so the cures cannot
answer them. Under the bound, the cures on the links alone made the links
worse (the rebuilt routes lost more than the cures gained), and the cures
everywhere pass it at 10,009 more cells, which take the design to 336,198,
over the 331,800 that the specification allows. Spacing the links passes the
bound on all of them, but global routing then overflows by 142 tracks, and
spacing only the far ones moves the miss to the stream input and overflows
by 103. Every trial routed with no router violation. We keep the cures off
and the flow as it was, and list the links' exposure as open: under the
bound, three link bits miss setup by up to 24.1 ps. Stations at the slice
pins, as the specification plans, would shorten these hops, and spacing the
far links on a less crowded route would take the rest.

Not done
--------

- The slice keeps its own noise cures, and its paths were not timed with
  the router's terms or the bound.
- Coupling between the top's wires and the slices' own wires underneath is
  in neither level's extraction, so no reading here counts it.
- The bound doubles every coupling at once, the clock nets' too, and is no
  crosstalk analysis with timing windows.
- The trials ran to the routed repair, and none was signed off.
