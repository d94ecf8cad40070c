Release 1.5 pass
================

A layer header that the link delivers right behind a layer's last ``GROUP``
word started the next layer before that word's beats had left, so they were
lost and ``TRUNCATED_LAYER`` was set. This pass mends the slice's group
fetch, adds a slice bench case that fails before the mend, lays out both
levels anew from the mended RTL and runs the whole sign-off on both.

The fault
---------

The router starts a layer once the slice has been quiet for a whole cycle
(specification, section *Layers*). The slice reads itself as quiet when no
lane, code, residual, codebook or group word is on its way. In
``wdec_group_fetch`` a group word counted as on its way while it was in the
link input's group register, in the FIFO, in a read in flight or loaded in
its page. A ``GROUP`` word taken in cycle t stands in the two staging entries
in cycle t+1, before it is written to its page, and none of these terms
covered it. With the slice otherwise drained, a header taken in t+1 saw a
quiet slice, started the next layer in t+2 and cleared the staging with the
word in it.

The mend (commit ``93863c1``) adds ``(stage_count != 0) & write_used`` to
``group_coming``: a staged word that is still to be written is on its way.
The other words were read for the same gap: lane, code, residual and
codebook words are written, or seen by the drain condition, in the cycle
after they leave the link input. The staging was the only place found where
a word had left the link input and the drain condition could not see it.
That reading is by inspection of the RTL; no formal proof of the drain
condition was run.

The test
--------

``tests/cases/slice_cases.py`` writes the case ``group_header`` from the
reference model (``tests/cases/slice_group_header/``): five layers, three of
which end in a ``GROUP`` word with the next header right behind it (43 beats
in groups of one, 51 beats in groups of two whose last ``GROUP`` word carries
beat 50 alone, and 23 beats in groups of one), an empty layer and a layer of
16 beats in groups of eight. The link driver keeps the link idle ahead of each
of those ``GROUP`` words until every earlier beat has left (``idle.hex``),
and the test checks that the pause stands where it should and that the
header is taken at the next edge, then every beat and error bit. It runs
behind ``layer_switch`` on a fresh reset (``+test=layer_switch
+then=group_header``), as the slice's design file gives it to the
sign-off, so the bench keeps its twelve runs.

``scripts/run_bench.sh slice`` on the group fetch of commit ``1176591`` and
on ``93863c1``, the rest of the tree as at ``9aa1353``:

.. list-table::
   :header-rows: 1

   * - run
     - group fetch of ``1176591``
     - group fetch of ``93863c1``
   * - ``test=layer_switch,then=group_header``
     - FAIL, 93 errors: beats 42 of layer 0, 48 to 50 of layer 2 and 22 of
       layer 3 never leave (128 of 133 beats), ``stat_err`` 04,
       ``TRUNCATED_LAYER`` at the first beat of layers 1 to 4
     - pass
   * - the other eleven runs
     - pass
     - pass

With one idle link cycle between each such ``GROUP`` word and its header,
the old RTL sent all 133 beats, as the fault predicts. No top bench case
sends this order (the top bench passed on the old RTL); at the top the fault
needs the stream to reach a drained slice with the header in the next beat,
and the top instantiates the mended slice unchanged.

The new layouts
---------------

The RTL is frozen, so the change needed either an ECO on slice-10 or a new
layout. A new run of the unchanged flow was taken: the change is one term of the
group fetch's drain condition, the slice flow runs in minutes, and a new run
leaves no metal patch to be kept apart from the build. No flow script,
constraint or limit changed. The slice was laid out as slice-11 and the top,
on slice-11's views, as top-18.

Release run of b00b984
----------------------

``make signoff`` in a clean clone of ``b00b984`` with an empty HOME built
slice-11 and top-18 from synthesis to GDS and judged them. Both say
**SIGNOFF PASS**::

    SIGNOFF PASS wdec_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS wdec_top: 30 passed; not applicable: frozen, antenna, faults, record

