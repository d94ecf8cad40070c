Specification
=============

The weight-stream decoder turns the NPU's compressed weight stream into FP8
weight beats for eight MAC clusters. A 512-bit AXI4-Stream enters on the west
edge, and a central spine splits it onto eight 64-bit links, one for each
slice. A slice decodes one prefix-coded index substream per lane, looks the
indices up in a codebook of 8-element E4M3 vectors, adds the group's residual
vector, attaches the group's E8M0 scale and sends one beat of eight weights
per lane to its MAC cluster. The kit is ASAP7 and the core clock is 1.219 GHz
(820 ps). Figures are at SS (0.63 V, 100 C) unless stated.

Ports, tags, word formats, error bits, the APB map and the PLL pins are fixed
in the document *Interface*. This specification refers to its sections by
title and does not repeat its tables.

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells as placed
     - macros
   * - slice, hard partition
     - ``wdec_slice``
     - ``u_slice_0`` to ``u_slice_7``
     - 36,500
     - 4 ``fakeram7_128x64``, 2 ``fakeram7_256x32``
   * - top
     - ``wdec_top``
     -
     - 34,000 of its own
     - 8 slices, PLL ``u_pll`` (cell ``npu_pll``)

As placed at ``LANES`` = 4 (slice-11 and top-18, counted by ``make
check-size`` without filler, tap, decap and edge cells), a slice holds 36,706
cells, as planned, and the top 35,491 of its own: 14,133 logic cells, 7,442
flip-flops, 300 clock-tree cells, 3,186 gates that repair rebuilt, 1,257
cells that the flow adds on purpose (the partial-sum repeaters, the scan
trunks and the kept port buffers among them), 15 tie cells, one clock gate
and 9,157 repair buffers. 4,872 buffers and inverters and 266 hold cells lie
on hops between the link stages (``make top-check-link-hops-routed``), which
span the spine, and the top holds 1,421 hold buffers in all (``make
top-buffer-census``). The top is 7,491 cells over the 28,000 first planned.
With eight slices the design holds 329,139 cells as placed, 4.2% over the
316,000 first planned, within the 5% (331,800) that we allow the design, and
261,774 at synthesis.

The sizing parameter is ``LANES`` of ``wdec_slice``, 4 as planned, and 2 or 6
accepted, because two lanes share a codebook copy. Six lanes do not meet the
latency limit, since they take 17 cycles against 16 on the first beat of an
even-numbered group (section *Latency*). The weight bus is 64 x ``LANES`` + 8
bits wide, 264 at four lanes, and the design holds 48 SRAMs.
Slices 0 to 3 form the south row from west to east and are placed R0. Slices 4
to 7 form the north row and are placed MX, so every weight bus faces its MAC
cluster.

Spine
-----

Every link has exactly three register stages in the spine, so the spine's part
of the latency is the same for every slice. A word can still wait in the T2
FIFO behind earlier words, and at the start of a layer one such word costs a
cycle (section *Latency*).

- T1, the stream input register at the west end, is a two-entry skid buffer
  with a registered ``s_axis_tready``.
- T2, the splitter and codebook loader, stands about midway between T1 and
  the edge stations. Each link has a FIFO here, and a beat is accepted when
  every link that it carries a non-empty word for has room. The ready return
  from T3 to the FIFO is registered, since no hop may be longer than the
  limit below, and a credit scheme keeps one word a cycle on every link.
- T3, the edge station of each link, sits at its slice's pins. Its outputs
  are flops, and it uses ``lnk_ready``, itself a flop in the slice, directly as
  its load enable. Re-registering ready there would leave three words in flight
  after the slice stops, one more than the slice's skid buffer holds.

Longest hop
~~~~~~~~~~~

A hop of the link path runs from a launching flop, or a slice's
``lnk_ready`` pin, to the next capturing flop or slice link pin: T1 to T2
and the accept back to T1, T2 to T3 and the credit back to T2, T3 to the
slice's link pins, and ``lnk_ready`` to T3. It is measured between the
centres of its two ends as the Manhattan distance. No hop may be longer
than 400 um.

We give the wire at most half of the 820 ps stage, 410 ps at SS. The other
half holds the uncertainty (25 ps), clock-to-output and setup (about 110 ps)
and the logic at the hop's ends, the most being the accept return's: a
FIFO's ``room`` flop, the accept decision, the enable fan-out to the 1,090
stream input flops and their load multiplexers, about 280 ps at SS. A
repeated spine wire takes about 0.65 ps/um at SS as routed and 0.96 ps/um
with the extracted couplings doubled for crosstalk (top-15, link 3's edge
station to slice 3: 307 ps over 469 um through seven inverters, and 145 ps
more with the couplings doubled). 410 ps is therefore about 425 um, and we
hold every hop to 400 um.

