Top, third pass
===============

The top taken from placement to GDS, on the slices of the third pass.

Reset fan-out
-------------

Run top-4 missed setup at placement by 12.2 ps on ``u_slice_7/rst_n`` and
``s_axis_tready``. One reset flop fed both a slice's ``rst_n`` pin and its
link in the spine, and sat between them; the core reset synchronizer's last
stage, beside the PLL, gated outputs at both ends of the die. Each link now
has its own reset flop, and ``s_axis_tready``, ``core_rst_n_out`` and each
``wt*_valid`` take their own copy of the synchronizer's last stage (same
clock, input and clear, so equal at every edge; top bench 12 of 12 runs
pass). Run top-5 placed with setup met (register to register +17.6 ps) and
hold +14.0 ps at FF.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - run
     - slice view's tree (ps)
     - tree
     - setup WNS SS (ps)
     - hold WNS FF (ps)
     - top registers, mean / max (ps)
     - hold buffers
   * - top-5
     - 336.6
     - designed trunk, SLVT
     - -103.9
     - -38.3
     - 676.7 / 685.6
     - 7,397 (the repair's limit)
   * - trial A
     - 336.6
     - slice pins left on the net; the tree builder balances them by the
       view
     - -57.5
     - -36.1
     - 660.8 / 665.5
     -
   * - trial B
     - 262.1
     - designed trunk, RVT buffers throughout
     - -9.6
     - +10.0
     - 715.0 / 727.3
     -
   * - top-6
     - 262.1
     - designed trunk, SLVT
     - -36.6 (``scan_in[0]``)
     - +10.6
     - 592.5 / 599.8
     - 3,088

The trunk from the core clock gate to the far slices' ``clk`` pins takes
about 225 ps, so the slice's own tree decides whether the slices' registers
and the top's, which must see the clock together, stay under 650 ps. The
slice's SRAM leaf fix (*Slice, third pass*) took the view from 336.6 to
262.1 ps. Trial A shows that the tree builder, left to balance the slice
pins itself, gives no earlier tree. Trial B scales better across corners but
puts the top's registers at 715 ps. The designed SLVT trunk stays.

``scan_in[0]`` and ``scan_in[16]`` then missed setup by 36.6 and 31.3 ps on
the trunk to the western slices, against 250 ps outside. ``scan_in`` stands
still in functional mode, so the top's budget outside became 150 ps.

Routing and the post-route repair
---------------------------------

Run top-6 routed with no router violation (the 216 M6 shorts of the trial
in the second pass were at a slice edge of an older, narrower slice, where
the slice had no keepout for the last stack column; none of the top's M6
pads now overlaps a slice obstruction). Setup was -14.6 ps at SS on the
weight-bus outputs of ``u_slice_0`` and ``u_slice_7``, and hold -2.1 ps at
FF on ``wt0_credit``.

The top's register tree routes faster than it is estimated when the slice
pins are aimed, and the slice trunk about as estimated: after routing the
top's registers saw the clock at 554.6 ps and the slices' registers at about
606 ps, which costs the weight-bus outputs their setup and spreads each
weight bus's registers over more than 5% of the period (44 to 45 ps in the
flat clock check). The post-route repair (``flow/top/eco.tcl``) now first
puts whole RVT delay buffers ahead of the top's register tree until the two
means are within half a buffer, then repairs setup and hold on the
extracted wires and routes the changed nets again.

Flat timing
-----------

``make check-flat`` links each slice's routed netlist into the top and reads
its parasitics under its instance, one session a mode and corner. Its first
runs found, besides the ``scan_en`` bound (*Slice, third pass*):

- In ``shift``, every port counted from the mean of all scan-clock
  registers, which the core registers, some 300 ps after the APB and
  reference registers, dominate: ``apb_prdata`` missed hold by 252.7 ps. The
  shift constraints now name the APB and reference groups by generated
  clocks at their clock muxes, and their ports count from their own means.
- With those clocks of one source, the reference flag into the APB
  synchronizer read -1.8 ps of hold at FF. The shift constraints bound the
  crossings between the three groups as the functional ones are, with the
  reason written there.
- Flat, the slices' registers count in the mean clock arrival too, which the
  top's sign-off leaves out. The script reads each ``at_mean_arrival`` as
  the top-level register nearest the mean of the top-level registers, as
  the top's sign-off does.

