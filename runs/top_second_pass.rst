Top, second pass
================

The slice grew to 163.62 x 81.81 um so that its routed utilization lands near
60%, and the top was planned again around it. The die is now
688.932 x 235.980 um (aspect 2.92), with 10.044 um channels, a 61.98 um spine
and the PLL at (632.772, 99.900) um. Rows and coordinates are now read from
the slice LEF and the block's rows, since the first scripts assumed a whole
number of rows in the spine and stopped when the slice changed.

Placement
---------

The first placement with the new slice missed setup by 499.9 ps. Two causes
were found in the paths.

- ``scan_en`` reached the western slices 82 ps late against its 820 ps bound,
  because the slice's own view spends about 466 ps (now 514 ps) on its buffer
  tree. The scan enable and each slice's ``scan_in`` now run on placed
  trunks of BUFx12f repeaters at most 90 um apart along the spine, which
  leaves +33 ps at ``u_slice_0`` and +220 ps at ``u_slice_7``.
- ``scan_in[35]`` starts the chain of reference-clock flops, but the
  constraints timed every ``scan_in`` against the core clock, so the path into
  ``u_pll_sequencer.u_run_sync.first_stage/SI`` could never be met. Each
  ``scan_in`` is now timed against the clock of the chain that it starts.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - register to register (ps)
     - hold at FF (ps)
     - cells
   * - new slice, first scripts
     - stopped in the repeater script
     -
     -
     -
   * - rows from the LEF
     - -499.9
     - -32.2
     - +10.9
     - 32,949
   * - trunks, chain heads
     - -498.0 (``scan_in[35]`` only)
     - +10.4
     - +12.2
     - 32,821
   * - top-3: scan inputs by chain clock
     - -0.0
     - +12.3
     - +15.7
     - 32,856

Clock tree
----------

Hold at FF first ended at -43.1 ps after 7,425 hold buffers. The worst path
was ``s_axis_tdata[411]`` into ``skid_data[411]``: the mean arrival at FF was
358.5 ps but that register was clocked at 420.2 ps. The slices were balanced
to the top's registers at SS only, and the slice's own tree shrinks from
288.7 ps at SS to about 101 to 153 ps at FF, far more than the top's SLVT
delay chain does, so at FF the slice registers pull the mean early. With an
RVT delay chain ahead of the top's register tree, which scales with the
corner more like the slice's tree, hold at FF is +10.1 ps after 6,659 hold
buffers. Insertion is at most 647.3 ps at SS against the 650 ps limit, and the
stream registers lie within -4.1 and +3.3 ps of their mean.

Routing
-------

Global routing of that database left 4 tracks of overflow on 4 edges. Every
slice pin was reached, but detailed routing ended with 216 shorts on M6 at a
9.6 um pitch in y, next to the slices' via stacks. The router also wrote the
wide-wire rule of the scan and clock trunks as tapers at minimum width, so
their timing at placement is optimistic. ``top-final`` was not run.

Placement on the routed slice
-----------------------------

The slice then grew to 164.16 x 82.08 um (its second pass), and the top was
placed on its routed abstract, on a die of 691.200 x 235.980 um. The scan
inputs into ``u_slice_0`` and ``u_slice_4`` missed by up to 30.8 ps against
the 400 ps that the constraints left outside. The tester holds ``scan_in``
still in functional mode, so the budget outside became 250 ps, and run top-4
placed at -12.2 ps (TNS -24.2 ps), with hold at FF +12.8 ps and 32,947 cells.
The two misses are ``u_slice_7/rst_n`` and ``s_axis_tready``, both driven
across the die from the core reset synchronizer beside the PLL. The floorplan
check passed 12 of 12 items on this placement.

Open after this run
-------------------

- The reset fan-out across the die (-12.2 ps at placement), listed in
  ``signoff/pending``. A copy of the synchronizer's last stage at each
  interface is the planned fix.

- The M6 shorts beside the via stacks.
- Hold buffers (6,659) and the insertion margin (2.7 ps).
- The spread of the weight-bus port registers at FF, including
  ``u_core_reset_sync.stages[3]``, which gates every ``wt*_valid``.