The stream pins stand at the west end and the far stations' link pins 591 to
625 um east of it, so the two hops between them take at least 312 um each
along the spine, the requirements' "about 300 um". The spine's height and
the width of T2 add to the Manhattan length, since every stream input flop
reaches every FIFO through the broadcast words and the accept.

As built
~~~~~~~~

Each stage is a region of the top's placement, found by query from the
stream pins, the slices' link pins and the spine's outline
(``flow/top/stations.tcl``). T1 spans the spine's height at its west end,
behind a strip for the stream pins' own buffers. T2 spans the spine's height
from 279 to 347 um, midway between T1's west end and the east end of the
farthest station. Each T3 stands under its slice's link pins on the slice's
side of the spine. A region holds its stage's flops and the gates that serve
that stage alone, and the regions are taken out once the cells are placed.
The longest hop is 381.1 um (from a beat flop of T1 to link 7's FIFO). T2
to the far stations takes up to 316.5 um, a station to its slice's pins up
to 40.8 um and back up to 43.0 um (top-18, ``make
top-check-link-hops-routed``).

A broadcast beat (eight ``CODEBOOK`` tags) is expanded at T2 onto all eight
links, one vector a cycle. T1 can take one more beat into its skid entry, and
``s_axis_tready`` is then low until the expansion ends.

The APB register file sits at the east end on ``apb_pclk``. APB never waits on
the core clock. Core status reaches it through synchronizers, and the status
counters of each slice (beats sent, ``stat_stall`` cycles) and ``LAYERS`` are
kept in the core domain as binary counters with a registered Gray-coded copy,
which the APB domain synchronizes and converts back. A read therefore returns
a value that the counter held, even across a carry. The sticky error bits are
synchronized bit by bit. The clock and reset control sits beside the PLL, and
the partial-sum repeaters are spread along the spine.

Slice pipeline
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - work in that cycle
   * - S1
     - link input
     - capture the link word in a skid buffer of two entries
   * - S2
     - router
     - steer by tag into a lane's bit buffer or queued word, the group
       staging, the codebook write register, the residual table, the code
       table or the layer registers
   * - S3
     - prefix decoder, one a lane
     - one index a cycle from the lane's bit buffer into its reorder buffer
   * - S4
     - conflict scheduler, one a copy
     - pick the oldest waiting even and odd index of the copy's two lanes and
       address the macros
   * - S5
     - codebook, one copy for two lanes
     - macro read and parity bank select into the index's reorder entry
   * - S6
     - align
     - launch the beat once every lane holds its next vector, a group word
       is present and a credit is free, and capture the vectors, the residual
       entry and the scale
   * - S7
     - dequantizer
     - E4M3 align and add
   * - S8
     - dequantizer and weight bus
     - normalize, round and saturate into ``wt_data``, with ``wt_valid`` set
       on the same edge

The slice has eight register stages from its link register to its weight-bus
register, against a budget of ten. An index whose lane word is captured in the
link register on one edge reaches ``wt_data`` seven edges later when nothing
waits. Packing the beat is only wiring, so the adder's output register is the
weight-bus register.

The group path runs beside S2 to S5. A ``GROUP`` word goes into a staging
register, is written to its page, passes an eight-entry group FIFO and stands
in the current-group register. When the reader is waiting for it, the word is
forwarded from the write data and reaches that register four edges after the
link register. The order rule puts it ahead of the lane words of its beat, so
it is never on the latency path.

Prefix decoder
~~~~~~~~~~~~~~

Each lane has a bit buffer of two 64-bit halves and one queued word. A lane
word goes straight into a free half and otherwise waits in the queued word, so
a lane holds up to three words. The loop that peeks 15 bits at the bit pointer,
compares them against the 15 limits, picks the length and advances the pointer
by it closes in one cycle. A half is freed when the pointer leaves it, and the
refill stays outside the loop. The decode rule is in *Interface*, section
"Link and stream format".

The comparison for length L uses only the top L bits of the window and of
``LIMIT``, and a ``LIMIT`` with bit 15 set matches every window. This is the
rule of *Interface* whenever every ``LIMIT`` of length L has its low 15 - L bits
at zero, which every table built as below does. Bits not yet received are not
masked. They enter only the comparisons of lengths longer than the bits
received, so a code is taken as soon as its length L is known and the buffer
holds at least L valid bits, and the result does not depend on when the next
word arrives. A table that breaks the rule decodes by the top bits alone, and
its outcome is undefined. A malformed code is taken only once 15 bits are
valid.

Each lane decodes exactly ``BEATS`` indices in a layer. Once it has, the rest
of its buffer and every later lane word of the layer are dropped.

Conflict scheduler and codebook
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each macro has one port, so a copy serves one even and one odd index a cycle.
Issuing only the two lane heads gives well under the required rate, so each
lane has a reorder buffer, filled in order by its decoder, and the scheduler
issues out of order among its entries. The buffer is a ring of 12 entries,
the parameter ``WINDOW`` (8) of ``wdec_slice`` plus ``ISSUE_SLOTS`` (4) of the
package. Every lane of the slice retires its head together, so entries of the
two lanes of a copy are ranked from one shared head. For each bank the
scheduler takes the oldest waiting entry of either lane, and when both lanes
wait in the same entry for the same bank, the lanes take turns. The scheduler
searches the whole ring, since ``WINDOW`` only sizes it.

An entry holds its place for at least four cycles: its decode, its issue, its
bank read and the launch of its beat. At full rate about four entries of each
ring are therefore taken by these fixed steps, which ``ISSUE_SLOTS`` counts,
and ``WINDOW`` counts the rest. The cycle model holds an entry for two cycles
only, so the RTL's ring of 12 matches its W = 10 row (7.47 weights per lane per
cycle at four lanes), not its W = 12 row (7.55). With the RTL's residence
(option ``--timing rtl``) and a ring of 12 the model gives 7.48 to 7.51 at four
lanes and 7.42 to 7.43 at six.

