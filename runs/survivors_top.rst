Top mutant survivors
====================

The sign-off's mutant check draws 30 mutants over the top's RTL and 20 more in
its control logic, and runs all twelve bench runs of the top on each. Most of
the top's mutants sit in one slice (``u_slice_N``), so the top bench must
drive every slice the way the slice bench drives one. We took the survivors of
draws 1, 2 and 3 on the bench as it stood (draw 1 from the sign-off's own
record in ``build/signoff/wdec_top``, draws 2 and 3 from our runs
``mut_s2_before`` and ``mut_s3_before``), answered each one, and ran the three
draws again on the final bench:

.. code-block:: sh

    signoff run signoff/wdec_top.toml --only mutants --seed N -j 4 --out build/bench_top/mut_sN

The record's draw 1 was made without ``--seed``, and ``--seed 1`` draws other
mutants. We answered both. The survivors of ``--seed 1`` on the old bench come
from the old bench built on that draw's mutated model and run with each
mutant switched on, and are marked "seed 1" below. A mutant of draw 1 that an
earlier list gave, ``wdec_router.sv:100`` with ``~accepted`` stuck at 0 in
slice 7's ``blocked``, is not in the sign-off's record. The old bench passes
with that change made in every slice at once, and ``test=truncated,then=short``
stalls on it.

