Integration notes
=================

``wdec_top`` is handed to chip integration as a hard block of about
634 x 216 um with its own PLL. It needs a 38.4 MHz reference, an APB clock of
200 MHz, a scan clock of 100 MHz in test, two supply bumps for the PLL and the
core supplies on M9. Ports, registers and the PLL pins are in the document
*Interface*.

Clocks
------

The core clock is made inside the block, so the neighbours take it from the
block. Three outputs forward it, each taken after the core clock gate.

.. list-table::
   :header-rows: 1

   * - output
     - edge
     - clocks
   * - ``fabric_clk``
     - west
     - the memory fabric's registers that drive ``s_axis`` and take
       ``s_axis_tready``
   * - ``mac_clk_south``
     - south
     - the MAC clusters of slices 0 to 3
   * - ``mac_clk_north``
     - north
     - the MAC clusters of slices 4 to 7

Each forwarded clock is balanced to the mean clock arrival of the block's
port registers of its interface. The neighbour's registers on that interface
must be clocked from it, with a tree that the chip balances to the pin, so the
two ends see the same edge to within the skew that the budgets below allow.
The forwarded clocks stop while the PLL is in reset or unlocked and restart
with the core, and in ``shift`` they carry ``scan_clk``.

``apb_pclk``, ``pll_ref_clk`` and ``scan_clk`` are inputs and asynchronous to
the core clock. ``pll_ref_clk`` also feeds the PLL's reference pin directly,
so its jitter reaches the core clock.

Resets
------

- ``rst_n`` resets the core and the PLL control. It is asserted
  asynchronously and may be released at any time. The PLL stays in reset after
  the release until software sets ``RUN`` in ``PLL_RUN``.
- ``apb_presetn`` resets the APB interface alone. The PLL, the core and the
  weight traffic keep running through it.
- ``core_rst_n_out`` is the core reset, from a flop on the core clock. It is
  low while ``rst_n`` is low, while the PLL is in reset (``RUN`` cleared or
  never set), and until a few core clock edges after lock. The MAC clusters
  and the fabric's stream registers must be reset by it, so that both ends of
  every weight bus and of the stream restart together. A cluster must not
  return a credit after this reset before it has received a beat, because the
  block restarts holding all eight credits. Each slice takes its reset from a
  flop one cycle behind ``core_rst_n_out``, so a credit in the first cycle
  after ``core_rst_n_out`` rises is ignored, and a later unpaid credit is
  dropped and sets ``CREDIT_OVERFLOW``.

A typical start is to release ``rst_n``, write ``PLL_CFG`` if the default
(``REF_DIV`` = 4, ``FB_DIV`` = 127, enable on) does not suit, set ``RUN`` and
poll ``PLL_STATUS`` until ``LOCKED`` is 1 and ``CORE_IN_RESET`` is 0.

Rate
----

Each slice meets the required seven weights per lane per cycle on random
indices when every group spans two or more beats. Groups of a single beat need
a ``GROUP`` link word every second beat and bring a slice below that rate, as
the specification's section "Conflict scheduler and codebook" shows, so the
encoder should not use them where the rate matters.

Port budgets at the top
-----------------------

Every budget below is outside the block and counts from the mean clock
arrival at the block's port registers of that interface, which is the edge
that the forwarded clock carries.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``s_axis_tvalid`` in, ``s_axis_tready`` out
     - ``core_clk`` (``fabric_clk``)
     - 369 ps
   * - ``wtN_data``, ``wtN_valid`` out, ``wtN_credit`` in
     - ``core_clk`` (``mac_clk_south``, ``mac_clk_north``)
     - 287 ps
   * - APB inputs and outputs
     - ``apb_clk``
     - 2.5 ns each way
   * - ``psum_in`` to ``psum_out``
     - none
     - 180 ps from input pin to output pin inside the block
   * - ``scan_in``, ``scan_en``, ``scan_out`` in ``shift``
     - ``scan_clk``
     - 3.0 ns each way

``rst_n`` and ``scan_mode`` are asynchronous or static and have no budget.
The partial sums pass through the block unregistered on M7 with repeaters in
the spine, so the chip must budget them as a combinational path of 180 ps.

The slice's own port budgets are derived from these figures and the top's
floorplan and are added here with the slice constraints.

PLL supply
----------

The PLL runs from ``VDD_PLL`` at 0.7 V and draws 3 mA. ``VDD_PLL`` comes from
two dedicated bumps above the PLL at the east end of the spine and is never
joined to VDD. The PLL shares ``VSS`` with the core. The static drop on
``VDD_PLL`` is limited to 2%, 14 mV, so the package and bump path must leave
room for it.

Slice port budgets
------------------