Simulation of the RTL on uniformly random indices gave 7.46 to 7.57 weights per
lane per cycle at four lanes with groups of two or more beats, which meets the
required 7 and the aim of 7.4. With one beat per group it gives 6.4, below the
required 7. Each beat then needs half a ``GROUP`` link word besides its lane
bits, so the link carries a word a beat with nothing to spare. The writer puts
one group word a cycle into its single-port page, two cycles for each
``GROUP`` link word, and the ``GROUP`` words come in runs between the lane
words that the two staging entries cannot absorb, so the link stalls for about
two cycles in every eight beats. The run record *Scheduler window* has the
figures and the method.

``stat_stall`` is high in the cycle after any cycle in which an index waited
in a reorder buffer and was not issued, because its bank went to another
index. Several indices of each lane wait at full rate, so it is high in
nearly every cycle of sustained random traffic, and ``SLICE_STALLS`` shows how
long reads waited rather than how much rate was lost.

The codebook copy holds 256 vectors of 64 bits, split by index parity into an
even and an odd 128x64 macro, addressed by ``index[7:1]``. The read cycle (S5)
carries the macro access, its wire and the parity bank mux, and writes the
vector straight into the index's reorder entry, so the two lanes' reorder
buffers are the read registers of the copy and sit beside its two macros. A
``CODEBOOK`` word is registered and written into every copy at the codebook
write address one cycle later. The scheduler of every copy holds off in that
cycle, which comes only in the setup phase, when no index is waiting.

Group-parameter fetch
~~~~~~~~~~~~~~~~~~~~~

Two 256x32 macros form a ping-pong of pages of 256 group words. Group g is
word g mod 256 of page g div 256, and page p lives in macro p mod 2. A
``GROUP`` link word carries two group words, the even group in the low half.
Two link words are staged, and the writer takes one group word a cycle, low
half first.

The reader takes one word per group into an eight-entry group FIFO as soon as
the word is loaded and the FIFO has room, and the group of the next beat stands
in a register of its own. The reader has the macro first, so a write to the
page being read waits for a cycle without a read. A group word that the reader
is already waiting for is taken from the write data, which keeps small groups
from halving the write rate. A page is free for the next load once the reader
has read its last word, so a layer can have any number of groups.

A beat whose group word is not yet loaded waits. For the drain that a header
waits for, a group word is on its way from the cycle after its link word is
taken until its group leaves, staged, in its page, being read or in the FIFO.
A load into a page that the reader has not finished waits too, and holds the
link once both staging entries are full. Group words beyond the layer's group count pass through the
staging without a write and are dropped without an error.

Dequantizer and weight bus
~~~~~~~~~~~~~~~~~~~~~~~~~~

The residual table holds 16 entries of eight E4M3 values in flops. The group
word selects the entry and carries the scale. At the launch (S6) the head
vectors of every lane, the selected residual entry and the scale are
registered. Each weight is the codebook element plus the residual element,
rounded and saturated as the next section states, in two stages (S7, S8). The
output register of S8 is ``wt_data``, and ``wt_valid`` is set on the same edge,
both straight from flops.

The credit counter follows *Interface*, section "Weight bus". A beat is
launched only while a credit is left after the beats that are launched and not
yet sent, so the count never falls below zero three cycles later, when the
beat is sent.

E4M3 add and E8M0 scale
-----------------------

Weights and residuals are E4M3 as the OCP 8-bit floating point specification
(OFP8) defines it in its section on the E4M3 encoding (bias 7, no infinities,
NaN as S.1111.111, largest finite magnitude 448, subnormals with exponent
field 0). The dequantizer forms the exact sum of the two values, rounds it to
the nearest E4M3 value with ties to the even mantissa, and then limits the
magnitude to 448 with the sign kept. No sum can round to zero unless it is
exactly zero, because every E4M3 value is a multiple of 2\ :sup:`-9`.

