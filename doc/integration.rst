Integration notes
=================

``wdec_top`` is handed to chip integration as a hard block of
691.20 x 235.98 um with its own PLL. It needs a 38.4 MHz reference, an APB
clock of 200 MHz, a scan clock of 100 MHz in test, two supply bumps for the
PLL and the core supply bumps on M9. Ports, registers and the PLL pins are in
the document *Interface*.

Outline
-------

The block holds eight slices in two rows of four, with the spine between the
rows. Slices 0 to 3 form the south row from west to east and are placed R0.
Slices 4 to 7 form the north row and are mirrored (MX), so every weight bus
faces its own edge. The PLL sits at the east end of the spine.

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
     - how it is set
   * - die
     - 691.200 x 235.980
     - the columns and rows below
   * - slice
     - 164.160 x 82.080
     - the slice's own outline
   * - channel between slice columns
     - 9.936, 9.936 and 10.368 from west to east
     - 10 um goal, each column rounded up to the 0.432 um grid on which the
       site width and the M5 pitch meet, so the slice pins fall on the top's
       M5 tracks
   * - spine
     - 61.440
     - 56 um at least (the PLL's 36 um, its 6 um halo on both sides and an
       8 um routing path), stretched until the mirrored north row's via
       stacks fall on the same M8 straps as the south row's
   * - edge bands, south and north
     - 5.130 and 5.250
     - 5 um goal for the port buffers of the weight buses and partial sums,
       in whole rows
   * - end margins, west and east
     - 2.160 each
     - 2 um goal, on the column grid
   * - PLL
     - 48 x 36, with a 6 um cell-free halo
     - at the spine's east end, its halo ending at the east edge of the
       eastern slice column, centred in the spine's height, pins on its west
       side

In run top-18 the south row lies at y = 5.130 to 87.210 um, the spine at
87.210 to 148.650 um and the north row at 148.650 to 230.730 um. The PLL's
origin is at (634.986, 99.360) um, a multiple of 2.16 um in y, where its M4
pins fall on M4 tracks.

The slices route signals on M1 to M6 and leave every third M6 track free
across their area. The top routes signals on M1 to M7 and power on M8 and M9,
and no routing below M8 passes over the PLL.

Pins
----

Every port stands on one edge, as the floorplan check and the pin placement
both hold it.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - placement
   * - west
     - ``s_axis_*``, ``fabric_clk``
     - M4 and M6 within the spine's height, ``fabric_clk`` in the middle of
       the group
   * - north
     - ``wt4_*`` to ``wt7_*``, ``psum_in``, ``mac_clk_north``
     - weight pins on M5 straight across the band from their slice pins,
       ``psum_in`` on M7, ``mac_clk_north`` on M5 at the middle channel
   * - south
     - ``wt0_*`` to ``wt3_*``, ``psum_out``, ``mac_clk_south``
     - as on the north edge, ``psum_out`` on the same M7 tracks as
       ``psum_in``
   * - east
     - ``apb_*``, ``pll_ref_clk``, ``rst_n``, ``core_rst_n_out``, ``scan_*``
     - M4 and M6 within the spine's height

Bit i of ``psum_in`` and ``psum_out`` share one M7 track, so each bit runs
straight across the die. The M7 tracks over the PLL and its halo carry no
partial sum. Run top-18 places 3866 pins.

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
     - the MAC clusters of slices 0 to 3 (weight buses ``wt0`` to ``wt3``)
   * - ``mac_clk_north``
     - north
     - the MAC clusters of slices 4 to 7 (weight buses ``wt4`` to ``wt7``)

The neighbour's registers on each interface must be clocked from its
forwarded clock, with a tree that the chip balances to the pin. The forwarded
clocks stop while the PLL is in reset or unlocked and restart with the core.
The last high phase before a stop can be cut short, and ``core_rst_n_out``
falls in the same instant. In ``shift`` they carry ``scan_clk``.

