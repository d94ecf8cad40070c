Synthesis
=========

We synthesized both levels at full size from the RTL as it stood once every
slice and spine unit elaborated, with the slow-corner Liberty of the RVT, LVT
and SLVT cells, the functional constraints of each level and registers kept
by name. At the top the slices are black boxes and the PLL is its Liberty
view. The commands are ``make synth-slice`` and ``make synth-top``.

First synthesis
---------------

Logic cells exclude flip-flops, clock gates and macros. Areas are Liberty
areas in square micrometres, standard cells and macros separately.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - logic
     - flip-flops
     - clock gates
     - macros
     - cell area
     - macro area
     - SLVT share
   * - slice, 4 lanes
     - 29,176
     - 21,169
     - 7,637
     - 364
     - 6
     - 4,533
     - 2,064
     - 24.0%
   * - top, own cells
     - 19,493
     - 11,829
     - 7,424
     - 231
     - 9 (8 slices, PLL)
     - 3,397
     - 1,728 (PLL)
     - 0.6%

The top's flip-flops include 18 with an asynchronous reset, which are the
reset, lock and run synchronizers and the sequencer's flops. An earlier
snapshot of the slice RTL, taken while the units were still being written,
gave 31,082 cells and 8,293 flip-flops. The counts above replace it.

Synthesis estimated both clocks as met, the slice's with 6 ps and the top's
with 7 ps to spare. It trades any spare time for area, so small margins are
expected at this point.

Lane count
----------

We built the slice at the other accepted lane counts with the same script and
constraints (``make synth-slice-lanes-2``, ``make synth-slice-lanes-6``).
These netlists are for sizing only.

.. list-table::
   :header-rows: 1

   * - lanes
     - cells
     - flip-flops
     - macros
     - cell area
     - macro area
     - weight bus bits
     - SRAMs in the design
   * - 2
     - 16,853
     - 4,803
     - 4
     - 2,680
     - 1,376
     - 136
     - 32
   * - 4
     - 29,176
     - 7,637
     - 6
     - 4,533
     - 2,064
     - 264
     - 48
   * - 6
     - 42,378
     - 10,471
     - 8
     - 6,477
     - 2,752
     - 392
     - 64

We keep ``LANES`` at 4. The rate per lane hardly depends on the lane count
(7.35 weights per lane per cycle at four lanes and 7.28 at six, with a window
of 8, in the record *Scheduler window*), so the choice rests on the floorplan
and the latency. At four lanes the slice's cells and macros take 59% of the
planned 150 x 75 um outline before scan and clock tree, which is already at
the utilization target and leaves the outline to be re-derived by the layout.
Six lanes would need about 40% more area per slice and a 392-bit bus on each
edge, and their five-cycle lane gather leaves the latency budget no spare
cycle. Two lanes would halve the weights that each MAC cluster receives.

Clock gates at the top
----------------------

Synthesis turns every enable that at least 16 register bits share into a kit
clock gate (ICGx1, test enable tied low here and tied to ``scan_mode`` by the
layout). The equivalence checker proved the gated slice against its RTL in
20 s, but found no relation between the registers of the gated top. Three
runs ended without a verdict: without a reset (11 minutes), with both resets
named (13 minutes), and with ``scan_mode`` held at 1 so that one clock drives
every register (22 minutes). Built without gates, the top was proved in under
two minutes, so we keep the top ungated. That costs 13% of its own cell area,
and it spares the top's tree the gated branches, which the tree builder
balances coarsely against the trunk that must hold every interface's port
registers to their mean arrival.

Margin for the layout
---------------------

The first routed slice missed setup at the slow corner by 39.6 ps, on 514
endpoints, in the decoder loop that synthesis had met with 6 ps to spare::

    fail setup/func/SS: -0.039606 ns (at least 0),
      gen_lane[0].u_decoder.pointer[6]$_SDFFE_PP0P_/QN to
      gen_copy[0].u_copy.u_reorder_a.slot_index[77]$_DFFE_PP_/D;
      514 of 23651 endpoints miss, by 7.651 ns in all

Synthesis now builds with a late derate of 10% on cells, twice the sign-off
derate, so the loop is built for about 24 ps less delay than before. We laid
the new netlist out once, in a scratch folder, with the slice's flow as it
stood then. After the clock tree the slow corner had gone from a miss to a
small margin:

.. list-table::
   :header-rows: 1

   * - slice netlist
     - setup WNS after the tree, SS
     - failing endpoints
     - hold WNS after the tree, SS
   * - 5% derate, layout's own run
     - -22.4 ps
     - 399
     - 20.3 ps
   * - 10% derate, scratch run
     - 2.9 ps
     - 0
     - 24.1 ps

The scratch run stopped at global routing with 656 overflowed tracks. The
slice's flow was being changed at the time, so that run says nothing on
routability, and the comparison of slack holds only roughly, since the two
runs did not use the same flow.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - cell area
     - estimated slack (ps)
   * - slice, 5% derate
     - 29,176
     - 4,533
     - 6 (at 5%)
   * - slice, 10% derate
     - 29,435
     - 4,562
     - -3 (at 10%), about 30 at 5%
   * - top, gated, 5% derate
     - 19,493
     - 3,397
     - 7 (at 5%)
   * - top, ungated, 10% derate
     - 24,618
     - 3,821
     - 4 (at 10%)

Hierarchy
---------

We tried keeping the slice's units as modules of their own, built in place
(decoders, schedulers, reorder buffers, group fetch, router, align,
dequantizer, weight bus and link input). The latest path crosses from a
decoder into a reorder buffer, so the kept borders only hid logic from the
optimizer. At the 10% derate the slice came out at 30,203 cells, 6,705 um2 and
an estimate 8 ps short, against 29,435 cells, 6,627 um2 and 3 ps short when
flat. Both levels are synthesized flat.

Worst paths
-----------

These are the present netlists' latest paths by the estimate, at the 10%
derate.

- Slice. The latest paths are the prefix decoder's loop. They start at a lane
  decoder's bit pointer and end at the reorder buffer's slot index of its
  codebook copy, about 30 cells deep, mostly SLVT::

      Path from gen_lane[2].u_decoder.pointer[6]$_SDFFE_PP0P_/QN to
        gen_copy[1].u_copy.u_reorder_a.slot_index[31]$_DFFE_PP_/D:
        starts at 0.000, arrives at 771.323, is needed at 767.942, slack -3.382

  This is the known risk of the decoder's shift by length. A cut of the loop
  in the RTL is the lasting fix.
- Top. The latest paths run from a slice's ``lnk_ready`` into its edge
  station's spare entries::

      Path from u_slice_0/lnk_ready to u_link_0.u_station.spare_write$_DFFE_PP_/D:
        starts at 171.641, arrives at 767.022, is needed at 771.455, slack 4.432

  The slice's black box has no timing view here, so these paths rest on a
  guessed arrival at its pin until the layout's view of the slice replaces
  it.

The partial-sum feedthrough takes about 40 ps of its 180 ps before repeaters.

Checks
------

- Both synthesized netlists were proved equal to their RTL
  (``make equiv-slice``, ``make equiv-top``). So were the first routed slice
  and the placed top from the ungated netlist, read back from their DEF with
  the scan outputs taken off and ``scan_en`` and ``scan_mode`` held at 0
  (``make equiv-slice-layout``, ``make equiv-top-layout``), in 30 s and 16 s.
- A copy of the slice netlist with one AND gate turned into an OR gate was
  reported not equivalent, so the rule fails on a faulty netlist.
- The slice netlist with the 10% derate has not been routed yet.
- The netlists have no scan and no clock tree. Both come with the layout.
