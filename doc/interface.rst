Interface
=========

The decoder has two levels. ``wdec_top`` is the block that chip integration
receives, and ``wdec_slice`` is the hardened partition that the top places
eight times (``u_slice_0`` to ``u_slice_7``). Every figure below is for the
planned size, ``LANES`` = 4.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``s_axis_tdata``
     - in
     - 512
     - ``core_clk``
     - west
     - eight 64-bit words, word j for slice j
   * - ``s_axis_tuser``
     - in
     - 32
     - ``core_clk``
     - west
     - 4-bit tag of word j in bits [4j+3:4j]
   * - ``s_axis_tlast``
     - in
     - 1
     - ``core_clk``
     - west
     - marks the last beat of a layer, counted in ``LAYERS``
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``core_clk``
     - west
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``core_clk``
     - west
     - registered, low while the core is in reset
   * - ``fabric_clk``
     - out
     - 1
     - ``core_clk``
     - west
     - core clock for the memory fabric's stream registers
   * - ``wtN_data`` (N = 0 to 7)
     - out
     - 264
     - ``core_clk``
     - south (0 to 3), north (4 to 7)
     - weight beat of slice N
   * - ``wtN_valid``
     - out
     - 1
     - ``core_clk``
     - as ``wtN_data``
     - one cycle per beat
   * - ``wtN_credit``
     - in
     - 1
     - ``core_clk``
     - as ``wtN_data``
     - one cycle per returned credit
   * - ``mac_clk_south``, ``mac_clk_north``
     - out
     - 1
     - ``core_clk``
     - south, north
     - core clock for the MAC clusters of each row
   * - ``core_rst_n_out``
     - out
     - 1
     - ``core_clk``
     - east
     - the core reset, for the MAC clusters and the fabric
   * - ``psum_in``
     - in
     - 512
     - none
     - north
     - partial sums, passed to ``psum_out`` unregistered
   * - ``psum_out``
     - out
     - 512
     - none
     - south
     - partial sums
   * - ``apb_pclk``
     - in
     - 1
     -
     - east
     - APB clock, 200 MHz
   * - ``apb_presetn``
     - in
     - 1
     - ``apb_clk``
     - east
     - APB reset, asserted asynchronously
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_clk``
     - east
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - east
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - east
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - east
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``apb_clk``
     - east
     - high outside APB reset, so every access has no wait state
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - east
     - refused access
   * - ``pll_ref_clk``
     - in
     - 1
     -
     - east
     - PLL reference, 38.4 MHz
   * - ``rst_n``
     - in
     - 1
     - none
     - east
     - core and PLL control reset, asserted asynchronously
   * - ``scan_clk``
     - in
     - 1
     -
     - east
     - test clock, 100 MHz in ``shift``
   * - ``scan_mode``
     - in
     - 1
     - static
     - east
     - 1 in every test mode
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - east
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36
     - ``scan_clk``
     - east
     - chain 4n+k is chain k of slice n, chains 32 to 35 are the top's own

Slice ports
-----------

Every output of the slice comes straight from a flop. Every input is driven
straight from a flop in the top.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge (south-row frame)
     - description
   * - ``clk``
     - in
     - 1
     - north, middle
     - core clock in ``func``, scan clock in ``shift``
   * - ``rst_n``
     - in
     - 1
     - north
     - synchronous reset, active low, from a flop of the top, low for at least two edges
   * - ``lnk_data``
     - in
     - 64
     - north
     - link word
   * - ``lnk_tag``
     - in
     - 4
     - north
     - tag of the link word
   * - ``lnk_valid``
     - in
     - 1
     - north
     - link word valid
   * - ``lnk_ready``
     - out
     - 1
     - north
     - the slice accepts a word on every edge where valid and ready are high
   * - ``wt_data``
     - out
     - 64 x LANES + 8
     - south
     - weight beat
   * - ``wt_valid``
     - out
     - 1
     - south
     - one cycle per beat
   * - ``wt_credit``
     - in
     - 1
     - south
     - one credit returned per cycle that it is high
   * - ``stat_beat``
     - out
     - 1
     - north
     - high in each cycle in which ``wt_valid`` is high
   * - ``stat_stall``
     - out
     - 1
     - north
     - high in the cycle after each cycle in which an index waiting in a reorder buffer for its codebook read was not issued because its bank went to another index
   * - ``stat_err``
     - out
     - 5
     - north
     - sticky error bits, cleared only by ``rst_n``
   * - ``scan_mode``
     - in
     - 1
     - north
     - test mode
   * - ``scan_en``
     - in
     - 1
     - north
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - north
     - four chains, outputs forced to 0 while ``scan_mode`` is 0

Error bits of ``stat_err``:

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - set by
   * - 0
     - ``UNKNOWN_TAG``
     - a link word with a tag that the table below does not give, or a lane tag of a lane that the slice does not have; the word is dropped
   * - 1
     - ``MALFORMED_CODE``
     - a 15-bit window that matches no code length
   * - 2
     - ``TRUNCATED_LAYER``
     - a layer header that ends a layer of which fewer than ``BEATS`` beats were sent
   * - 3
     - ``CREDIT_OVERFLOW``
     - a credit that arrives while the counter is at 8 and no beat is sent
   * - 4
     - ``ORDER``
     - a code-table, codebook or residual word after the first lane or group word of its layer; the word is dropped