``apb_pclk``, ``pll_ref_clk`` and ``scan_clk`` are inputs and asynchronous to
the core clock. ``pll_ref_clk`` also feeds the PLL's reference pin directly,
so its jitter reaches the core clock.

Forwarded clocks
~~~~~~~~~~~~~~~~

Each forwarded clock leaves from a buffer placed at its port. The buffer is
fed from the core clock tree at a tap chosen so that the port sees the mean
clock arrival of its interface's port registers. For ``fabric_clk`` these are
the stream input registers. For each MAC clock they are the weight-bus
registers of its row, which the clock tree step takes as the mean of the
row's slice clock pins plus the slice's own tree, as its timing view gives
it. The clock tree step moves the buffer's
input up the tree while the port is more than 10 ps late, and puts pad
buffers ahead of it while the port is more than 10 ps early.

The port must stay within 41 ps (5% of the period) of its aim at SS and at FF
in ``func``. The flat clock check (``make check-clocks-top``) measures it
across both levels, with each slice's netlist and parasitics linked in. A
positive offset means that the port sees the edge after its interface's
registers do.

Run top-18 gave these figures (ps):

.. list-table::
   :header-rows: 1

   * - clock
     - SS arrival
     - SS aim
     - SS offset
     - FF arrival
     - FF aim
     - FF offset
   * - ``fabric_clk``
     - 579.3
     - 587.5
     - -8.2
     - 352.4
     - 361.7
     - -9.4
   * - ``mac_clk_south``
     - 563.3
     - 573.9
     - -10.6
     - 340.6
     - 337.2
     - +3.3
   * - ``mac_clk_north``
     - 565.0
     - 573.8
     - -8.8
     - 343.0
     - 337.3
     - +5.8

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
  every weight bus and of the stream restart together. Each of them asserts
  its reset from ``core_rst_n_out`` asynchronously and releases it through a
  synchronizer of its own on its forwarded clock, so the release needs no
  one-cycle path across the chip. The pin is on the east edge, and the
  fabric's stream registers and the clusters of slices 0 and 4 are up to
  725 um from it. The restart rules below still hold, because a consumer
  still in reset returns no credit and sends no stream beat. A cluster must not
  return a credit after this reset before it has received a beat, because the
  block restarts holding all eight credits. Each slice takes its reset from a
  flop one cycle behind ``core_rst_n_out``, so a credit in the first cycle
  after ``core_rst_n_out`` rises is ignored, and a later unpaid credit is
  dropped and sets ``CREDIT_OVERFLOW``.

Start and stop
~~~~~~~~~~~~~~

The *Specification*, sections "Resets" and "PLL control", gives the detail.
For the integrator the start is:

#. Hold ``rst_n`` and ``apb_presetn`` low at power-up, with ``pll_ref_clk``
   and ``apb_pclk`` running. ``rst_n`` puts the PLL in reset at once, so the
   core clock and the forwarded clocks are stopped and ``core_rst_n_out`` is
   low.
#. Release ``apb_presetn`` and ``rst_n``. Each is released through a
   synchronizer in its own domain. Writes to ``PLL_RUN`` and ``PLL_CFG`` are
   refused with ``apb_pslverr`` until the APB domain's copy of ``rst_n`` is
   released, so a refused write must be repeated.
#. Write ``PLL_CFG`` if the reset value 0x007F_0041 (``ENABLE`` = 1,
   ``REF_DIV`` = 4, ``FB_DIV`` = 127, 1.219 GHz) does not suit. The write is
   accepted only while ``RUN`` is 0 and ``HELD_IN_RESET`` reads 1.
#. Set ``RUN`` in ``PLL_RUN``. The PLL's reset sequencer, on ``pll_ref_clk``,
   keeps the PLL in reset for at least four reference cycles, clears
   ``HELD_IN_RESET`` and releases the PLL one reference cycle later.
