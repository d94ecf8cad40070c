Slice, first layout
===================

The first slice layout ran from the synthesized netlist (29,176 cells, 7,637
flip-flops, six SRAMs) through placement, clock tree, routing and GDS, with
``make slice-place slice-cts slice-route slice-final`` on six threads. It took
about six minutes. A second run from the floorplan gave the same placed DEF.

Outline and placement
---------------------

The outline comes from the cell area, with each flip-flop counted at the size
of its scan replacement, plus the six macros, at 60% utilization and 2:1. That
gave a die of 157.14 x 78.57 um. Utilization was 59.8% at the floorplan, 62.1%
after placement, 64.5% after the clock tree and 65.3% after routing, as repair,
hold buffers and the tree added cells.

Timing
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - placed
     - -6.1
     - -23.4
     - +21.6 at SS
   * - clock tree
     - +1.3
     - 0
     - +9.9 at FF
   * - routed
     - -4.7
     - -37.1
     - +9.7 at FF

Placed, the four worst paths ran through the second stage of one E4M3 adder
(20 levels)::

    -6.1  20  u_dequantizer.gen_lane[3].gen_element[7].u_adder.stage_total[3]  ->  ...u_adder.sum[3]

After routing, the prefix decoder loop is the limit, at 27 to 30 levels::

    -4.7  27  gen_lane[1].u_decoder.half[31]  ->  gen_copy[0].u_copy.u_reorder_b.slot_index[7]
    -3.8  30  gen_lane[0].u_decoder.pointer[6] ->  gen_copy[0].u_copy.u_reorder_a.slot_index[7]

This is the loop that the specification names as the bound on each lane's
index rate. Both misses are within the 5% of the period (41 ps) that the trial
netlist allows.

Routing and power
-----------------

Global routing left 737 tracks of overflow on 684 gcell edges, and detailed
routing ended with no violation and no antenna fault. The slice's M5 straps
are 2.688 um apart per net so that the stacks from the top land on them.
Straps half as dense gave an estimated drop of 1.9%, over the slice's 1%
share.

The sign-off command's layout checks (placement, macros, grid, routing, ir)
passed on this database. Its IR figure, 0.18%, feeds the grid over every M5
strap. Fed only at the top's stack positions, a scratch run read 0.385%.

Open after this run
-------------------

- Routed setup misses by 4.7 ps on the decoder loop.
- Utilization ends at 65.3% against the 60% target, because the outline is
  sized before repair and the clock tree add about 9% of cells.
- Global routing overflowed, so detailed routing started earlier than it
  should.
- The slice's abstract has pins 0.084 um long and an M6 obstruction up to the
  edge, which left 2,840 slice pins without an access point at the top.