- A NaN in either input gives 0x7F.
- An exact zero sum gives +0 (0x00), except that -0 plus -0 gives -0 (0x80).
- Sums above 448 in magnitude give 0x7E or 0xFE, because the add saturates
  and never produces NaN from finite inputs.

The scale is E8M0, the scale data type of the OCP Microscaling Formats (MX)
specification (a power of two, 2 to the field minus 127, with 0xFF as NaN). It
is attached to the beat in
``wt_data[64 x LANES + 7 : 64 x LANES]`` unchanged, and the MAC cluster
applies it. The decoder does not interpret it, so the NaN scale 0xFF passes
through like any other value.

Code table
----------

The codebook is loaded in canonical order, so the symbol of a code is its
codebook index. The encoder builds the canonical code from the code length
of each index, with lengths that never fall as the index rises:

- n\ :sub:`L` is the number of indices of length L, and b\ :sub:`L` the number
  of indices shorter than L;
- the first code of length L is c\ :sub:`L` = (c\ :sub:`L-1` + n\ :sub:`L-1`)
  x 2, with c\ :sub:`1` = 0;
- ``LIMIT`` of length L is (c\ :sub:`L` + n\ :sub:`L`) x 2\ :sup:`15-L`, and
  ``OFFSET`` is (b\ :sub:`L` - c\ :sub:`L`) mod 256.

One ``CODE`` word is sent for each length in use. Lengths without a word keep
the ``LIMIT`` of 0 that the header leaves, so they never match. The lengths
must meet the Kraft inequality. A complete code has a ``LIMIT`` of 0x8000 at
its longest length, and an incomplete code leaves windows above its last
limit malformed. The flat 8-bit code is one entry (L = 8, ``LIMIT`` = 0x8000,
``OFFSET`` = 0), and uniformly random indices use it.

Layers
------

A layer is a header, a setup phase and a data phase.

#. The header (tag ``HEADER``) ends the previous layer. It waits at the head
   of the link input until nothing in the slice could move for a whole cycle,
   and starts the new layer in the cycle after. Nothing can move when no lane
   can refill its bit buffer or decode (it is done, holds no complete code or
   has no free reorder entry), no codebook read is outstanding, no complete
   beat is waiting and the dequantizer is empty. A beat counts as complete
   when every lane holds its next vector and a group word is loaded or on its
   way, so a beat that waits only for a credit holds the header back. Beats
   that can no longer complete are then dropped. ``TRUNCATED_LAYER`` is set
   when a lane has not decoded all its ``BEATS`` indices or a decoded index
   was not sent, that is, when fewer than ``BEATS`` beats of the layer were
   sent. The header clears the code table, the reorder buffers, the lane
   buffers and the group pages, and sets the codebook and residual write
   addresses to 0. It does not clear the codebook or the residual table, so a
   layer can reuse them.
#. In the setup phase, ``CODE``, ``CODEBOOK`` and ``RESIDUAL`` words are
   written in arrival order. Codebook addresses run 0 to 255 and residual
   entries 0 to 15, both wrapping.
#. The first ``GROUP`` or lane word of the layer (for a lane that the slice
   has) starts the data phase, even when that word itself is dropped as
   unused. From then on a ``CODE``, ``CODEBOOK`` or ``RESIDUAL`` word is dropped
   and sets ``ORDER``.

After reset a slice is in the setup phase of an empty layer (``BEATS`` = 0)
with a cleared code table and the codebook and residual write addresses at
0, so every lane and group word is dropped until the first header. The codebook and residual contents are unknown after reset.

A word with an unknown tag, including a lane tag beyond ``LANES``, is dropped
and sets ``UNKNOWN_TAG`` without changing the phase. The spine never sends
``EMPTY`` on a link, and a slice that receives it drops it without an error.
A lane sets ``MALFORMED_CODE`` when it decodes a malformed code among its
``BEATS`` indices. In a layer that ends short, a malformed code past the last
beat sent may or may not set it.

A layer whose lane or group words stop short can leave a word at the head of
the link input that never finds room, for example a word of a lane whose
reorder buffer is full behind a lane that has run dry. It would hold the link,
and the next header behind it. The router therefore drops a lane or group
word that has stood at the head unaccepted for two cycles when, in the first
of them, nothing in the slice could move and the group fetch was idle. It
drops at most one word every two cycles and sets no error bit for it, so the
words of the short layer drain, and the next header ends the layer with
``TRUNCATED_LAYER``. A complete layer in the order of *Interface* never blocks
this way, so the rule drops nothing there.

Order of words and lane buffers
-------------------------------