The slice is timed alone against budgets that stand for the top around it.
Each budget is the time outside the slice, counted like the top's from the
mean clock arrival at the slice's port registers. The top's tree drives every
slice's ``clk`` pin early by the slice's own latency, so the slice registers
and the spine registers see the same mean edge, and the trunk keeps the port
registers of one interface within 5% of the period (41 ps) of that mean. Every
budget below therefore carries 41 ps of skew besides the logic and wire that
the top puts on the path.

The top's share is sized from the floorplan and from slow-corner delays of the
kit's cells (clock to output of a flip-flop 80 ps, a BUFx4 driving the 10 fF
port load 62 ps, a lightly loaded buffer 40 to 45 ps, setup 35 ps). The rest
of the period, less 25 ps of setup uncertainty, is left to the slice.

- Link inputs. The edge station's output flops (T3) sit in the spine right at
  the slice's north pins. Outside the slice there is their clock to output,
  one buffer that repair may add and a few micrometres of wire, 80 + 45 + 5 +
  41 = 171 ps in all. The budget is 180 ps. ``rst_n`` also comes from a flop of the
  top beside the slice and gets the same budget.
- ``lnk_ready``. The edge station uses it as the load enable of its output
  register and, through its push and pop logic, of its two spare entries,
  about 200 flops in all. Outside the slice there are three levels of buffers
  (135 ps), the enable and push logic (60 ps), the hold multiplexer (40 ps),
  setup (35 ps) and the skew, 311 ps in all. The budget is 400 ps, because the
  slice needs only its flop's clock to output and a port buffer inside.
- Weight bus outputs. ``wt_data`` leaves the slice's south pins, crosses the
  5 um edge band and is buffered there to the top's pin, which has 287 ps
  outside. ``wt_valid`` also passes the top's gate with the synchronized core
  reset. That gives 287 + 62 + 5 + 30 + 41 = 425 ps, and 430 ps for the bus.
- ``wt_credit``. The top pin has 287 ps outside, then an input buffer in the
  edge band and the wire to the slice pin, 287 + 45 + 5 + 41 = 378 ps. We
  allow 380 ps.
- Status outputs. ``stat_beat`` and ``stat_stall`` feed the status counters in
  the spine, where each one enables a 32-bit Gray counter, and ``stat_err``
  feeds the APB synchronizers. The budget is 450 ps, which covers up to about
  150 um of buffered wire, the counter's enable tree and setup.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - outside the slice (ps)
     - left inside (ps)
   * - ``lnk_data``, ``lnk_tag``, ``lnk_valid``
     - in
     - 180
     - 615
   * - ``lnk_ready``
     - out
     - 400
     - 395
   * - ``rst_n``
     - in
     - 180
     - 615
   * - ``wt_data``, ``wt_valid``
     - out
     - 430
     - 365
   * - ``wt_credit``
     - in
     - 380
     - 415
   * - ``stat_beat``, ``stat_stall``, ``stat_err``
     - out
     - 450
     - 345

The minimum delays are 0, so the slice meets hold on every input without help
from the top's clock to output. ``scan_en`` stands still in ``func``. The top
bounds it at one period from its own port to every scan enable, flat. The
trunk to the western slices takes about 290 ps of that, so the slice bounds
its own part at 440 ps from its port; with a whole period, the slice's tree
took 560 ps and the flat path missed by 98.3 ps. ``scan_in`` stands
still too, but is timed against the clock of its chain, because the layout
repairs hold with the functional constraints alone and the chain inputs need
that repair in ``shift``. The slice gives its ``scan_in`` 400 ps outside; the
top gives its own ``scan_in`` ports 150 ps, which leaves the scan trunk across
the die to the western slices the rest of the slice's share. In ``shift`` every port has 3.0 ns
outside against ``scan_clk``, as at the top.

The same numbers stand in the slice's constraints and in its sign-off
configuration. When the top is placed, its own timing against the slice's
timing view shows whether the top kept to its share, and a budget that proves
too tight moves here first.

Slice views
-----------

``make slice-views`` writes the slice's hand-off views from its routed
database: a LEF whose obstructions leave the top every third M6 track, the
via-stack positions and the pins, and a Liberty view for each of SS, TT and
FF, each written in a session with that corner alone and from the slice's
functional constraints without ``set_driving_cell``. The views are written
with ``scan_mode`` free, so that they carry the scan inputs' checks and the
scan outputs' arcs for the top's ``shift`` mode; the top's functional
constraints hold the slices' ``scan_out`` pins at 0, as the slice's
chain-end gates do. The netlist and SPEF are the flow's final ones
(``6_final.v``, ``6_final.spef``), and the GDS is ``build/slice/final.gds``.