The ``mut_s2_before`` run was started after the bench had gained the stall
check of the latency run below, and that check caught mutant 17 first (bit 22
of slice 5's stall counter in Gray code inverted). The old bench, built on the
same draw and run with that mutant on, catches it in ``test=apb``, so the
draw's survivors are those of the old bench.

The bench gained four directed cases, written by ``model/gen_top_cases.py``
from the reference model. Each is played straight behind the case of an
existing run (``+then=``): its first header ends the last layer of the first
case, and the beats follow on each bus. The bench keeps its twelve runs and
every old check.

.. list-table::
   :header-rows: 1

   * - case
     - content
     - run
   * - ``conflict_free``
     - two layers in which the two lanes of every copy read opposite banks,
       lane 0 even in the first and odd in the second, played with a credit
       returned every 6 cycles, so each new index lands in the slot behind
       the head
     - ``test=latency,then=conflict_free``
   * - ``conflicts``
     - two layers in which every lane reads the even bank, then the odd bank
     - ``test=big_layer,then=conflicts``
   * - ``codes``
     - fifteen layers, one for each code length 1 to 15, with nearly every
       index of that length and uniform indices, so every bit of the code
       value takes both values in every lane of every slice
     - ``test=skewed,then=codes``
   * - ``short``
     - a layer whose lane n mod 4 runs dry in slice n, one whose group words
       stop after 14 groups, two in which one lane's fifth word comes late,
       after a pause, straight ahead of a word of the next lane that cannot
       enter yet, one of 640 single-beat groups whose lane runs dry while the
       group words fill both pages, and a full layer. Three layers load part
       of the codebook and residual table
     - ``test=truncated,then=short``

The new checks are these:

- ``SLICE_STALLS`` reads 0 for every slice after the latency run, whose cases
  never put two reads on one bank;
- in each ``conflicts`` layer, after its first 16 beats, no beat of any slice
  leaves more than 3 cycles after the one before (the bank gives one every
  two cycles);
- the ``codes`` and ``short`` beats match the reference model, and the
  ``short`` case ends with ``TRUNCATED_LAYER``;
- ``PLL_CFG`` takes and reads back ``ENABLE`` at 0 while the PLL is held in
  reset;
- with ``scan_mode`` and ``scan_en`` at 1, ``fabric_clk``, ``mac_clk_south``
  and ``mac_clk_north`` each give one edge for every ``scan_clk`` edge. The
  check that ``scan_out`` is 0 now applies while ``scan_mode`` is 0, as the
  interface states it.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - draw, number
     - change
     - what a user sees
     - answer
   * - 1, 1
     - ``wdec_lane_decoder.sv:106``, bit 2 of ``code_value`` stuck at 1 for
       length 13 in slice 2, lane 0
     - codes of length 13 whose low byte has bit 2 clear give the wrong index.
       The only length-13 code of ``skewed`` has it set
     - ``test=skewed,then=codes``: wrong weights on ``wt2`` from beat 448
   * - 1, 6
     - ``wdec_scheduler.sv:59``, ``~after_head[10]`` stuck at 0 in slice 2,
       copy 0, even bank
     - a new index in slot 10 while the head is at 11 waits for the head to
       wrap, and ``SLICE_STALLS`` counts cycles with no bank conflict
     - ``test=latency,then=conflict_free``: ``SLICE_STALLS 2`` is 40
   * - 1, 18
     - ``wdec_align.sv:34``, ``after_head_next[2]`` inverted in slice 7
     - slot 2 is ranked as the youngest while it is the oldest, and the
       other way round, so a bank-bound layer loses its steady beat rate
     - ``test=big_layer,then=conflicts``: ``wt7`` beats 4 cycles apart
   * - 1, 26
     - ``wdec_sram_256x32.sv:11``, bit 22 of slice 3's page 1 write data
       stuck at 1 at ``wd_in``
     - nothing: bit 22 is a reserved bit of the group word. The macro keeps
       each bit in its own column, and the group fetch takes only
       ``page_data[...][11:0]`` (``wdec_group_fetch.sv:180``)
     - no output reads the bit, shown by its cone. The proof script on
       ``wdec_group_fetch`` with the macro's model is undecided after 300 s.
       Stays a survivor, a candidate for the sign-off's set-aside rule
   * - 1, 90 (control)
     - ``wdec_scheduler.sv:86``, ``hold`` stuck at 0 in ``~hold`` of slice
       2's copy 0 ``b_first``
     - nothing: ``hold`` is the codebook write, which comes only in the setup
       phase, when no index waits, so no tie is granted under it
     - no test and no proof (the argument needs the router and the whole
       slice). Stays a survivor; it survives the sign-off's control draw in
       release 1.5's run (top-18)
   * - 1, 91 (control)
     - ``wdec_group_fetch.sv:175``, ``fifo_empty`` inverted in slice 1's
       ``group_coming``
     - a beat whose lanes are ready but whose group word never comes holds
       the next header, so the link stops
     - ``test=truncated,then=short``: stalls at beat 300, the end of the
       layer whose group words stop
   * - 2, 2
     - ``wdec_group_fetch.sv:176``, ``stage_count != 2'd0`` inverted in slice
       6's ``busy``
     - an idle group fetch counts as busy, so a word stuck behind a dry lane
       is never dropped and the link stops
     - ``test=truncated,then=short``: stalls at beat 244
   * - 2, 14
     - ``wdec_clock_mux.sv:13``, the select inverter's input stuck at 0 in the
       core clock mux
     - nothing: the mux then ORs the PLL output into the core clock in
       ``shift``, but ``scan_mode`` holds the PLL in reset there, and its
       output is low in reset
     - no proof (the sign-off's proof cuts the PLL). Stays a survivor
   * - 2, 18
     - ``wdec_sync.sv:26``, bit 16 of the first stage of slice 2's
       ``SLICE_BEATS`` synchronizer stuck at 0
     - ``SLICE_BEATS 2`` reads wrong from 65,536 beats on
     - no short test: the counter needs 65,536 beats, about 54 us of core
       clock. Stays a survivor
   * - 2, 90 (control)
     - ``wdec_router.sv:100``, ``~accepted`` stuck at 1 in slice 2's
       ``blocked``
     - a word that cannot enter right after one that did, while the slice
       was idle, is dropped at once, so a lane loses a word its beats need
     - ``test=truncated,then=short``: wrong weights on ``wt2`` from beat 372,
       the word that waits behind the late one
   * - 2, 91 (control)
     - ``wdec_apb_regs.sv:190``, the APB reset term stuck at 1 for
       ``apb_prdata``
     - ``apb_prdata`` falls to 0 after each access, where APB defines no
       value. Every read returns the right data
     - no test, since the interface gives ``apb_prdata`` no value outside an
       access. Stays a survivor
   * - 2, 92 (control)
     - ``wdec_apb_regs.sv:212``, ``apb_pwdata[0]`` stuck at 1 for
       ``pll_enable``
     - ``ENABLE`` in ``PLL_CFG`` cannot be cleared
     - ``test=apb``: ``PLL_CFG`` reads ``ENABLE`` 1 after a write of 0
   * - 2, 95 (control)
     - ``wdec_group_fetch.sv:176``, ``pages_ahead[1]`` inverted in slice 1's
       ``busy``
     - a group fetch whose writer waits for a page counts as busy, so a word
       stuck behind a dry lane is never dropped
     - ``test=truncated,then=short``: stalls at beat 468, in the layer of 640
       single-beat groups
   * - 2, 105 (control)
     - ``wdec_router.sv:109``, ``~stuck`` stuck at 1 in slice 1's
       ``blocked_waiting``
     - words stuck behind a dry lane are dropped one a cycle, not one every
       two, so the next layer starts earlier. Every beat is still right
     - no top test: the shared stream paces every slice's drain to the
       slowest slice, so the top shows no difference. Stays a survivor
   * - 3, 0
     - ``wdec_lane_decoder.sv:129``, ``~done`` stuck at 0 in slice 0, lane 2's
       ``busy``
     - a lane that has just taken a word counts as idle, so a word of the
       next lane that waits behind it is dropped
     - ``test=truncated,then=short``: wrong weights on ``wt0`` from beat 372
   * - 3, 21
     - ``wdec_slice.sv:131``, ``group_busy`` stuck at 1 in slice 5's
       ``frozen``
     - a word stuck behind a dry lane is never dropped, so the link stops
     - ``test=truncated,then=short``: stalls at beat 244
   * - 3, 26
     - ``wdec_clock_mux.sv:13``, the select inverter's input stuck at 0 in the
       reference clock mux
     - in ``shift`` the reference flops see ``pll_ref_clk`` ORed with
       ``scan_clk``, where a tester stops the reference. Nothing in
       ``func``
     - no RTL test: the RTL has no scan chains, and the flops' state in
       ``shift`` is not defined. Stays a survivor
   * - 3, 27
     - ``wdec_sram_256x32.sv:11``, bit 17 of slice 5's page 1 write data
       inverted at ``wd_in``
     - nothing, as 1, 26
     - as 1, 26
   * - 3, 28
     - ``wdec_core_reset_sync.sv:20``, ``stages[0]`` stuck at 1
     - the core reset is released three core edges after lock, not four
     - no test: the specification gives no edge count for the release. Stays a
       survivor
   * - 3, 29
     - ``wdec_clock_gate.sv:9``, ``SE`` of the core clock gate stuck at 0
     - in ``shift`` the gate stays closed, so no core flop gets ``scan_clk``
     - ``test=apb``: 6 ``scan_clk`` edges gave 0 fabric, south and north
       edges
   * - 3, 98 (control)
     - ``wdec_router.sv:150``, ``layer_start`` stuck at 0 in slice 6's
       residual address reset
     - a layer that loads fewer than 16 residual entries writes them after
       the last layer's, so its groups use stale residuals
     - ``test=latency,then=conflict_free`` and ``test=truncated,then=short``:
       wrong weights on ``wt6``
   * - 3, 107 (control)
     - ``wdec_router.sv:109``, ``stuck`` stuck at 1 in slice 6's
       ``blocked_waiting``
     - no word is ever dropped, so a short layer stops the link
     - ``test=truncated,then=short``: stalls at beat 244
   * - 3, 108 (control)
     - ``wdec_scheduler.sv:87``, the tie toggle of slice 2's copy 0, even
       bank, stuck at 0
     - nothing seen: the lanes no longer take turns on a tie, but a beat needs
       both reads of the tie, and the bank's queue after it is the same
     - no test and no proof (the argument needs the whole slice). Stays a
       survivor

   * - seed 1, 30
     - ``wdec_group_fetch.sv:124``, bit 8 of slice 1's ``beats_left`` stuck at
       1 while no group word is written
     - nothing seen: the writer counts up to 256 more beats, so group words
       beyond the layer's count are written instead of passed, and the reader
       never reads them
     - no test and no proof. Stays a survivor
   * - seed 1, 97 (control)
     - ``wdec_slice.sv:143``, ``|outstanding`` stuck at 0 in slice 3's
       ``quiet``
     - a header could start its layer while a codebook read of the old layer
       is in flight
     - not caught: a layer whose last lane word comes after a pause, straight
       ahead of the next header, still passed with it, and we found no test
       in the time. Stays a survivor
   * - seed 1, 99 (control)
     - ``wdec_router.sv:105``, ``reset`` inverted for slice 3's
       ``frozen_seen``
     - ``frozen_seen`` is held at 0, so a word stuck behind a dry lane is never
       dropped and the link stops
     - ``test=truncated,then=short``: stalls at beat 244

The proof attempt on draw 1's 26 used the slice's proof script with the open
prover, not the equivalence checker, because the checker compares macros at
their pins. On the slice's mutant of the same kind (bit 13 of page 0's write
data) it reported a difference at the macro's write data pin within two
seconds, whatever the group fetch keeps of the word it reads back. Only a
proof that reads the macro's model can show that the bit is never seen. The
checker also holds inputs only at constants, so it cannot take the assumptions
on the surrounding slice that some of the slice's proofs need. The runs are in
the tools record "Equivalence checks of mutants".

Figures
-------

Caught mutants of each draw, before and after. The figures before come from
the sign-off's record for draw 1, from our runs on the old bench for draws 2
and 3, and for ``--seed 1`` from the old bench built on that draw's model and
run by us with each mutant on. Draw 1 without ``--seed`` was not run again as
a whole. The final figures of that row count its six survivors, run alone on
the final bench built on its model, as the only change.

.. list-table::
   :header-rows: 1

   * - draw
     - run
     - all, before
     - control, before
     - all, final
     - control, final
   * - 1 (no seed)
     - ``build/signoff/wdec_top``
     - 26 of 30
     - 18 of 20
     - 29 of 30
     - 19 of 20
   * - seed 1
     - ``mut_s1``
     - 29 of 30
     - 18 of 20
     - 29 of 30
     - 19 of 20
   * - 2
     - ``mut_s2_before``, ``mut_s2``
     - 27 of 30
     - 15 of 20
     - 28 of 30
     - 18 of 20
   * - 3
     - ``mut_s3_before``, ``mut_s3``
     - 24 of 30
     - 17 of 20
     - 27 of 30
     - 19 of 20

The final survivors are 30 and control 97 of ``--seed 1``, 14, 18 and
control 91 and 105 of draw 2, and 26, 27, 28 and control 108 of draw 3, each
with its reason above. The twelve bench runs take 3.7 s of
simulation together (``build/bench_top/bench_final``, the longest 0.67 s), and
line and branch coverage stay at 100% (567 lines, 247 branches).

What was not checked
--------------------

- No survivor was proved. The proof script on ``wdec_group_fetch`` with
  the macro's model (draw 1, 26) was undecided after 300 s, and the
  arguments for the tie toggle (draw 1, 90 and draw 3, 108) and the scan
  muxes (draw 2, 14 and draw 3, 26) need the router, the whole slice or the
  PLL's reset behaviour, which the sign-off's proof cuts out.
- Two survivors change an output that the interface leaves undefined or
  unnumbered: ``apb_prdata`` outside an access (draw 2, 91) and the edge at
  which the core reset is released after lock (draw 3, 28).
- The drain rate of a stuck stream (draw 2, 105) is not seen at the top,
  because the shared stream paces every slice.
- The stall check of the latency run rests on the two conflict-free cases
  only. The steady-beat bound of 3 cycles leaves one cycle over the bank's
  rate of one beat every two cycles, and draw 1's mutant 18 gives 4.
- Our intermediate bench lost ``--seed 1``'s mutant 7 (bit 12 of slice 0's
  stall counter inverted while it holds), which the old bench caught only
  because its reads fell on the right phase of the toggling bit. The final
  bench reads every idle counter six times.
