Top, first placement
====================

The top was placed at full size with eight slice abstracts, the PLL and
27,400 cells of its own, with ``make top-place`` on six threads (about two
minutes).

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 663.012 x 226.260 um, aspect 2.93
   * - slices
     - 157.14 x 78.57 um, columns at x = 2.160, 169.344, 336.528, 503.712 um
   * - channels
     - 10.044 um
   * - south row (``u_slice_0`` to ``u_slice_3``, R0)
     - y = 5.130 um
   * - north row (``u_slice_4`` to ``u_slice_7``, MX)
     - y = 142.560 um
   * - spine
     - 58.86 um
   * - PLL
     - (606.798, 95.040) um, 6 um placement halo

The spine is 2.86 um taller than the 56 um estimate so that the mirrored
north row's via stacks fall on the same M8 straps as the south row's. The
project's floorplan check passed 12 of 12 items on this placement.

Timing
------

Run top-1 used a slice abstract taken from the slice's floorplan, and run
top-2 the one from its routed database.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - setup TNS (ps)
     - register to register (ps)
     - hold at FF (ps)
   * - top-1 place
     - -68.8
     - -145.4
     - +1.5
     - +12.4
   * - top-2 place
     - -82.4
     - -186.2
     - +2.2
     - +13.4

Every miss is on ``scan_en`` into the slices::

    u_slice_0/scan_en   required 355.67   actual 438.08   slack -82.41
    u_slice_4/scan_en   required 356.86   actual 436.35   slack -79.49
    u_slice_1/scan_en   required 345.19   actual 369.51   slack -24.33

In ``func`` the scan enable is bounded like an asynchronous input, at 820 ps
from the east-edge port to the slices' flip-flops. The slice's own view takes
about 466 ps of that for its buffer tree, which leaves too little for the wire
across the die to the western slices. The partial sums meet their 180 ps bound
with 7.6 ps to spare at placement.

A first clock tree (top-2 cts) balanced the slice clock pins within -5.4 to
+13.6 ps of their target and kept every register under 650 ps of insertion,
but hold at FF ended at -41.5 ps after 6,311 hold buffers. Port registers
behind synthesis clock gates are clocked 40 to 50 ps after the mean arrival
that the port delays count from.

Open after this run
-------------------

- The scan enable's bound in ``func`` (placement WNS -82.4 ps).
- Hold after the clock tree (-41.5 ps).
- Detailed routing stops at pin access with the committed slice abstract.