The slice's bench check passes 15 of 15 items with ``group_header`` in its
runs, and its equivalence check passes 6 of 6 on the new netlist. The own
checks, both levels' coupling readings, the top's reading beside the slices'
wires, the drop with the slices' current at their stacks and its damaged
case, and the hand-off views with their damaged cases ran after the sign-off
in the same ``make signoff``, which took 64 minutes and ended with status 0.
``.ci/run`` in a clean clone of ``9aa1353`` (the release commit with the
bench script's run list) with an empty HOME passed every step in 934 s,
the package install included.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (slice-10, top-17)
     - release 1.5 (slice-11, top-18)
   * - slice verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - top verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - slice setup / hold (sign-off)
     - +16.1 / +11.4 ps
     - +17.0 / +11.3 ps
   * - top setup / hold (sign-off)
     - +28.8 / +7.9 ps (func), +5.7 ps (shift, FF)
     - +36.8 / +5.4 ps (func and shift, FF)
   * - slice mutants: all / control (sign-off's draw)
     - 28 of 30 / 19 of 20
     - 28 of 30 / 20 of 20
   * - top mutants: all / control (sign-off's draw)
     - 29 of 30 / 20 of 20
     - 29 of 30 / 19 of 20
   * - slice global-route overflow: end / after repairs
     - 12 / 2 tracks
     - 9 / 3 tracks
   * - flat setup at SS / hold at FF (own)
     - +15.3 / +7.9 ps (func), +5.9 ps (shift)
     - +15.3 / +5.4 ps (func and shift)
   * - flat insertion (own)
     - 615.7 ps
     - 606.3 ps
   * - port registers of one interface, worst spread SS / FF (own)
     - 26.6 / 30.8 ps
     - 20.0 / 30.3 ps
   * - partial sums pin to pin, SS / FF (own)
     - 123.1 / 85.7 ps
     - 113.0 / 77.3 ps
   * - longest link hop (own)
     - 380.5 um
     - 381.1 um (T1 to link 7's FIFO)
   * - coupling bound, slice: setup / hold
     - +4.9 / +11.5 ps
     - +3.5 / +11.4 ps
   * - coupling bound, top: setup / hold (func)
     - +6.4 / +5.3 ps
     - +15.0 / +7.0 ps
   * - drop, top with the slices' current at their stacks (own)
     - VDD 1.78%, VSS 1.68%
     - VDD 1.78%, VSS 1.68%
   * - SLVT share, slice / top (own)
     - 20.2% / 14.5%
     - 19.2% / 15.6%
   * - cells placed: slice / top of its own / design
     - 36,561 / 35,299 / 327,787
     - 36,706 / 35,491 / 329,139
   * - slice utilization (own)
     - 59.9%
     - 59.9%

The sign-off's worst setup path of the top is the stream input port
``s_axis_tuser[18]`` into ``u_stream_input.beat_broadcast`` (+36.8 ps at
SS), its worst hold a scan shift path inside link 3's FIFO (+5.4 ps at FF in
both modes); the slice's worst setup path is inside the dequantizer's adder
of lane 3 (+17.0 ps), its worst hold a scan shift path in the dequantizer
(+11.3 ps). The shift hold list took two rounds (3 and 35 ends under 5 ps).
The top holds 1,421 hold buffers (``make top-buffer-census``), 75 more than
top-17, 933 of them on the stream input.

In the sign-off's mutant draw, the slice's control mutant 102 (a reset value
of lane 0's ``remaining``), which survived in release 1.4's run, is now
proved equivalent, and the top's control mutant 90 (``hold`` stuck at 0 in
slice 2's ``b_first``), which release 1.4's run did not count as a survivor
(20 of 20), survives, with no mutant proved equivalent at the top. Both stand in the
survivor records with their reasons; both counts stay above the limits
(slice 20 of 20, top 19 of 20 against at least 70%).

Coupling beside the slices
--------------------------

``make top-slice-coupling`` on top-18: 1,021 top nets run over the slices,
976 of them partial sums, and 26.0% of their capacitance couples to slice
wires, at most 43.8% of one net. Against the top alone on the same
extraction, the slices' wires cost at most 12.6 ps (partial sums, which keep
+50.3 ps) and turn no endpoint negative. The same extraction, which lists
couplings across layers by net pair, fails the top alone when those are
doubled too: setup -28.2 ps on 16 ends in func (hops from one beat flop of
T1, ``beat_data[274]``, to the FIFOs of links 1 to 4 and 7, one hop from
link 4's FIFO to its station, three stream input ports and one path inside
T1; top-17: -24.4 ps on 44 ends), hold -0.1 ps on one stream port in func
and -1.9 ps on two in shift (top-17: +2.3 and +0.4 ps). The flow's repairs
do not read that extraction.

Not done
--------

- The stricter coupling reading above fails top-18 on setup and, by up to
  1.9 ps, on hold at stream input ports. The repair would have to read that
  extraction.
- No top bench case sends a header right behind a layer's last ``GROUP``
  word to a drained slice.
- The drain condition is mended and read by inspection; no proof that every
  word that has left the link input is seen by it was run.
- The slice's own post-route repair still reads the router's extraction;
  its sign-off on OpenROAD's passes by +17.0 ps setup and +11.3 ps hold.