Group and lane words of a layer arrive in the order of their first use by a
weight beat, as *Interface*, section "Order of words within a layer" states.
A lane word in which no index begins (the last word of a lane whose final code
runs into it) is first used by the beat of that code. Within one beat the
group word comes first, then the lanes in ascending order.

Every lane buffer (bit buffer and queued word together) must hold two 64-bit
words, the word in decode and one more. Less than that deadlocks, and more
buys rate only. As built a lane holds three. The argument follows.

- Let beat b be the oldest beat not yet sent. In each lane the code of index
  b has at most 15 bits, so it lies in the word it begins in, first used by
  beat b or earlier, and at most in the next word. The index b + 1 begins in
  that next word, because the rest of one code cannot fill 64 bits, so the
  next word is first used by beat b + 1 (or by beat b, when it holds no start).
- By the order rule, every word that arrives ahead of a word needed by beat b
  is first used by beat b + 1 or earlier. In any lane, the words first used by
  beats up to b + 1 that are not yet consumed are at most the word holding the
  start of index b and the word holding the start of index b + 1.
- So with two words a lane the router never stalls on a lane word that arrives
  ahead of a word that beat b needs, and beat b is always sent. With one word,
  an index that straddles two words never has both.

The group pages follow the same order. The ``GROUP`` word of groups 2m and
2m + 1 is first used by the first beat of group 2m. When it belongs to page
p >= 2, it waits for page p - 2 to be finished, whose beats are all earlier
and need only words ahead of it. If the group words of a layer came ahead of
its lane words instead, a word of page 2 would wait for page 0 while the lane
words of page 0's beats stood behind it.

The reference model checks both points. Its buffer simulation feeds every
layer of the test cases, in order, through lane buffers of two words with lanes
strictly in lockstep and a page freed only after the last beat of its last
group. Every layer completes. With one-word buffers each layer whose codes
straddle words stops, and a layer of 600 groups with its group words sent first
stops at beat 0 for any buffer depth. The RTL has more room on both counts,
three words a lane and a page freed once the reader has read it.

Latency
-------

Latency is the number of core clock cycles from the edge at which ``s_axis``
accepts the first beat that carries a word for a weight beat to the edge after
which that beat's ``wt_valid`` is high at the top edge. It is measured at the
farthest slice, without bank conflicts or back-pressure, and the limit is 16.

.. list-table::
   :header-rows: 1

   * - part
     - cycles at four lanes
   * - gather, the ``GROUP`` word and one word for each lane, one beat a cycle
     - ``LANES`` = 4
   * - spine, T1 to the slice's link register (three register stages)
     - 3
   * - wait in the T2 FIFO behind the word left by the header
     - 1
   * - slice, link register to weight-bus register (eight register stages)
     - 7
   * - total
     - 15

The table is for the first beat of an even-numbered group, whose ``GROUP``
word the order rule puts one beat ahead of lane 0, on a stream without gaps.
Beat 0 of a layer is such a beat, and the directed latency test measures 15
there. Every other beat has only its lane words to gather, ``LANES`` - 1
cycles, and takes 14. The weight bus leaves the slice from its register and
crosses the top without a register.

The wait in the T2 FIFO comes from the header. Even in an idle slice the
router holds a header at the head of the link input for one whole cycle before
it starts the layer (section *Layers*), so the link input fills and
``lnk_ready`` is low for one cycle. The edge station keeps its word, the
credit returns a cycle late, and the FIFO misses one send. While the stream
brings a word for the link in every cycle, as the broadcast codebook beat and
the setup and data beats after it do, that word stays queued, and every later
word of the link spends two cycles in the FIFO instead of one. A cycle without
a word for the link drains it, and the figures are then 14 and 13.

The table follows the last lane word of beat 0 edge by edge, with edge 0 the
one that accepts the beat with the ``GROUP`` word.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - register that loads (module)
   * - 4
     - T1
     - ``beat_data`` (``wdec_stream_input``), lane 3's beat accepted
   * - 5
     - T2
     - ``entry_data`` (``wdec_link_fifo``), one word ahead of it
   * - 6
     - T2
     - none, the word ahead is sent
   * - 7
     - T3
     - ``lnk_data``, ``lnk_valid`` (``wdec_edge_station``)
   * - 8
     - S1
     - ``entry_data`` (``wdec_link_input``), the link register
   * - 9
     - S2
     - ``half`` (``wdec_lane_decoder``), the bit buffer
   * - 10
     - S3
     - ``valid``, ``slot_index`` (``wdec_reorder``)
   * - 11
     - S4
     - the read register of the ``fakeram7_128x64`` bank, ``fill_even`` or
       ``fill_odd`` (``wdec_scheduler``)
   * - 12
     - S5
     - ``data``, ``ready`` (``wdec_reorder``)
   * - 13
     - S6
     - ``aligned_vectors``, ``aligned_residual``, ``aligned_scale``,
       ``aligned_valid`` (``wdec_dequantizer``)
   * - 14
     - S7
     - the stage registers of ``wdec_e4m3_adder``, ``beat_load``
   * - 15
     - S8
     - ``sum`` (``wdec_e4m3_adder``), which is ``wt_data``, and ``wt_valid``
       (``wdec_weight_bus``)

