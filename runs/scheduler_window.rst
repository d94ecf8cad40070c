Scheduler window
================

The conflict scheduler looks W entries into each lane's reorder buffer and
issues out of order within them. We sized W with the cycle model
``model/scheduler_cycles.py`` against the specification's aim of 7.4 weights
per lane per cycle on uniformly random indices, which leaves margin over the
required 7.

The model follows the slice as specified. Each lane has a reorder buffer of W
entries that its decoder fills in order at one index a cycle. A codebook copy
serves two lanes and issues at most one even and one odd read a cycle, always
to the oldest waiting entry of either lane. Read data is registered one cycle
after issue, a beat leaves when every lane's oldest entry holds its data, and
the freed entries take new indices from the next cycle. All lanes of the slice
move in lockstep, so the lowest lane's rate is the slice's rate. Note that an
entry stays in the buffer for its read cycle and the cycle after, so the
window that is really searched is about two entries shorter than W.

We ran it with the default of 100,000 cycles after 1,000 cycles of warm-up:

.. code-block:: sh

    python3 model/scheduler_cycles.py

Results
-------

Weights per lane per cycle of the slowest lane, default seed:

.. list-table::
   :header-rows: 1

   * - W
     - 4 lanes
     - 6 lanes
   * - 1
     - 2.907
     - 2.785
   * - 2
     - 5.270
     - 5.101
   * - 4
     - 6.712
     - 6.582
   * - 6
     - 7.135
     - 7.046
   * - 8
     - 7.347
     - 7.277
   * - 10
     - 7.471
     - 7.417
   * - 12
     - 7.552
     - 7.509

Two more seeds (``--seed 2`` and ``--seed 3``) put W = 8 at 7.372 and 7.355
for four lanes, so the spread between seeds is about 0.03. An extra run at
W = 9 gave 7.416, 7.442 and 7.425 at four lanes and 7.355 to 7.359 at six.

Choice
------

W = 8 misses 7.4 at four lanes by 0.03 to 0.05 in every seed, so we take the
smallest window of the table that reaches it, W = 10, at both four and six
lanes. W = 9 reaches 7.4 at four lanes by less than the spread between seeds
and misses it at six. The cost over W = 8 is two more entries a lane.

With a window of one entry the model gives 2.9, well below the 6 weights per
lane per cycle that a head-only scheduler is often quoted at. That figure
assumes that the two lanes of a copy run independently and that an entry is
free again in the cycle of its read. Neither holds here, and the difference
fades as W grows.

Not checked
-----------

- The model draws indices as uniformly random bits and has no link or
  group-word stalls. The slice testbench's workload run measures the RTL.
- It assumes one beat a cycle at most and no credit stalls on the weight bus.