#. The PLL locks. The lock is synchronized onto the core clock, the core
   clock gate opens, and the core reset is released a few core clock edges
   later. ``core_rst_n_out`` rises, and the slices leave reset one cycle after
   it.
#. Poll ``PLL_STATUS`` until ``LOCKED`` is 1 and ``CORE_IN_RESET`` is 0. The
   stream can then start, with the first layer header of every slice.

To stop the core, software clears ``RUN``. The sequencer puts the PLL in
reset, which asserts the core reset and ``core_rst_n_out`` with it, and sets
``HELD_IN_RESET`` once the PLL reset is asserted. The core clock therefore
stops only while the core is in reset. A restart begins again at step 3.

``RUN`` must keep a written value for at least three reference cycles
(78 ns), and ``PLL_STATUS`` shows its effect only after that. A clear during
the start takes effect once the start has completed. After scan test the
block starts as at power-up, from step 1 (section "Scan").

Rate
----

Each slice meets the required seven weights per lane per cycle on random
indices when every group spans two or more beats. Groups of a single beat need
a ``GROUP`` link word every second beat and bring a slice below that rate, as
the *Specification*, section "Conflict scheduler and codebook", shows, so the
encoder should not use them where the rate matters.

Port budgets at the top
-----------------------

Every budget below is the time outside the block, with a minimum of 0. The
constraints count each one from the clock arrival at the block's register
nearest the mean arrival of that clock's registers, the reference that the
sign-off's ``at_mean_arrival`` picks. The forwarded clock of each interface
is aimed at the mean of that interface's port registers, and the flat clock
check holds the port registers of one interface within 41 ps of their mean
at SS and at FF (in run top-18 at most 20.0 ps at SS, on each weight bus,
and 30.3 ps at FF, on ``wt3`` and ``wt7``).

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - budget outside the block
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``s_axis_tvalid`` in, ``s_axis_tready`` out
     - ``func``
     - ``core_clk`` (``fabric_clk``)
     - 369 ps
   * - ``wtN_data``, ``wtN_valid`` out, ``wtN_credit`` in
     - ``func``
     - ``core_clk`` (``mac_clk_south``, ``mac_clk_north``)
     - 287 ps
   * - APB inputs and outputs
     - ``func``
     - ``apb_clk``
     - 2.5 ns each way
   * - ``scan_in[33:0]``, ``scan_in[34]``, ``scan_in[35]``
     - ``func``
     - ``core_clk``, ``apb_clk``, ``ref_clk``
     - 150 ps
   * - ``psum_in`` to ``psum_out``
     - both
     - none
     - 180 ps from input pin to output pin inside the block
   * - every clocked port, scan ports included
     - ``shift``
     - the shift clock of its registers
     - 3.0 ns each way

``core_rst_n_out`` has no budget outside the block, because each consumer
synchronizes its release (section "Resets"). The block's constraints time
the port with the weight buses' 287 ps outside, as a bound on its own side.
The partial sums pass through the block unregistered on M7 with repeaters in
the spine, so the chip must budget them as a combinational path of 180 ps.

``scan_in`` stands still in ``func``, but it is timed against the clock of
its chain so that the layout repairs its hold for ``shift``. Its 150 ps only
keeps the scan trunks short. ``scan_en`` also stands still in ``func`` and is
bounded at one period (820 ps) from its port to every scan enable, flat. In
``shift`` it is held at 1. ``rst_n`` and ``apb_presetn`` are asserted
asynchronously and have no budget outside, and ``scan_mode`` is static.

PLL supply and bumps
--------------------

The PLL runs from ``VDD_PLL`` at 0.7 V and draws 3 mA. ``VDD_PLL`` is a net
of its own, from two bumps to the PLL's M8 supply pins, and is never joined to
VDD. The PLL shares ``VSS`` with the core. The static drop on ``VDD_PLL`` is
limited to 2% (14 mV), so the package and bump path must leave room for it;
the sign-off reads 0.43% on run top-18.