Link and stream format
----------------------

A link word moves on every rising edge at which ``lnk_valid`` and
``lnk_ready`` are both high. A beat of ``s_axis`` moves on every edge at which
``s_axis_tvalid`` and ``s_axis_tready`` are both high, and word j of the beat,
with the tag in ``s_axis_tuser[4j+3:4j]``, goes to slice j unless its tag is
``EMPTY``.

.. list-table::
   :header-rows: 1

   * - tag
     - name
     - data
   * - 0x0
     - ``EMPTY``
     - no word; not sent on the link
   * - 0x1 to 0x6
     - ``LANE0`` to ``LANE5``
     - 64 bits of one lane's code substream, bit 63 first
   * - 0x8
     - ``GROUP``
     - two group words, group 2m in bits [31:0] and group 2m+1 in bits [63:32]
   * - 0x9
     - ``RESIDUAL``
     - one residual vector, element i in bits [8i+7:8i]
   * - 0xA
     - ``HEADER``
     - layer header
   * - 0xB
     - ``CODEBOOK``
     - one codebook vector, element i in bits [8i+7:8i]
   * - 0xC
     - ``CODE``
     - one entry of the code table
   * - 0x7, 0xD to 0xF
     - unknown
     - dropped, ``UNKNOWN_TAG`` set

A beat whose eight tags are all ``CODEBOOK`` is a broadcast. Its words are
eight consecutive codebook vectors, and the spine sends word 0 to every slice,
then word 1, and so on, one word a cycle. T1 can take one more beat into its
skid entry, and ``s_axis_tready`` is then low until the spine sends word 7.
Broadcasts sent back to back are therefore taken one cycle apart, then one
every eight cycles. Any other beat with ``CODEBOOK`` tags sends each such word
to its own slice only.

Layer header (tag 0xA):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [23:0]
     - ``BEATS``
     - weight beats in the layer; 0 is an empty layer
   * - [31:24]
     - ``GROUP_BEATS_M1``
     - beats per group, minus one (1 to 256 beats)
   * - [63:32]
     - reserved
     - ignored

The header ends the previous layer, clears the code table (every limit and
offset to 0), and sets the codebook and residual write addresses to 0.

Code-table word (tag 0xC):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [3:0]
     - ``LENGTH``
     - code length L, 1 to 15; an entry with L = 0 is ignored
   * - [19:4]
     - ``LIMIT``
     - left-justified exclusive limit of the codes of length L, at most 0x8000
   * - [27:20]
     - ``OFFSET``
     - added to the L-bit code value, modulo 256, to give the index
   * - [63:28]
     - reserved
     - ignored

The decoder takes the first 15 bits of the lane's substream as a value P. The
code length is the smallest L whose ``LIMIT`` is above P. The index is
``(P >> (15 - L)) + OFFSET`` modulo 256, and L bits are consumed. When no
length matches, 15 bits are consumed, the index is 0 and ``MALFORMED_CODE``
is set. The low 15 - L bits of the ``LIMIT`` of length L must be 0, as they
are in every canonical code, because bits of P that have not yet arrived are
compared as zero. The flat 8-bit code is a table with one entry, L = 8, ``LIMIT`` =
0x8000 and ``OFFSET`` = 0.

Group word (32 bits, two in each ``GROUP`` link word):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [3:0]
     - ``RESIDUAL``
     - residual table entry of the group
   * - [11:4]
     - ``SCALE``
     - E8M0 scale of the group, sent with each beat
   * - [31:12]
     - reserved
     - ignored

Codebook words after a header are written to addresses 0, 1, 2 and so on,
modulo 256. Residual words are written to entries 0, 1, 2 and so on, modulo
16.

Order of words within a layer
-----------------------------

For each slice, a layer's words arrive in this order:

#. the layer header;
#. its code-table, codebook and residual words, in any order among themselves;
#. its group and lane words, in the order of their first use by a weight
   beat. A lane word is first used by the beat whose index begins in it, and a
   group link word by the first beat of its group 2m. The last word of a lane
   can hold only the end of the lane's final code, and it is first used by
   that code's beat. Words first used by the same beat come group word first,
   then lanes in ascending order.

Lane and group words beyond what the layer uses are dropped without an error.
A lane word that arrives after its lane has decoded every index of the layer
is such a word.

Weight bus
----------

``wt_data`` bits [64k+63:64k] hold lane k's eight weights, weight i in bits
[64k+8i+7:64k+8i], and bits [64 x LANES+7:64 x LANES] hold the group's scale.
A weight is the codebook element plus the residual element, both E4M3 as in
the OCP 8-bit floating point specification (OFP8), rounded to nearest even,
with a magnitude over 448 saturated to 448, and a NaN in either giving 0x7F.
The sum of x and -x is +0, and the sum of -0 and -0 is -0.

