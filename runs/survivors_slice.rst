Slice mutant survivors
======================

The sign-off's mutant check draws 30 mutants over the slice's RTL and 20 more
in its control logic, and runs all twelve bench runs on each. We took the
survivors of draws 1, 2 and 3 on the bench as it stood (draw 1 from the
sign-off's own record in ``build/signoff/wdec_slice``, draws 2 and 3 from our
runs ``mut_s2_early`` and ``mut_s3_early``), answered each one, and ran the
three draws again on the final bench:

.. code-block:: sh

    signoff run signoff/wdec_slice.toml --only mutants --seed N -j 2 --out build/bench_slice/mut_sN

The record's draw 1 was made without ``--seed``, and ``--seed 1`` draws other
mutants. We answered both. The survivors of ``--seed 1`` on the old bench come
from the old bench built on that draw's mutated model and run with each
mutant switched on, and are marked "seed 1" below.

The bench gained four directed cases, written by ``tests/cases/slice_cases.py``
from the reference model, and each runs behind an existing test on a fresh
reset (``+then=``), so the bench keeps its twelve runs and every old check.

.. list-table::
   :header-rows: 1

   * - case
     - content
     - run
   * - ``late_setup``
     - two latency layers, each with late ``CODEBOOK``, ``CODE`` and
       ``RESIDUAL`` words right behind lane 3's first word, and a pause on the
       link before the second header
     - ``test=latency,then=late_setup``
   * - ``code_order``
     - an incomplete code sent longest length first with the ignored
       length-0 entry (``LIMIT`` 0x8000) last, a layer that loads five new
       vectors over the old codebook, a code of every length 2 to 15, and the
       same code again after a layer that leaves the lane buffers at zero
     - ``test=malformed,then=code_order``
   * - ``parity``
     - four layers in which the lanes of one copy read one bank only, one
       copy and one bank at a time, then one with no two reads on a bank
     - ``test=skewed,then=parity``
   * - ``dry_lane``
     - a layer whose lanes all stop at a word boundary, a layer whose lane 0
       stops while the others go on, each followed by a full layer
     - ``test=truncated,then=dry_lane``

The new checks are these:

- the first beat of every layer of ``latency`` and ``late_setup`` leaves
  exactly seven edges after its last lane word, and ``stat_stall`` never rises
  when no two reads meet on a bank;
- a header that reaches an idle slice stands one whole cycle at the head, so
  the second word behind it is taken three edges after it;
- in each ``parity`` layer where one copy's lanes share a bank, ``stat_stall``
  rises and the beats leave exactly two cycles apart, and in the last layer
  ``stat_stall`` stays low;
- ``TRUNCATED_LAYER`` is already set at the first beat of the layer after a
  short one;
- in every run, ``wt_data`` holds the last beat while ``wt_valid`` is low.

Mutants that change no output were proved so with
``scripts/mutant_proof/prove_mutant.py``, which builds a miter of the module
and its mutated copy with Yosys (``read_slang``) and proves it with SymbiYosys
(``abc pdr``) from flops at zero, with the reset held for the first two
cycles where the rule asks for it. The mutation is a sed rule in
``tests/cases/mutant_proofs/``, whose second line gives the arguments. Where
the proof needs a property of the block around the module, the rule states it
as an assumption, and we name the RTL line that keeps it. The script fails on
``router_residual_inverted.sed``, draw 1's caught mutant 92, with a
counterexample.

We use the open prover here rather than the equivalence checker. The checker
can hold an input only at a constant, compares macros at their pins, and sees
the mutant only through synthesis of the mutated copy, where the prover reads
both copies of the RTL. We tried it on each rule's module, synthesized from
the mutated copy and checked against the original RTL. It proved the align
mutant from a reset held for two cycles and the scheduler mutant with
``after_head[11]`` held at 1, each in under a second. It reported a difference
on the router and lane refill mutants, whose assumptions relate inputs to
outputs or to the cycle before and cannot be given to it, and on the group
fetch mutant at the write data pin of page 0's macro. It did prove
``lane_remaining_reset.sed`` from a reset in 44 s, where the prover is
undecided, so draw 1's 102 is proved that way. The commands and verdicts are
in the tools record "Equivalence checks of mutants".

Proof runs
----------

