Flat timing, top-12 on slice-5
==============================

``make check-flat`` and ``make check-clocks-top`` on the routed top-12 with
each slice's routed netlist linked in and slice-5's extracted parasitics read
under each ``u_slice_N``, one session a mode and corner (scripts/flat_timing.tcl
and scripts/clock_report.tcl). Slack in ps, with the SDC's uncertainty and
5% OCV derates; the groups are the interfaces as the flat script names them.

Worst slack of each group
-------------------------

.. list-table::
   :header-rows: 1

   * - group
     - func SS setup / hold
     - func FF setup / hold
     - shift SS setup / hold
     - shift FF setup / hold
   * - link
     - 76.1 / 137.2
     - 383.5 / 52.4
     - 9256.1 / 137.2
     - 9563.5 / 52.4
   * - link_ready
     - 47.1 / 155.1
     - 417.3 / 53.8
     - 9227.1 / 155.1
     - 9597.3 / 53.8
   * - status
     - 33.2 / 155.0
     - 415.7 / 56.8
     - 364.1 / 155.0
     - 597.6 / 56.8
   * - weight_bus
     - 22.4 / 135.0
     - 276.5 / 50.2
     - 6489.4 / 135.0
     - 6743.5 / 50.2
   * - weight_credit
     - 25.9 / 68.1
     - 229.5 / 31.8
     - 6481.1 / 56.3
     - 6691.2 / 26.5
   * - slice_reset
     - 145.6 / 119.7
     - 460.4 / 51.4
     - 9325.6 / 119.7
     - 9640.4 / 51.4
   * - weight_ports
     - 22.4 / 135.0
     - 276.5 / 50.2
     - 6489.4 / 135.0
     - 6743.5 / 50.2
   * - stream_ports
     - 13.8 / 69.4
     - 207.1 / 20.6
     - 6551.0 / 57.6
     - 6750.8 / 15.3
   * - whole design
     - 0.9 / 32.4
     - 97.3 / 10.6
     - 57.7 / 32.4
     - 97.3 / 10.6

No endpoint has negative slack in either mode at either corner. The worst
setup path, +0.9 ps at SS, lies inside a slice, from a lane decoder's
``half`` register to codebook copy 1's ``slot_index`` (the slice's own flow
reads the same). The partial sums take 119.6 ps pin to pin at SS and 81.3 ps
at FF, from ``psum_in[0]`` to ``psum_out[0]``, against 180 ps.

Clocks
------

.. list-table::
   :header-rows: 1

   * - figure
     - func SS
     - func FF
     - shift SS (reported)
   * - insertion to flops, earliest to latest (ps)
     - 373.2 to 641.7
     - 238.4 to 385.2
     - 192.7 to 734.5
   * - port-register spread, worst interface (ps)
     - 28.0 (wt2)
     - 43.3 (wt3), reported
     -
   * - fabric_clk against the stream registers (ps)
     - -9.2
     - -10.4
     - -9.2
   * - mac_clk_south against slices 0 to 3 (ps)
     - +8.6
     - +18.6
     - +8.6
   * - mac_clk_north against slices 4 to 7 (ps)
     - +7.6
     - +14.7
     - +7.6

The insertion limit (650 ps) and the spread and forwarded-clock limit (41 ps)
are held in func at SS, and the forwarded clocks at FF as well. At FF the
port-register spread of the weight interfaces of slices 2 and 3 reaches 39.9
and 43.3 ps, their latest register some 40 ps after their mean. On trial B,
where the same happened, the latest were the core reset's copies for
``wt*_valid``, top registers at the end of the top's wire-bound trunk, which
keeps more of its delay at FF than the slices' own trees do. The spread is
reported at FF, not held, and stands open in signoff/pending. In shift the scan clock reaches
the flops through the test clock muxes, and the insertion limit, which the
specification sets for the core clock, is not applied.
