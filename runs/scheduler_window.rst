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

Window as built
---------------

The RTL took a reorder ring of 12 entries a lane, the parameter ``WINDOW`` (8)
of the slice plus ``ISSUE_SLOTS`` (4), and its scheduler searches every waiting
entry of the ring. An entry stays longer there than in the model. It can first
be issued in the cycle after its decode, and its beat leaves two cycles after
the read rather than one, so it holds its place for at least four cycles
against two. The W of the model is therefore not the RTL's ring. We added two
options to the model, ``--ring`` for a ring larger than the window searched
and ``--timing rtl`` for the RTL's residence and its rule that the lanes of a
copy take turns only on a real tie, and ran

.. code-block:: sh

    python3 model/scheduler_cycles.py --timing rtl --ring 12 --windows 12 --seed N

for seeds 1 to 6 at four lanes and 1 to 3 at six, with the plain model at
W = 10 and 12 beside it. The default run still prints the table above.

.. list-table::
   :header-rows: 1

   * - model setting
     - 4 lanes, seeds 1 to 6
     - 6 lanes, seeds 1 to 3
   * - W = 10, as specified first
     - 7.471 to 7.508
     - 7.417 to 7.422
   * - W = 12
     - 7.552 to 7.593
     - 7.509 to 7.513
   * - RTL timing, ring of 12
     - 7.476 to 7.514
     - 7.423 to 7.429

The ring of 12 thus does what W = 10 does in the model, and the model's W = 12
row overstates it by about 0.08. With ``--timing rtl`` a ring of 10 gives 7.357
and a ring of 14 gives 7.556 at four lanes (seed 1).

The figures from simulation of the RTL below come from runs outside the
testbench and are to be replaced by the testbench's workload figure
(``FIGURE weights_per_lane_cycle``). The first two rows are the designer's own
simulation. The others come from a longer run of layers that the reference
model wrote, with the link offered a word in every cycle, each credit returned
one cycle after its beat, every beat compared with the model and the rate
taken between beat 200 and the 200th beat from the end.

.. list-table::
   :header-rows: 1

   * - run
     - beats a group
     - beats a layer
     - weights per lane per cycle, 4 lanes
   * - designer's simulation
     - 2 or more
     -
     - 7.46 to 7.57
   * - designer's simulation
     - 1
     -
     - 6.4
   * - ten layers, ten seeds
     - 32
     - 20,000 or 30,000
     - 7.471 to 7.529, mean 7.496
   * - one layer
     - 2
     - 6,000
     - 7.505
   * - one layer
     - 1
     - 6,000
     - 6.401

Some lines of the longer run::

    RATE 7.489 weights per lane per cycle over beats 200 to 19800
    STALL 20938 of 20938 cycles in the window, 21362 in all
    RATE 6.401 weights per lane per cycle over beats 200 to 5800
    STALL 6721 of 6999 cycles in the window, 7196 in all

The RTL therefore lands where the model with its timing puts it, and meets
the aim of 7.4 with groups of two or more beats. At one beat a group the link
carries a word every beat, half a ``GROUP`` word besides the lane bits. The
group writer takes two cycles for each ``GROUP`` link word, one group word a
cycle into its single-port page, and the ``GROUP`` words come in runs of four
between the lane words, which two staging entries do not cover at link rate.
In the one-beat run the link waited on a ``GROUP`` word in 1,400 cycles for
5,600 beats, two cycles in every eight beats, so the slice falls to 6.4, below
the required 7. All but four of the 5,598 group words written in that window
were forwarded to the reader, so page reads were not in the way.

``stat_stall`` was high in every cycle of the windows with 32-beat groups, so
it counts cycles in which some read waited, not cycles lost.

Not checked
-----------

- The model draws indices as uniformly random bits and has no link or
  group-word stalls, so it has nothing to say about groups of one beat.
- It assumes one beat a cycle at most and no credit stalls on the weight bus.
- Six lanes were not simulated in RTL, only in the model.
- The option ``--timing rtl`` was held against the RTL through these rates
  only, not cycle by cycle.
- The runs on RTL are outside the repository and the testbench. The testbench's
  workload figure has not been recorded here yet.
