Slice, third pass
=================

The second-pass slice (run slice-2) was signed off whole for the first time,
and the runs below followed from what that run and the top's clock tree
showed.

Whole sign-off of slice-2
-------------------------

``signoff run signoff/wdec_slice.toml -j 4`` on the routed slice-2 took
34 minutes and ended ``SIGNOFF FAIL``:

- ``electrical``: ``port_buffers`` failed on ``scan_out[0]`` to
  ``scan_out[3]``, which the chain-end gates drove with no buffer.
- ``slack``: setup and hold passed in both modes at both corners, so the
  pending rows on the first routed slice's setup and shift-hold misses
  failed as stale.
- ``clocks``: clock-pin slew at TT was 60.172 ps against 60 ps at 2 of 7637
  pins (open under a pending row).
- ``ir``: 0.38% (2.654 mV) with the slice fed at the top's 549 VDD and 480
  VSS via-stack positions; figures in ``runs/signoff.csv`` from that run.
- Every other group passed: lvs, equiv, drc, routing, grid, crossings,
  coverage, bench, gatesim, mutants, power (53.7 mW).

The top's first clock tree on this slice's timing view missed hold by 40.9 ps
and put the top's registers at 676.7 ps, over the 650 ps insertion limit
(see *Top, third pass*). The view's ``max_clock_tree_path`` was 336.6 ps at
20 ps of input slew, against about 250 ps planned.

Cause in the tree
-----------------

The latest registers of the routed slice saw the clock at 371.3 ps. The path
ran through ``clkbuf_leaf_30_clk``, a BUFx2 with 212 ps of slew: the SRAM
clock pins are taken off the net before the tree is built and hung on the
nearest leaf afterwards, and that leaf had been sized for two clock gates
only. The registers behind the gate it fed came 100 ps after the rest.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup WNS SS (ps)
     - hold WNS FF (ps)
     - flop clock latency SS (ps)
     - overflow
     - router DRC
   * - slice-2
     - (second pass)
     - +15.2
     - +7.9
     - 138.0 to 371.3
     - 47 tracks
     - 0
   * - slice-3
     - SRAM leaf drivers raised to BUFx12f; a BUFx2 between each chain-end
       gate and its ``scan_out``
     - +9.8
     - +7.5
     - 240.9 to 296.3 (mean 263.7)
     - 32 tracks
     - 0
   * - slice-4
     - the port buffers kept from the repairs (dont_touch); ``scan_en``
       bounded at 440 ps in the slice
     - +4.7
     - +5.5
     - 249.5 to 298.2 (mean 273.1)
     - 54 tracks
     - 0

In slice-3 the repairs took the new port buffers out again, and a whole run
on it still failed ``port_buffers``; they are now marked dont_touch.

``scan_en`` in the slice had a whole period from its port. The first flat
timing run of the routed top showed the path from the top's ``scan_en``
port to the scan enables of ``u_slice_0`` 98.3 ps over the top's one-period
bound: about 290 ps of trunk, then 560 ps in a chain of BUFx3 and INVx3 that
the repair had left in the slice, which had room for it. The slice now bounds
its part at 440 ps.

The slice's timing view at slice-4 gives ``max_clock_tree_path`` of about
258 ps at 20 ps of input slew at SS.