.. list-table::
   :header-rows: 1

   * - rule
     - module
     - for
     - result
   * - ``router_blocked_header.sed``
     - ``wdec_router``
     - draw 2, 90
     - proved in 2 s, and fails without the assumptions
   * - ``scheduler_order_slot11.sed``
     - ``wdec_scheduler``
     - draw 1, 19
     - proved in 3 s, and fails without the assumption
   * - ``align_after_head_last.sed``
     - ``wdec_align``
     - draw 1, 19
     - proved in 1 s with the reset, and fails without it
   * - ``group_page0_bit13.sed``
     - ``wdec_group_fetch``
     - draw 1, 13
     - undecided after 900 s
   * - ``lane_remaining_reset.sed``
     - ``wdec_lane_decoder``
     - draw 1, 102
     - undecided after 600 s, and proved from a reset by the equivalence
       checker in 44 s
   * - ``lane_refill_done.sed``
     - ``wdec_lane_decoder``
     - draw 2, 106
     - undecided after 900 s
   * - ``router_residual_inverted.sed``
     - ``wdec_router``
     - draw 1, 92 (caught)
     - fails in 2 s with a counterexample, as it must

Two things went wrong on the way. The first miter used ``-ignore_gold_x``,
and after ``opt -full`` it proved rules that plainly change an output, which
we saw when the rules that need an assumption also passed without it. The
script now compares every output bit and sets init values to zero before any
optimisation, and every rule above was run again with it. We also first read
draw 2's mutant 1 as a change of ``blocked_waiting``'s reset value and proved
that harmless. The mutant inverts the value that follows the reset branch
instead, and the new ``dry_lane`` case catches it.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - draw, number
     - change
     - what a user sees
     - answer
   * - 1, 0
     - ``wdec_scheduler.sv:100``, ``|held`` stuck at 0 in copy 1's ``stall``
     - ``stat_stall`` and ``SLICE_STALLS`` miss every conflict of lanes 2 and 3
     - ``test=skewed,then=parity``: no ``stat_stall`` in the layers where only
       copy 1 meets on a bank
   * - 1, 13
     - ``wdec_sram_256x32.sv:11``, bit 13 of page 0's write data inverted at
       ``wd_in``
     - nothing: bit 13 is a reserved bit of the group word, and the group fetch
       keeps bits [11:0] of what it reads
     - not proved: ``group_page0_bit13.sed`` is undecided after 900 s, with
       two 256-word pages in each copy of the miter. The page read data is used
       only as ``page_data[...][GROUP_FIELD-1:0]`` (``wdec_group_fetch.sv:180``).
       Stays a survivor
   * - 1, 18
     - ``wdec_lane_decoder.sv:129``, ``~full[fill_half]`` inverted in lane 3's
       ``busy``
     - a lane with a queued word and a full reorder buffer counts as busy, so
       a short layer never drains and the link stops
     - ``test=truncated,then=dry_lane``: stalls at beat 128 of 176
   * - 1, 19
     - ``wdec_scheduler.sv:59``, the request term stuck at 1 in
       ``order[DEPTH+11]`` of copy 1's even bank
     - nothing after reset: ``after_head[11]`` is ``|head``, which is 1 once
       reset has set the one-hot head
     - proved in two parts: ``align_after_head_last.sed`` (``after_head[11]``
       is 1 in every cycle after reset) and ``scheduler_order_slot11.sed``
       (the mutant changes nothing while ``after_head[11]`` is 1). Without the
       reset the first part fails, because the head is zero until a reset
   * - 1, 91 (control)
     - ``wdec_router.sv:162``, ``setup`` stuck at 1 in ``codebook_write``
     - a ``CODEBOOK`` word after the data phase repeats the last codebook write
       and holds the schedulers for a cycle, so beats come a cycle late
     - ``test=latency,then=late_setup``: beat 0 leaves 8 edges after lane 3's
       word, not 7
   * - 1, 97 (control)
     - ``wdec_code_table.sv:23``, ``length == 15`` stuck at 1 for ``limit``
     - every ``CODE`` word also writes the length-15 limit, so a length-0 entry
       sent last turns malformed windows into indices
     - ``test=malformed,then=code_order``: wrong weights from beat 1, and no
       ``MALFORMED_CODE``
   * - 1, 102 (control)
     - ``wdec_lane_decoder.sv:134``, bit 21 of lane 0's ``remaining`` reset
       value inverted
     - nothing: reset also sets ``done``, which blocks every decode until a
       header loads ``remaining`` again
     - proved from a reset held for two cycles by the equivalence checker,
       against the netlist of the mutated copy. ``lane_remaining_reset.sed``
       is undecided in the prover after 600 s. The sign-off's mutant check
       proves it equivalent in release 1.5's run (slice-11)
   * - seed 1, 5
     - ``wdec_router.sv:100``, ``~is_header`` inverted in ``blocked``
     - a lane or group word stuck behind a dry lane is never dropped, so the
       link stops
     - ``test=truncated,then=dry_lane``
   * - seed 1, 8
     - ``wdec_code_table.sv:19``, bit 0 of the length-5 ``OFFSET`` stuck at 0
     - codes of length 5 with an odd offset give the wrong index
     - ``test=malformed,then=code_order``, the layer with every length 2 to 15
   * - seed 1, 15
     - ``wdec_lane_decoder.sv:120``, ``full[current]`` stuck at 1 in lane 1's
       ``fits`` for length 2
     - at the start of a layer lane 1 decodes a length-2 code from the stale
       bit buffer before its first word arrives, so its indices shift
     - ``test=malformed,then=code_order``: wrong weights in lane 1 from
       beat 256, after a layer that leaves the buffers at zero
   * - seed 1, 22
     - ``wdec_lane_decoder.sv:107``, bit 3 of ``code_offset`` stuck at 1 for
       one length in lane 3
     - codes of that length give the wrong index
     - ``test=malformed,then=code_order``, the layer with every length 2 to 15
   * - seed 1, 108 (control)
     - ``wdec_router.sv:101``, ``stuck`` stuck at 0
     - as seed 1, 5
     - ``test=truncated,then=dry_lane``
   * - 2, 1
     - ``wdec_router.sv:105``, the value of ``blocked_waiting`` after its reset
       branch inverted
     - a word that has stood blocked for a cycle is never dropped, so a short
       layer whose lane runs dry stops the link
     - ``test=truncated,then=dry_lane``: stalls at beat 128 of 176
   * - 2, 11
     - ``wdec_slice.sv:131``, ``~group_busy`` stuck at 0 in ``frozen``
     - a word stuck behind a dry lane is never dropped, so the link stops and
       the next header never arrives
     - ``test=truncated,then=dry_lane``: stalls at beat 128 of 176
   * - 2, 13
     - ``wdec_codebook_copy.sv:79``, ``codebook_address[0]`` stuck at 1 in
       copy 0's ``write_odd``
     - every even codebook write also lands in the odd bank, so a layer that
       loads an odd number of vectors corrupts the next odd entry
     - ``test=malformed,then=code_order``: wrong weights in lane 0 from beat 136
   * - 2, 18
     - ``wdec_e4m3_adder.sv:105``, the held value of ``wt_data[17]`` stuck at 0
     - ``wt_data`` changes between beats
     - ``test=latency,then=late_setup`` and the other runs: ``wt_data``
       changed with ``wt_valid`` low
   * - 2, 26
     - ``wdec_align.sv:37``, ``after_head[2]`` stuck at 1
     - slot 2 is read ahead of older slots, so beats of a bank-bound layer
       bunch up
     - ``test=skewed,then=parity``: 18 beats in each one-bank layer not two
       cycles apart
   * - 2, 90 (control)
     - ``wdec_router.sv:100``, ``is_header`` stuck at 0 in ``blocked``
     - nothing: a header that has stood a frozen cycle at the head starts its
       layer in the next, so it is never dropped
     - proved, ``router_blocked_header.sed``, assuming that ``frozen``
       implies ``quiet`` (``wdec_slice.sv:131``) and that the link input keeps
       its head word until it is taken (``wdec_link_input.sv``). Without
       the assumptions it fails
   * - 2, 98 (control)
     - ``wdec_scheduler.sv:86``, ``hold`` inverted in copy 1's odd-bank
       ``b_first``
     - nothing seen: the lanes no longer take turns on a tie, but a beat needs
       both reads of the tie, and the bank's queue after it is the same
     - no test and no proof (the argument needs the whole slice). Stays a
       survivor
   * - 2, 106 (control)
     - ``wdec_lane_decoder.sv:54``, ``done`` stuck at 0 in lane 3's
       ``refill``
     - nothing: the router pushes no word to a lane that is done
       (``wdec_router.sv:77``), and a done lane has an empty queue
     - not proved: ``lane_refill_done.sed`` is undecided after 900 s. Stays a
       survivor
   * - 3, 7
     - ``wdec_slice.sv:132``, ``&lane_done`` stuck at 1 in ``layer_short``
     - a layer whose lanes all stop at a word boundary ends without
       ``TRUNCATED_LAYER``
     - ``test=truncated,then=dry_lane``: ``TRUNCATED_LAYER`` 0 at the first
       beat of layer 1
   * - 3, 10
     - ``wdec_code_table.sv:20``, ``reset`` stuck at 0 for ``limit``
     - nothing: after reset every lane is done until the first header, which
       clears the table
     - no proof (the argument spans the code table and the lane decoders).
       Stays a survivor
   * - 3, 16
     - ``wdec_lane_decoder.sv:106``, bit 7 of ``code_value`` inverted for one
       length in lane 3
     - codes of that length whose low byte has bit 7 clear give wrong indices
     - ``test=malformed,then=code_order``: wrong weights from beat 185, in the
       layer with every length 2 to 15
   * - 3, 91 (control)
     - ``wdec_router.sv:128``, ``word_valid & is_header`` stuck at 1 in
       ``header_waiting``
     - a header that reaches an idle slice starts its layer in its first cycle
       at the head, a cycle early
     - ``test=latency,then=late_setup``: the second word behind the header
       taken 2 edges after it, not 3
   * - 3, 100 (control)
     - ``wdec_group_fetch.sv:100``, ``read_page == write_page`` stuck at 1
     - a group write waits for any read, not only one of its own page, which
       costs a cycle now and then at a page change
     - no test: the cost is a few cycles a page and no rate figure is that
       tight (``big_layer`` gives 7.496 with and without it). Stays a survivor