The ``GROUP`` word takes the same path four edges earlier and stands in the
current-group register at edge 8, so it does not set the launch.

At six lanes the gather takes two cycles more and nothing else changes, so the
first beat of an even-numbered group takes 17 cycles, one over the limit, and
other beats take exactly 16. ``LANES`` = 6 therefore does not meet the latency
requirement. It meets it only when the link FIFO is empty as the beat's words
arrive, and the stream after a header does not ensure that.

Where requests meet
-------------------

What happens where two requests meet on one address or resource is given in
*Interface*, section "Where requests meet".

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock (SDC name)
     - source
     - period
     - domain
   * - ``core_clk``
     - ``u_pll`` output pin
     - 0.820 ns
     - spine datapath, every slice, forwarded clocks
   * - ``apb_clk``
     - port ``apb_pclk``
     - 5.0 ns
     - APB register file
   * - ``ref_clk``
     - port ``pll_ref_clk``
     - 26.042 ns
     - PLL reference and its reset sequencer
   * - ``scan_clk``
     - port ``scan_clk``
     - 10.0 ns
     - every flop in ``shift``

APB and the reference are asynchronous to the core. Setup uncertainty is 25 ps,
PLL jitter included, and hold uncertainty 8 ps on every clock. Crossings and
asynchronous inputs are bounded by a maximum delay of 0.82 ns.

There are two modes. In ``func`` the first three clocks run. In ``shift``,
``scan_mode`` and ``scan_en`` are 1 and a clock mux ahead of each of the three
trees selects ``scan_clk``. A slice has the single clock pin ``clk`` in both
modes.

The core clock path is the PLL output, one buffer, the scan mux, the tap of
the lock synchronizer, a clock gate that opens on synchronized lock with
``scan_mode`` as its test enable, then the tree. The PLL output drives only
that buffer, because it is specified for at most 20 fF. The lock synchronizer
is cleared asynchronously by the PLL's reset input, so it never reads a lock
from before a reset, and in ``shift`` it is clocked by ``scan_clk`` like every
other flop.

The core clock leaves the block on ``fabric_clk`` (west), ``mac_clk_south``
and ``mac_clk_north``, taken after the clock gate. Each is balanced to the mean
clock arrival of the port registers of its interface, and the memory fabric's
stream registers and the MAC clusters run from them. The stream and weight-bus
budgets are therefore met against a clock that the neighbour really has, and
the forwarded clocks stop and start with the core clock.

The insertion delay from the PLL output to any core flop is at most 650 ps,
flat, including a slice's own tree of about 250 ps. The top's tree drives each
slice's ``clk`` pin earlier by the latency that the slice's timing view gives,
so slice registers and spine registers see the same arrival. Without that the
link's hold and ``lnk_ready``'s setup would lose the whole slice tree. The trunk
keeps the port registers of one interface within 5% of the period of their
mean arrival.

Resets
------