The slice holds a credit counter, 8 after reset, and sends a beat only while
it is above 0. A send takes one credit and a returned credit adds one. A
credit that arrives in the same cycle as a send leaves the count unchanged. A
credit that arrives while the count is 8 and no beat is sent is dropped and
sets ``CREDIT_OVERFLOW``.

APB registers
-------------

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5744_0100
     - identification
   * - 0x004
     - ``PLL_RUN``
     - RW
     - 0 (``rst_n``)
     - [0] ``RUN``, request to release the PLL from reset
   * - 0x008
     - ``PLL_CFG``
     - RW, guarded
     - 0x007F_0041 (``rst_n``)
     - [0] ``ENABLE``, [7:4] ``REF_DIV``, [23:16] ``FB_DIV``
   * - 0x00C
     - ``PLL_STATUS``
     - RO
     -
     - [0] ``HELD_IN_RESET``, [1] ``LOCKED``, [2] ``CORE_IN_RESET``
   * - 0x010
     - ``LAYERS``
     - RO
     - 0
     - beats accepted with ``s_axis_tlast`` high
   * - 0x100 + 0x10 n
     - ``SLICE_BEATS`` n
     - RO
     - 0
     - weight beats sent by slice n
   * - 0x104 + 0x10 n
     - ``SLICE_STALLS`` n
     - RO
     - 0
     - cycles in which ``stat_stall`` of slice n was high
   * - 0x108 + 0x10 n
     - ``SLICE_ERRORS`` n
     - RO
     - 0
     - [4:0] the ``stat_err`` bits of slice n

``PLL_RUN`` and ``PLL_CFG`` are reset by ``rst_n`` alone. A write to either of
them while ``rst_n``, as synchronized into the APB domain, is asserted is
refused with ``apb_pslverr`` and changes nothing. A write to ``PLL_CFG`` is
also refused unless ``RUN`` is 0 and ``HELD_IN_RESET`` reads 1. A write to a
read-only register, and any access to an unmapped address, completes with
``apb_pslverr`` and changes nothing; unmapped reads return 0. Bits outside
the fields read 0, and writes to them are ignored. The counters are 32 bits,
wrap, and are read through Gray-coded copies, so a read returns a value that
the counter held within the last four ``apb_pclk`` cycles. ``LAYERS``,
``SLICE_BEATS``, ``SLICE_STALLS`` and ``SLICE_ERRORS`` are cleared by the core
reset once the core clock runs. While it is stopped, after ``rst_n`` or a
clear of ``RUN``, they keep their values.

Where requests meet
-------------------

The table gives the outcome wherever two requests meet on one address or
resource.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - codebook load against codebook reads
     - the header drains every read of the old layer before the first codebook
       write, so no read sees a partly loaded codebook
   * - group page swap against the next page still loading, and a load into a
       page still being read
     - the beat waits for a group word that is not yet loaded, and the load
       waits until the reader has read the last word of the page, holding the
       link once both staging entries are full
   * - residual writes against reads of the running group
     - writes happen only in the setup phase, after the header's drain, and a
       later ``RESIDUAL`` word is dropped with ``ORDER``
   * - a credit returned in the same cycle as a send
     - the count is unchanged
   * - an APB write against a core update of a counter or status bit
     - the counters and status are read-only, so the write is refused with
       ``apb_pslverr`` and changes nothing
   * - lanes whose substreams end at different times
     - a beat leaves only when every lane holds its index, a lane that has
       decoded all its indices drops its later words, and the next header
       waits for every lane. When a lane runs dry early, the words that can
       no longer enter are dropped as *Specification*, section "Layers",
       states
   * - a core reset while a MAC cluster holds beats, and a credit in the first
       cycle after reset
     - the clusters take the same core reset from ``core_rst_n_out``, so both
       ends restart together with the counter at 8. A credit is ignored while
       the slice's ``rst_n`` is low, and one that arrives in the first cycle in
       which it is high is dropped and sets ``CREDIT_OVERFLOW``
   * - a divider write around the PLL's release
     - refused unless ``RUN`` is 0 and ``HELD_IN_RESET`` reads 1, and
       ``HELD_IN_RESET`` falls a full reference cycle before the release, so no
       write can be accepted after it

PLL (``npu_pll``)
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - description
   * - ``ref_clk``
     - in
     - reference clock
   * - ``rst``
     - in
     - reset, active high
   * - ``enable``
     - in
     - oscillator enable
   * - ``ref_div[3:0]``
     - in
     - reference divider
   * - ``fb_div[7:0]``
     - in
     - feedback divider; output period is ref period x ``ref_div`` / ``fb_div``
   * - ``clk_out``
     - out
     - core clock, 1.219 GHz at 4 and 127, low while in reset
   * - ``lock``
     - out
     - asynchronous, high once the output is stable
   * - ``VDD_PLL``, ``VSS``
     - supply
     - own 0.7 V rail, shared ground

The divider and enable inputs must change only while ``rst`` is high.