.. list-table::
   :header-rows: 1

   * - item
     - as built
   * - ``VDD_PLL`` straps
     - two M9 straps, 1.92 um wide, at x = 651.08 and 671.08 um over the PLL,
       midway between the core's M9 straps
   * - ``VDD_PLL`` bumps
     - one on each strap at the PLL's middle height, 15 um pads
   * - core M8 straps
     - VDD and VSS each every 9.6 um on the rows of the slices' via stacks,
       1.92 um wide; each stack keeps four cut rows (two in the spine)
   * - band straps
     - in each edge band a VSS strap of the regular pattern and a VDD strap of
       0.4 um on the slice row's outer edge (y = 5.13 and 230.73 um), 1.24 um
       from the straps beside it
   * - core M9 straps
     - VDD and VSS each every 20 um, 1.92 um wide
   * - core bumps
     - every 40 um in both directions on the M9 straps. VDD columns at
       x = 6.08 + 40k um and rows at y = 37.93 + 40k um, so that a VDD row
       lies on the midline between the slice rows. VSS columns 10 um east of
       the VDD columns and rows half a pitch away (y = 17.93 + 40k um)
   * - extra VSS column
     - x = 676.08 um along the east edge, where the slices' eastern SRAM
       columns draw and the last regular VSS column (656.08 um) is more than
       half a pitch short of the core's edge
   * - clearance
     - no core bump centre within 20 um of a ``VDD_PLL`` bump

The bump list is written by the top's power grid step for the sign-off's drop
analysis, and the sign-off checks that the committed copy equals the one just
built. The core's M8 straps keep off the PLL, and the core's M9 VSS straps
that cross it take its ground.

PLL views
---------

The clocking team's PLL comes as the views below, all in ``views/pll/``.

.. list-table::
   :header-rows: 1

   * - view
     - contents
     - read by
   * - LEF (``npu_pll.lef``)
     - 48 x 36 um outline, signal pins on M4 at its west edge, ``VDD_PLL``
       and ``VSS`` on M8, obstructions
     - the top's layout, the floorplan check, the PLL checks and the
       sign-off's macros check
   * - Liberty (``npu_pll_ss.lib``, ``npu_pll_tt.lib``, ``npu_pll_ff.lib``)
     - pins, capacitances and the 20 fF limit on ``clk_out``, one corner each
     - timing: the layout's repairs (SS and FF), the sign-off's slack at every
       corner, flat timing and the top's timing views
   * - simulation model (``npu_pll.sv``)
     - reset, lock and output period from the dividers
     - the testbenches, the four-state run, the scan shift simulation and
       the sign-off's gate-level simulation
   * - LVS netlist (``npu_pll.cdl``)
     - the subcircuit's pins, with no devices
     - lvs. The sign-off's lvs takes the PLL as a black box and compares its
       pins, so it reads no netlist of the PLL, and no check reads this file
       yet

Scan
----

The top has 36 chains. Chain 4n + k runs through chain k of slice n
(n = 0 to 7, k = 0 to 3) and holds no flop of the top. Chains 32 to 35 hold
the top's own registers, one clock domain each. ``scan_mode`` is 1 in every
test mode and makes the three clock muxes select ``scan_clk``. ``scan_en`` is
1 while the chains shift. In ``func`` every ``scan_out`` is held at 0.
``PLL_RUN`` and ``PLL_CFG`` are on chain 34, and the PLL sequencer, which is
cleared by ``rst_n`` alone, is clocked by ``scan_clk`` in ``shift``. To leave
test mode, ``rst_n`` must be low while ``scan_mode`` falls, and the block
then starts as at power-up. Otherwise the PLL can start on shifted bits.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - contents
     - shift clock
   * - 4n, 4n + 1, 4n + 2
     - 1909 each
     - chain k of slice n
     - ``scan_clk`` through the core clock mux and trunk
   * - 4n + 3
     - 1910
     - chain 3 of slice n
     - ``scan_clk`` through the core clock mux and trunk
   * - 32
     - 3094
     - the top's core flops, west half
     - ``scan_clk`` through the core clock mux
   * - 33
     - 3095
     - the top's core flops, east half
     - ``scan_clk`` through the core clock mux
   * - 34
     - 1223
     - the APB flops
     - ``scan_clk`` through the APB clock mux
   * - 35
     - 2
     - the reference-clock flops
     - ``scan_clk`` through the reference clock mux