``rst_n`` resets the core domain and the PLL control, and ``apb_presetn`` the
APB domain only. Each is asserted asynchronously and released through a
synchronizer in its own domain. Every other flop has a synchronous reset,
because no ASAP7 scan flop has an asynchronous one. The asynchronous flops
(reset synchronizers, the lock synchronizer, the PLL reset flop and the
sequencer's status flop) stay off the scan chains. Every valid and ready
output is forced low by its domain's synchronized reset, so no port accepts a
transfer while the logic behind it is in reset.

The core reset is asserted asynchronously while ``rst_n`` is low or the PLL
reset flop is set with ``scan_mode`` at 0. It is released by a synchronizer on
the gated core clock, that is, only a few edges after lock. ``core_rst_n_out``
carries it, from a flop, to the MAC clusters and the fabric, and each slice's
``rst_n`` comes from a flop of the top's reset tree.

Inside the slice, ``rst_n`` is registered once, and that copy resets the rest
of the logic, which keeps the pin's fan-out small. The port flops take
``rst_n`` itself: ``lnk_ready``, ``wt_valid``, ``stat_beat``, ``stat_stall``,
``stat_err`` and the credit counters. These flops are therefore cleared on the
first edge that samples ``rst_n`` low, one edge before the rest of the slice,
and ``lnk_ready`` rises on the first edge that samples it high, the edge that
releases the copy. The credit counter is already at 8 in the first cycle
in which ``rst_n`` is high, so a credit in that cycle sets ``CREDIT_OVERFLOW``.

.. list-table::
   :header-rows: 1

   * - reset alone
     - what it does
     - what keeps running
   * - ``rst_n``
     - sets the PLL reset flop at once, so the PLL stops and the core clock
       with it, asserts the core reset and ``core_rst_n_out``, and resets
       ``PLL_RUN`` and ``PLL_CFG``. After release the PLL stays in reset
       until software sets ``RUN`` again.
     - the APB domain, which keeps answering, and refuses writes to
       ``PLL_RUN`` and ``PLL_CFG`` while its synchronized copy of ``rst_n`` is
       asserted
   * - ``apb_presetn``
     - resets the APB domain's flops except ``PLL_RUN`` and ``PLL_CFG``, and
       holds ``apb_pready`` low
     - the PLL, the core and the traffic, whose counters keep counting
   * - clearing ``RUN``
     - the sequencer sets the PLL reset flop on ``ref_clk``, which asserts the
       core reset and ``core_rst_n_out`` too. ``HELD_IN_RESET`` is set only
       after the PLL reset is asserted.
     - the APB domain

Clearing ``RUN`` thus stops the core clock only while the core is in reset,
and the core restarts from a clean state once the PLL locks again.

PLL control
-----------

The PLL's divider and enable inputs change only while its reset input is
asserted. The controls below keep that rule.

- The PLL reset input is the OR of the sequencer's reset flop and
  ``scan_mode``. ``rst_n`` sets that flop asynchronously, so the PLL is in
  reset from the instant ``rst_n`` falls, at power-up and through the whole of
  scan test.
- Software starts the PLL by setting ``RUN``. The sequencer on ``ref_clk``
  sees the synchronized request, keeps the PLL in reset for at least four
  reference cycles, clears ``HELD_IN_RESET``, waits one full reference cycle and
  then releases the PLL. ``RUN`` reaches the sequencer through a two-flop
  synchronizer, so a value that is replaced within about two reference
  cycles can be missed. When ``RUN`` is cleared during the start, the start
  completes first, and ``HELD_IN_RESET`` reads 1, then 0 for one to three
  reference cycles while the PLL may leave reset briefly, then 1 again.
- ``PLL_CFG`` writes are accepted only while ``RUN`` is 0 and
  ``HELD_IN_RESET`` reads 1, and writes to ``PLL_RUN`` and ``PLL_CFG`` are
  refused while the synchronized ``rst_n`` is asserted. The decision is made in
  the APB domain with no crossing in it. Because ``HELD_IN_RESET`` falls a
  reference cycle before the release, its synchronized copy is already 0 when
  the PLL leaves reset.
- The ``PLL_CFG`` fields drive the PLL's ``enable``, ``ref_div`` and
  ``fb_div`` pins from APB-domain flops, which change only under these rules.

The PLL runs from its own 0.7 V rail, ``VDD_PLL``, and shares ``VSS``. Its
output is 1.219 GHz at ``REF_DIV`` = 4 and ``FB_DIV`` = 127 from the 38.4 MHz
reference, with 10 ps of period jitter, and its lock output is asynchronous.

Floorplan
---------

Slice
~~~~~

We estimate the slice's cell area from its register count. At four lanes it
holds about 7,000 flops (reorder buffers, which are also the codebook read
registers, residual table, lane buffers, dequantizer and weight-bus
registers), which are scan flops of 0.36 um\ :sup:`2`, and about 29,000 other
cells of 0.07 um\ :sup:`2` on average, so about 4,600 um\ :sup:`2` of cells.
The macros add 4 x 16.72 x 21.6 um = 1,445 um\ :sup:`2` and 2 x 8.36 x 42.0 um =
702 um\ :sup:`2`, 2,147 um\ :sup:`2` in all. At 60% utilization, counting cells
and macros over the core, the core is 6,750 / 0.6 = 11,250 um\ :sup:`2`, which
a 2:1 rectangle gives as 150 x 75 um. The figure is re-derived at first
synthesis.

In its own frame (south row), the slice is laid out along its data flow.

- Stream pins, ``clk``, ``rst_n``, scan and status pins are on the north
  (spine) edge near the middle, with ``clk`` at the middle.
- The weight bus is on the south edge, lane k in the k-th quarter and the
  scale near the middle.
- Lanes 0 and 1 and their codebook copy are in the west half, lanes 2 and 3
  and theirs in the east half. Decoders are near the north edge, the
  dequantizer and the weight-bus register near the south edge.
- The group-parameter macros are near the middle, since the scale is common to
  all lanes. Every fakeram has its pins on one edge, which faces the logic
  that uses it.

Top
~~~

.. list-table::
   :header-rows: 1

   * - item
     - size
     - derivation
   * - slice row
     - 686.88 x 82.08 um
     - four slices of 164.16 um and three channels of about 10 um
   * - channel between slices
     - 9.936 um (10.368 um between the third and fourth columns)
     - at most 12 um; the columns sit on the slice's placement grid
   * - spine
     - 61.44 um tall
     - PLL of 36 um plus its 6 um halo on both sides (48 um) and a routing
       path past it, stretched until the north row's via stacks land on the
       same M8 straps as the south row's
   * - edge bands, north and south
     - 5.25 um and 5.13 um
     - port buffers of the weight buses and partial sums, whole rows
   * - end margins, west and east
     - 2.16 um each
     - stream and APB port buffers
   * - top
     - 691.20 x 235.98 um
     - 686.88 + 2 x 2.16 by 5.13 + 82.08 + 61.44 + 82.08 + 5.25, a ratio of
       2.9

We first planned the top at 634 x 216 um, from slices of 150 x 75 um. The
table gives the outline as built, on the slice that synthesis and repair
sized (section *RTL freeze*).

The PLL (48 x 36 um, pins on its west side) is placed at the east end of the
spine with a 6 um cell-free halo and no routing below M8 over it.

- Top pins. The stream is on the west edge. ``wt4`` to ``wt7``, ``psum_in``
  and ``mac_clk_north`` are on the north edge, ``wt0`` to ``wt3``,
  ``psum_out`` and ``mac_clk_south`` on the south edge. APB,
  ``pll_ref_clk``, ``rst_n``, ``core_rst_n_out`` and the scan ports are on the
  east edge, and ``fabric_clk`` leaves on the west edge beside the stream.
- Layers. Slices route signals on M1 to M6 and leave every third M6 track
  free across their whole area, with their top straps and power pins on M5.
  The top routes signals on M1 to M7 and power on M8 and M9.
- Partial sums. ``psum_in[511:0]`` enter on the north edge and
  ``psum_out[511:0]`` leave on the south edge, unregistered, 180 ps pin to
  pin. They run north to south on M7 over the slices, jog on the free M6
  tracks, keep clear of the PLL and get repeaters in the spine.
- Clock. A designed trunk runs west along the spine from the root beside the
  PLL, with a tap at each slice column to both slices' ``clk`` pins and the
  spine registers of that column.

Power and IR drop
~~~~~~~~~~~~~~~~~

The static IR limit of 3% on VDD and VSS is split 2% to the top and 1% to each
slice, because the drops of the two levels add. At 0.7 V that is 14 mV and
7 mV. ``VDD_PLL`` has its own 2%, 14 mV.

For the IR runs a 128x64 macro draws 3 mW and a 256x32 macro 2.5 mW, so a
slice's macros draw 4 x 3 + 2 x 2.5 = 17 mW (24 mA at 0.7 V) and the eight
slices' 136 mW. Cell power comes from the workload run's activity, and figures
before that run are estimates.

- Bumps on M9 cover the die, VDD and VSS alternating, at the pitch that the
  top's 14 mV sets.
- Over the slices the top's M8 straps of each net are at most 10 um apart,
  and the top drops via stacks to the slices' M5 straps at fixed positions.
  The slice's IR run is fed at exactly those positions, so the drop along its
  M5 straps between stacks is counted once, at the slice level.
- ``VDD_PLL`` is its own net from two dedicated bumps to the PLL's pins and is
  never joined to VDD. At 3 mA its 14 mV allow at most 4.7 ohm from the bumps
  to the pins.

Test
----

Each slice has four scan chains (``scan_in[3:0]``, ``scan_out[3:0]``,
``scan_en``). The top has 36, where chain 4n + k is chain k of slice n and
chains 32 to 35 are the top's own. No chain mixes clock domains and none ends
on a synchronizer's first stage. In ``func`` the scan outputs are forced to 0
by ``scan_mode``.

The reference model ``model/wdec_model.py`` is bit-exact on the weight beats
and the error bits, and ``model/gen_cases.py`` writes the test cases from it
with fixed seeds. Two self-checking testbenches, one per level, are written
from this specification. The workload run prints
``FIGURE weights_per_lane_cycle``, the lowest lane's rate over the sustained
window on uniformly random indices, and the directed latency run prints
``FIGURE latency_cycles``.

RTL freeze
----------

The RTL of both levels is frozen at commit ``93863c1``, and both levels are
laid out to GDS from it and run through the whole sign-off. A later change
to the RTL needs a reason from a report, a review or a failing test, and is
made as an ECO on the frozen layout or by a new layout of both levels.

The outline gives these die areas, which join the sign-off limits as the
goal on ``die_area_um2``:

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - area (um2)
     - from
   * - slice
     - 164.160 x 82.080
     - 13,474
     - the cells and SRAMs at 60% utilization after repair (59.9% in the
       routed slice-11)
   * - top
     - 691.200 x 235.980
     - 163,109
     - two rows of four slices with 9.936 um channels, the 61.44 um spine
       between the rows, and the edge bands for pins and the power grid