Runs top-8 to top-10
--------------------

Top-8 was the first top on slice-4 (the slice with its scan enable bound at
440 ps). Its post-route repair added one delay buffer, by a step measured on
the first buffer of the delay chain, which drives the whole register tree and
is slower than a buffer in the chain; the repair now adds one buffer at a
time and measures again (top-9: two buffers, 552.8 to 595.9 ps against the
slices' 596.6 ps).

On top-9 the flat checks all passed: insertion 374.2 to 616.3 ps to the flops
(limit 650 ps), each weight bus's port registers within 20.0 ps of their
mean (limit 41 ps), and flat timing in both modes at both corners with no
negative slack (worst setup +4.7 ps inside a slice at SS, worst hold +1.9 ps
at a stream input in shift at FF), the partial sums 117.0 ps pin to pin
(bound 180 ps).

The first whole sign-off run of the top (top-9, 7 cores) passed slack in
both modes at every corner (48 of 48 items), electrical, clocks (22 of 22),
crossings, power, ir (VDD, VSS and VDD_PLL at 756, 595 and 14 bump points),
routing, grid, lvs, equiv, gatesim and coverage, and failed:

- structure: 21 unread APB inputs, the byte-offset address bits and the
  write-data bits outside the writable fields; now listed under [[allow]].
- constrained: the slices' 32 scan outputs had no output delay in func and
  were unconstrained endpoints in both modes, since the slice's views had no
  arc on scan_out (written with scan_mode held at 0). The views are now
  written with scan_mode free, and the top's functional constraints hold the
  slices' scan output pins at 0.
- exceptions: the shift bound from the reference group to the core group
  matched no path, since scan_mode masks the PLL reset; it is removed.

The run was stopped in drc, 115 of 336 windows done, to rebuild on the new
views. Top-10 is that rebuild: setup +40.4 ps at SS, hold +11.4 ps at FF
(two delay buffers added after routing, 556.5 to 599.8 ps against the
slices' 601.0 ps), no router violation, 95 tracks of global-route overflow
over the adjusted capacity, all on edges with free tracks.

Shift hold and top-11
---------------------

The whole sign-off run of top-10 failed one slack item: hold in shift at FF,
-0.95 ps from ``s_axis_tdata[50]`` into ``u_stream_input.skid_data[50]``, 3
of 14,864 endpoints (2.2 ps in all); the same inputs meet hold in func by
12.9 ps. The flow's repairs time func alone, where the port budgets count
from a different register near the mean. A trial that ran the hold repair
in shift put its buffers on ``s_axis_tvalid`` and cost functional setup
32.6 ps (``layer_end``), so it was dropped. Instead ``shift_hold.tcl`` lists
every endpoint under 10 ps of hold in shift, and a second functional repair
puts a BUFx2 at each listed endpoint whose functional setup slack exceeds
40 ps. The 10 ps margin covers the sign-off's own extraction, which read
these paths 4.5 ps worse than the flow's session (-0.95 against +3.5 ps).

Top-11 buffered 55 endpoints; the 56th, ``u_slice_7/scan_in[2]`` on a placed
scan trunk, was left. Functional setup stayed +40.4 ps at SS and hold
+11.4 ps at FF, with no router violation. ``signoff run --only slack`` on it
passed all 48 items: setup +34.1 ps, hold +1.9 ps. Flat timing still reads
-1.0 ps of hold in shift at SS at that slice scan input, which the top's
sign-off, timing the slice by its view, meets; it is listed under the flat
check's own key.

Whole sign-off of top-11
------------------------

The run took 98 minutes on 9 cores and ended ``SIGNOFF FAIL`` with 28 checks
passed, slack among them (48 of 48 items, setup +34.1 ps, hold +1.9 ps), and
two failed (excerpts in *Sign-off runs*):

- ir: 2.94% on VDD and 2.79% on VSS, both at a slice's centre, where the
  run draws that slice's whole own-run power (53.9 mW) at one node. The
  slice draws it through 549 VDD and 480 VSS via stacks (0.38% in its own
  run). The top's own cells read at most 0.93% and 1.64%. Listed as a
  ``tool:`` row; an own check of the top's grid with the slices' current
  spread over their stacks is still to be written.
- drc: 1319 markers of M4.W.3 in the 336 windows drawn, the first inside
  ``u_slice_4``'s area. Not yet traced to their shapes.