The lengths are those of the routed netlists of runs slice-11 and top-18, as
the scan shift check traces them (68,510 flops in all, 7637 a slice). The
longest chain, 3095 flops, takes about 31 us to load at 100 MHz. The scan
shift simulation on the same netlists passed every chain with no wrong bit.
The asynchronous flops (reset synchronizers, the lock synchronizer, the PLL
reset flop and the sequencer's status flop) stay off the chains, and no chain
ends on a synchronizer's first stage.

Slice port budgets
------------------

The slice is timed alone against budgets that stand for the top around it.
Each budget is the time outside the slice, counted from the clock arrival at
the slice's register nearest the mean arrival of its registers, as at the
top. The top's tree drives every slice's ``clk`` pin early by the slice's own
latency, so the slice registers and the spine registers see the same mean
edge, and the trunk keeps the port registers of one interface within 5% of the
period (41 ps) of that mean. Every budget below therefore carries 41 ps of
skew besides the logic and wire that the top puts on the path.

The top's share is sized from the floorplan and from slow-corner delays of the
kit's cells (clock to output of a flip-flop 80 ps, a BUFx4 driving the 10 fF
port load 62 ps, a lightly loaded buffer 40 to 45 ps, setup 35 ps). The rest
of the period, less 25 ps of setup uncertainty, is left to the slice.

- Link inputs. The edge station's output flops (T3) sit in the spine right at
  the slice's north pins. Outside the slice there is their clock to output,
  one buffer that repair may add and a few micrometres of wire, 80 + 45 + 5 +
  41 = 171 ps in all. The budget is 180 ps. ``rst_n`` also comes from a flop
  of the top beside the slice and gets the same budget.
- ``lnk_ready``. The edge station uses it as the load enable of its output
  register and, through its push and pop logic, of its two spare entries,
  about 200 flops in all. Outside the slice there are three levels of buffers
  (135 ps), the enable and push logic (60 ps), the hold multiplexer (40 ps),
  setup (35 ps) and the skew, 311 ps in all. The budget is 400 ps, because the
  slice needs only its flop's clock to output and a port buffer inside.
- Weight bus outputs. ``wt_data`` leaves the slice's pins, crosses the edge
  band (5.13 um on the south, 5.25 um on the north) and is buffered there to
  the top's pin, which has 287 ps outside. ``wt_valid`` also passes the top's
  gate with the synchronized core reset. That gives 287 + 62 + 5 + 30 + 41 =
  425 ps, and 430 ps for the bus.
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
   * - ``scan_in``
     - in
     - 400
     - 395

The minimum delays are 0, so the slice meets hold on every input without help
from the top's clock to output. ``scan_en`` stands still in ``func``. The top
bounds it at one period from its own port to every scan enable, flat. The
trunk to the western slices takes about 290 ps of that, so the slice bounds
its own part at 440 ps from its port. With a whole period the slice's tree
took 560 ps and the flat path missed by 98.3 ps (*Slice, third pass*).
``scan_in`` stands still too, but is timed against the clock of its chain,
because the layout repairs hold with the functional constraints alone and the
chain inputs need that repair in ``shift``. The slice gives its ``scan_in``
400 ps outside, and the top gives its own ``scan_in`` ports 150 ps, which
leaves the scan trunk across the die to the western slices the rest of the
slice's share. In ``shift`` every port has 3.0 ns outside against
``scan_clk``, as at the top.