Final figures
-------------

Caught mutants per draw, on the bench before and after. Each figure is from
the run named, except the old bench's ``--seed 1`` figure, which is from the
old bench run on that draw's mutated model with each mutant switched on in
turn. The record's own draw 1 was not run again on the old bench.

.. list-table::
   :header-rows: 1

   * - draw
     - bench
     - run
     - all, caught of 30
     - control, caught of 20
   * - 1
     - final
     - ``mut_default``
     - 28
     - 19
   * - 1, seed 1
     - old
     - ``orig_s1obj``
     - 26
     - 19
   * - 1, seed 1
     - final
     - ``mut_s1``
     - 30
     - 20
   * - 2
     - old
     - ``mut_s2_early``
     - 25
     - 17
   * - 2
     - final
     - ``mut_s2``
     - 30
     - 17
   * - 3
     - old
     - ``mut_s3_early``
     - 27
     - 18
   * - 3
     - final
     - ``mut_s3``
     - 29
     - 19

The bars are 26 of 30 and 14 of 20. Draw 2's old figure of 25 failed the
first of them, and every final figure meets both.

``mut_default`` is the run without ``--seed``, which draws the record's
draw 1 again. The surviving mutants of the final runs are draw 1's 13, 19 and
102, draw 2's 90, 98 and 106 and draw 3's 10 and 100, all listed above.

The twelve runs of the final bench take 0.37 s of simulator time together
(the sum over the run logs of ``build/bench_slice/bench``), and the sign-off's
``design``, ``bench`` and ``coverage`` checks pass with lines and branches at
100% (338 of 338, 145 of 145). The top's ``design`` and ``bench`` checks pass
with the changed testbench package (``build/bench_slice/topcheck``).

No new test failed with no mutant on, so the work found no design fault.

What was not done
-----------------

- Four mutants that we hold to change no output are not proved. The miters
  of the lane decoder (draw 2's 106) and of the group fetch with its two
  pages (draw 1's 13) were still open after 900 s, and draw 2's 98 and
  draw 3's 10 need the whole slice. Each stays a survivor.
- Draw 1's 102 is proved only from a reset, and through synthesis of the
  mutated copy, whose own self-check the equivalence proof relies on.
- Two proofs rest on assumptions about the slice around the module, which we
  checked by reading the RTL, not by proof.
- Draw 3's 100 costs a few cycles at a page change. No figure in the
  specification is tight enough to test it.
- The new timing checks (seven edges from the last lane word, three edges
  behind a header, two cycles a beat in a one-bank layer) hold the slice to
  its present pipeline. A change of pipeline depth must change them with the
  specification.
