Design review
=============

The architecture was reviewed before design work by readers who had no part
in it, working concrete cases through it and recomputing its budgets. R1 to
R13 are their findings and R14 to R18 the faults found later in the same way.
Every fix is part of the specification, and each row names the run or check
that covers it. Bench runs are named by their plusargs, on the slice bench,
the top bench or both.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The first output beat waits three cycles for lane 3's word, which the
       latency budget left out, so the planned stages gave 18 cycles.
     - high
     - Latency counts from the first beat that carries a word for the output
       beat. The spine has three register stages, the gather takes
       ``LANES`` - 1 cycles and the slice at most 10 register stages. Striping
       words across lanes was not taken, since lanes of unequal bit rate would
       then block each other. As built, the first beat of an even-numbered
       group also gathers its ``GROUP`` word, and the header leaves one word
       queued in each T2 FIFO, so beat 0 of a layer takes 15 cycles at four
       lanes and 17 at six, over the limit (*Specification*, section
       "Latency").
     - ``+test=latency`` at both levels (``FIGURE latency_cycles``, limit 16)
   * - R2
     - An edge station that registers ``lnk_ready`` again has three words in
       flight when the slice stops, and a two-entry buffer drops one.
     - high
     - Every signal crossing the slice edge comes straight from a flop, the
       station uses ``lnk_ready`` directly as its load enable, and the slice
       input is a skid buffer of at least two entries.
     - ``+test=backpressure`` at both levels
   * - R3
     - With port delays counted from the PLL pin, a west slice's weight-bus
       register misses setup by about 90 ps and ``s_axis_tready`` by about
       80 ps.
     - high
     - Port budgets count from the mean clock arrival at the port registers,
       and the trunk keeps the port registers of one interface within 5% of
       the period.
     - sign-off timing at the top, own script for skew at port registers
   * - R4
     - One trunk tap for both the edge station and the slice's ``clk`` pin
       lets every slice register lag the station by the slice tree, so hold on
       the link fails by about 180 ps.
     - medium
     - The top's tree drives each slice's ``clk`` pin earlier by the latency
       that the slice's timing view gives.
     - own flat timing script across both levels, hold at FF and setup at SS
   * - R5
     - With one group bank per layer a layer holds at most 256 groups a slice,
       and splitting larger layers brings the rate to about 3.8.
     - high
     - The two macros form a ping-pong of 256-word pages that swap whenever
       the reader finishes one.
     - ``+test=big_layer`` at both levels, rate 7 or more
   * - R6
     - The APB domain judges "held in reset" from a copy two flops old, so a
       divider write 5 to 15 ns after the release is accepted.
     - high
     - A run-request bit blocks divider and enable writes at once in the APB
       domain, and the sequencer releases the PLL only after it sees the
       synchronized request.
     - top ``+test=apb``, a divider write in every APB cycle around the release
   * - R7
     - The PLL control registers reset on ``apb_pclk`` while the sequencer waits
       for ``ref_clk``, so at power-up and for about 21 ns after ``rst_n`` falls
       the divider can change while the PLL runs.
     - high
     - ``rst_n`` sets the PLL reset flop asynchronously.
     - assertion in every top run that the PLL model sees no divider or enable
       change outside reset, and the four-state simulation after reset
   * - R8
     - Scan shift moves bits through the sequencer and the divider registers,
       releasing and reprogramming the PLL at random.
     - high
     - The PLL reset input is ORed with ``scan_mode``.
     - scan shift simulation, which checks that the PLL reset stays asserted
   * - R9
     - The lock synchronizer, clocked by the stopped PLL output, still reads
       locked after a release, so the gate passes edges before lock.
     - medium
     - The PLL reset clears the lock synchronizer asynchronously.
     - top ``+test=pll_run``, no core edge before the new lock
   * - R10
     - With the lock synchronizer and the gate ahead of the scan mux, the
       ``shift`` constraints give them no clock.
     - medium
     - The order is buffer, scan mux, lock synchronizer tap, clock gate with
       ``scan_mode`` as test enable, tree.
     - ``signoff run --early`` in ``shift`` at the top
   * - R11
     - A core reset while the cluster holds 8 beats restarts the counter at 8
       and overflows the cluster, and 16 returned credits wrap a 4-bit counter.
     - medium
     - The MAC clusters share the core reset, and the counter saturates at 8
       with an extra credit setting ``CREDIT_OVERFLOW``.
     - ``+test=reset`` and ``+test=credit`` on the slice, ``+test=reset`` on
       the top
   * - R12
     - A counter synchronized bit by bit can read 0x0001FFFF across the carry
       from 0x0000FFFF to 0x00010000.
     - medium
     - Counters are read through Gray-coded copies.
     - top ``+test=apb``, reads across carries
   * - R13
     - The slice IR run fed at its M5 pins and the top drawing slice current
       at its via stacks both miss the drop along the M5 straps, about 1% at a
       20 um stack pitch.
     - medium
     - The top's M8 straps over the slices are at most 10 um apart per net, and
       the slice IR run is fed at the same stack positions.
     - sign-off IR check at both levels with those sources
   * - R14
     - The core clock never leaves the block, so the memory fabric and the MAC
       clusters have no clock in common with the port budgets.
     - high
     - ``fabric_clk``, ``mac_clk_south`` and ``mac_clk_north`` forward the
       core clock, balanced to the mean clock arrival of the port registers.
     - sign-off port budgets at the top, every top run clocks the stream and
       the weight buses from the forwarded clocks
   * - R15
     - Clearing ``RUN`` stops the core clock at a random point, and the core
       and the MAC clusters continue from that state without a reset when it
       restarts.
     - high
     - The core reset is asserted from the PLL reset flop, masked by
       ``scan_mode``, released after lock, and exported on
       ``core_rst_n_out``.
     - top ``+test=pll_run``, and the assertion in every top run that no
       ``wt*_valid`` or ``s_axis_tready`` is high while ``core_rst_n_out`` is
       low
   * - R16
     - A group word waiting for its page holds the link, while the lane words
       that would let the beats of the old page finish stand behind it.
     - high
     - Group and lane words arrive in order of first use, and every lane
       buffer holds at least two words, the least that is free of deadlock
       (three as built).
     - the reference model's order check and buffer simulation, run on every
       test case and in its unit tests, and ``+test=big_layer``
   * - R17
     - APB writes to ``PLL_RUN`` and ``PLL_CFG`` are acknowledged and lost while
       ``rst_n`` holds those registers in reset.
     - medium
     - The writes are refused with ``apb_pslverr`` while the synchronized
       ``rst_n`` is asserted.
     - top ``+test=apb``, writes in the last reset cycle and the first cycles
       after
   * - R18
     - A stale ``HELD_IN_RESET`` lets a divider write through just after the
       PLL is released.
     - high
     - The sequencer clears ``HELD_IN_RESET`` one full reference cycle before
       it releases the PLL and sets it only after the PLL reset is asserted.
     - top ``+test=apb``, a divider write in every APB cycle around the release

The plan also estimated the scheduler window at about 8 for four lanes. The
cycle model gives 7.35 weights per lane per cycle there, below the aim of 7.4,
so the specification set W = 10. The RTL has a reorder ring of 12 entries a
lane, which matches W = 10 in the model because an entry stays two cycles
longer in the RTL than in the model. The slice's cell area may come out above
60% at 150 x 75 um and is re-derived at first synthesis.

Three changes came with the RTL and have not been through this review: the
ring of 12 entries, the merged output stage that brings the slice to eight
register stages, and the rule that drops a lane or group word that cannot
enter while nothing else in the slice can move. The specification describes
all three.