The budgets in the table stand both in the slice's constraints and in its
sign-off configuration. The 440 ps bound on ``scan_en`` stands in the
constraints alone. When the top is placed, its own timing against the slice's
timing view shows whether the top kept to its share, and a budget that proves
too tight moves here first.

Hand-off views
--------------

``make views`` writes the hand-off views of both levels from their final
layouts as they stand, into ``build/views/wdec_slice/`` and
``build/views/wdec_top/``. It never reruns a layout, and it stops when a level
has no final layout.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``<level>.gds``
     - the final layout
   * - ``<level>.lef``
     - the abstract. The slice's obstructions leave the top every third M6
       track and the via-stack positions, with its pins. The top's close
       every metal up to M9 but for the pins, each pin cleared by a wide
       shape's spacing, and its supply pins are the M9 straps of VDD, VSS
       and ``VDD_PLL``
   * - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing views at SS, TT and FF, each written in a session with that
       corner alone, from the functional constraints without
       ``set_driving_cell``
   * - ``<level>.v``
     - the final netlist, without fill, taps and other cells with no logic,
       and without supply pins
   * - ``<level>_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics of the final layout, one file a corner, extracted by
       OpenROAD from the final DEF with the platform's rules and via
       resistances, as the sign-off's timing extracts it (from release
       1.4; the slice's timing views read the same extraction)
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - each mode's constraints, read on the final netlist and parasitics
       with the tree built and both corners loaded, and written out by the
       router's timer, so that they stand alone with no file sourced. The
       clocks are propagated, and every port budget names its reference
       register as a pin of the netlist
   * - ``views.txt``
     - the manifest, each file with its size and SHA-256, written only when
       every file is there and not empty

The constraints are written by the router's timer, which times through the
ASAP7 clock gates in ``shift`` as the layout's stages and the sign-off do.
There ``scan_mode`` holds the gates' test enables at 1, and the open timer
passes no rising edge through them. Written by the open timer, the top's
``shift`` view had named ``u_clock_reset.u_lock_sync.first_stage``, which is
clocked ahead of the core clock gate and trunk, as the reference of the core
scan budgets. It now names a core register
(``u_link_5.u_station.spare_data[0][19]`` on top-18, in both modes).

``make views`` then checks the constraints of each level and mode in the
router's timer (``VIEWS_TIMER``, OpenROAD where the tools' make include names
no router). The view is read alone on the views' netlist and parasitics in a
fresh session, and the project's constraints are read in another with the
tree built, as the final report reads them. Both sessions load the slow and
fast corners, as the writer does, so that ``at_mean_arrival`` takes the same
register in both. The ports are grouped by interface and clock, one group
for each budget statement or part of one (``lnk``, ``wt``, ``s_axis``,
``wt0`` to ``wt7``, ``apb``, the scan chains of each clock and so on). The
worst setup slack at SS
and the worst hold slack at FF of each group's inputs and outputs must agree
within 1 ps, every group must have a path in both sessions, and a port must
have a budget with its reference pin in both or in neither. No group is
waived, in ``shift`` either. Each view must also be read and linked without
an error by the open timer (``sta``), with the same budgets and reference
pins, but its slack is not compared.
``make views-check-slice`` runs the slice's part alone after its layout, which
CI can call, and ``make views-check-top`` the top's. ``make
views-check-slice-damaged`` and ``views-check-top-damaged`` pass only when the
check fails both on the functional constraints that release 1.0 wrote, which
lack the reference pins, and on the newly written ones with their reference
pins taken off.

The views have these known limits:

- The top's timing views declare ``core_clk`` as generated from
  ``pll_ref_clk`` at the PLL's reset divider ratio (127/4), because a clock
  that starts inside the block gives its ports no arcs. The PLL has no arc,
  so the core clock's edge is taken at the edge of ``pll_ref_clk`` at the
  port, and every core arc counts from ``pll_ref_clk``.
- The top's timing views are functional. The forwarded clocks and
  ``scan_out`` carry no arcs, and ``scan_in`` and ``scan_en`` carry only their
  functional checks. Shift timing needs the netlist, the parasitics and the
  shift constraints.
- The slice's timing views are written with ``scan_mode`` free, so that they
  carry the scan arcs for the top's ``shift``. The top's functional
  constraints hold the slices' ``scan_out`` pins at 0, as the slice's
  chain-end gates do.
- The three SPEF files of a level are equal, because the kit has one set of
  extraction rules.
- Each budget names one reference register for both corners, the one nearest
  the mean clock arrival at SS and FF together, as the layout's stages take
  it. The project's constraints read with one corner alone, as the sign-off
  reads them, take the register nearest that corner's mean. In the router's
  timer that register shares a different part of the tree with the port
  registers, and the clock reconvergence credit changes with it. Against
  such single-corner sessions the views of slice-5 and top-12 differed by up
  to 22.65 ps (top ``shift``, ``scan_core`` outputs, setup), 15.56 ps
  (``core_rst_n_out``, setup) and 11.55 ps (slice ``lnk`` and ``stat``
  outputs, hold). The check loads both corners and does not see this.
- The reference pins are those of the final netlist, so the constraints hold
  for this layout only.
- In ``shift`` the open timer still clocks no register behind a clock gate,
  so its slack on the shift views means nothing for the core and slice
  registers.
- Paths through the SRAMs are estimates, since the SRAMs have typical timing
  views only.

Coupling
--------

The sign-off times both levels on OpenRCX's extraction with every coupling
capacitance taken to ground once, and no switching neighbour moves an edge.
We read both levels again on their routed layouts with the couplings doubled
for setup at SS, as for neighbours that switch against the net, and left out
for hold at FF (``make slice-coupling``, ``make top-coupling``). Each
level's post-route repair reads its extraction that way too, and the top
reads OpenROAD's extraction of its routed DEF, the sign-off's own.

- Slice (slice-11): every endpoint meets, setup +3.5 ps and hold +11.4 ps,
  in both modes. The slice keeps the router's noise cures.
- Top (top-18): every endpoint meets, setup +15.0 ps (func) and +48.3 ps
  (shift), hold +7.0 ps (func) and +5.1 ps (shift). The links keep
  +71.8 ps of setup. The top runs without the router's noise cures, and the
  router's own crosstalk terms still fail it (setup -181.6 ps, hold
  -32.7 ps in func) on delays that the extraction does not bear out.
- Top over the slices (``make top-slice-coupling``): the top extracted with
  the slices' M5 and M6 wires beside its own. 1,021 top nets run over the
  slices, 976 of them partial sums, and 26.0% of their capacitance couples
  to slice wires, at most 43.8% of one net. Against the top alone on the
  same extraction, the slices' wires cost at most 12.6 ps (partial sums,
  which keep +50.3 ps) and turn no endpoint negative (top-18). The slices'
  own paths with the top's wires as their neighbours were not read.

That reading needs an extraction that lists couplings across layers by net
pair, where the flow's extraction takes them to ground. Doubling those
couplings as well fails the top alone on top-18 by 28.2 ps of setup in func
on 16 ends (hops from one beat flop of T1 to the FIFOs of links 1 to 4 and
7, one hop from link 4's FIFO to its station, three stream input ports and
one path inside T1), and by 0.1 ps of hold in func and 1.9 ps in shift on
stream input ports (``s_axis_tdata[30]`` and ``[114]``). The integrator
should time the spine's link stages and stream input with the chip's
crosstalk analysis, which counts those couplings as it sees fit.

What stays open
---------------

The open items stand with their figures in the sign-off's pending list
(``signoff/pending``), and the README sums them up in its section "What is
closed and what is open".
