Sign-off runs
=============

Short excerpts of the whole sign-off runs of both levels: each group's
verdict line (times left out), the verdict, and the main figures. The full
reports stay in the build folder. ``signoff.csv`` holds the main figures of
both runs as ``signoff run --record`` wrote them.

Slice, run slice-11
-------------------

``signoff run signoff/wdec_slice.toml -j 4 --record``, by ``make signoff`` in
a clean clone of commit ``b00b984`` with the locked limits beside it, on the
routed slice-11, laid out from the RTL of ``93863c1``::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed
    PASS  lock         3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    2 of 2 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  rtl          6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        3 of 3 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    PASS  constrained  19 of 19 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wdec_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures: setup slack +17.03 ps (func, SS, inside lane 3's dequantizer
adder), hold slack +11.26 ps (FF), core-clock port registers within 18.6 ps
of their mean at SS, power 53.53 mW on the workload at TT (the SRAMs' share
an estimate), static IR 0.378% (2.65 mV) on VSS and 0.350% on VDD fed at the
top's via-stack positions, an estimate since the SRAMs have typical-only
timing views. Mutants: 28 of 30 caught (1 more proved equivalent) and 20 of
20 in control logic (1 more proved equivalent). The bench check's 15 items
include the run ``test=layer_switch,then=group_header``.

Top, run top-18
---------------

``signoff run signoff/wdec_top.toml -j 9 --record``, by ``make signoff`` in
the same clone, on the routed top-18 with slice-11 as its macro::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed
    PASS  lock         3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        48 of 48 items passed
    PASS  corners      11 of 11 items passed
    PASS  crossings    10 of 10 items passed
    PASS  bench        17 of 17 items passed
    PASS  rtl          6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  clocks       22 of 22 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          24 of 24 items passed
    PASS  constrained  19 of 19 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wdec_top: 30 passed; not applicable: frozen, antenna, faults, record

Figures: setup slack +36.8 ps (func, SS, ``s_axis_tuser[18]`` into
``u_stream_input.beat_broadcast``; top-17 +28.8), hold slack +5.4 ps at FF in
func and shift (a scan shift path inside link 3's FIFO; top-17 +7.9 and
+5.7), power 449.86 mW, static IR 1.14% on VDD, 1.79% on VSS and 0.43% on
VDD_PLL, core-clock port registers within 10.4 ps of their mean at FF,
mutants 29 of 30 and 19 of 20 in control logic (none proved equivalent;
the control survivor is mutant 90, listed in the run record *Top mutant
survivors*). The drc check ran on 336 of the die's 1680 windows and set
aside 152,428 markers in 16 rules that stock blocks break too.

Earlier runs
------------

The runs of release 1.4 (commit ``86bba8c``), of its first candidate
(commit ``a152e1b``), of release 1.3 and before follow as recorded then.

Slice, run slice-10
-------------------

``signoff run signoff/wdec_slice.toml -j 4 --record``, by ``make signoff`` in
a clean clone of commit ``86bba8c`` with the locked limits beside it, on the
routed slice-10. Its DEF is slice-9's byte for byte; its timing views now
read OpenROAD's extraction of the final DEF::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed
    PASS  lock         3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  crossings    2 of 2 items passed
    PASS  macros       11 of 11 items passed
    PASS  power        3 of 3 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        15 of 15 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    PASS  constrained  19 of 19 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wdec_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures as slice-9: setup slack +16.073 ps (func, SS), hold slack +11.4 ps
(FF), power 53.782 mW (the SRAMs' share an estimate), static IR 0.378%
(2.65 mV) fed at the top's via-stack positions, an estimate since the SRAMs
have typical-only timing views. Mutants: 28 of 30 caught and 19 of 20 in
control logic.

Top, run top-17
---------------

``signoff run signoff/wdec_top.toml -j 9 --record``, by ``make signoff`` in
the same clone, on the routed top-17 (trial P18's DEF, byte for byte) with
slice-10 as its macro::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed
    PASS  lock         3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         9 of 9 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        48 of 48 items passed
    PASS  corners      11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    10 of 10 items passed
    PASS  bench        17 of 17 items passed
    PASS  macros       11 of 11 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           3 of 3 items passed
    PASS  clocks       22 of 22 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          24 of 24 items passed
    PASS  constrained  19 of 19 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wdec_top: 30 passed; not applicable: frozen, antenna, faults, record

Figures: setup slack +28.8 ps (func, SS, ``s_axis_tdata[81]``; top-16
+30.8), hold slack +5.7 ps (shift, FF, ``wt0_credit`` into slice 0; top-16
-2.4) and +7.9 ps in func at FF (top-16 +0.25), power 451.89 mW, static IR
1.15% on VDD, 1.80% on VSS and 0.43% on VDD_PLL, core-clock port registers
within 11.0 ps of their mean at SS, mutants 29 of 30 and 20 of 20 in control
logic. The drc check ran on 336 of the die's 1680 windows and set aside
149,984 markers in 16 rules that stock blocks break too.

Slice, run slice-9
------------------

``signoff run signoff/wdec_slice.toml -j 4 --record``, by ``make signoff`` in
a clean clone of commit ``a152e1b`` with the locked limits beside it, on the
routed slice-9 (slice-8's flow with its post-route repair read against the
doubled couplings)::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed
    PASS  lock         3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  lvs          7 of 7 items passed
    PASS  crossings    2 of 2 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  power        3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  macros       11 of 11 items passed
    PASS  rtl          6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    PASS  constrained  19 of 19 items passed
    PASS  ir           2 of 2 items passed
    PASS  bench        15 of 15 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wdec_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures: setup slack +16.073 ps (func, SS; slice-8 +5.708), from a lane
decoder's bit buffer into a reorder entry, hold slack +11.4 ps (FF; slice-8
+12.1), power 53.782 mW (the SRAMs' share an estimate), static IR 0.378%
(2.649 mV) fed at the top's via-stack positions, an estimate since the SRAMs
have typical-only timing views. Mutants: 28 of 30 caught and 19 of 20 in
control logic.

Top, run top-16
---------------

``signoff run signoff/wdec_top.toml -j 9 --record``, by ``make signoff`` in
the same clone, on the routed top-16 with slice-9 as its macro::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed
    PASS  lock         3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         9 of 9 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  slack        47 of 48 items passed
    PASS  corners      11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    10 of 10 items passed
    PASS  macros       11 of 11 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           3 of 3 items passed
    PASS  clocks       22 of 22 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          24 of 24 items passed
    PASS  constrained  19 of 19 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL wdec_top (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, faults, record

The one failing item::

    hold/shift/FF  -0.002401 ns (at least 0), wt4_credit to u_slice_4/wt_credit; 5 of 14864 endpoints miss, by 0.005244 ns in all

The five are ``wt4_credit`` and ``wt0_credit`` into slices 4 and 0 (-2.4
and -2.2 ps) and ``s_axis_tdata[101]``, ``[204]`` and ``[412]`` (-0.3 to
-0.2 ps), each already buffered at its endpoint by the flow's shift hold
round. Figures: setup slack +30.8 ps (func, SS; top-15 +27.7), hold slack
+0.25 ps in func at FF and -2.4 ps in shift at FF (top-15 +8.4 ps), power
451.9 mW, static IR 1.15% on VDD, 1.80% on VSS and 0.43% on VDD_PLL,
36,714 cells placed, core-clock port registers within 10.3 ps of their
mean at SS (chain 32 now starts at ``u_link_5.u_station.spare_data[1][62]``),
mutants 29 of 30 and 20 of 20 in control logic. The drc check ran on 336 of
the die's 1680 windows and set aside 151,486 markers in 16 rules that stock
blocks break too. ``make signoff`` stopped at this verdict, so the own
checks and the coupling readings were run afterwards in the same
clone, on the same layouts; the views and the drop with the slices' current
at their stacks were not run for top-16.

Slice, run slice-8
------------------

``signoff run signoff/wdec_slice.toml -j 4 --record``, by ``make signoff`` in
a clean clone of commit ``daec042`` with the locked limits beside it, on the
routed slice-8 (slice-7 with an M4 bar at each SRAM supply via)::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed
    PASS  lock         3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  crossings    2 of 2 items passed
    PASS  power        3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  sdc          20 of 20 items passed
    PASS  constrained  19 of 19 items passed
    PASS  rtl          6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wdec_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures: setup slack +5.708 ps (func, SS; slice-7 +5.719), hold slack
+12.1 ps (FF), utilization 59.96%, power 53.771 mW (the SRAMs' share an
estimate), static IR 0.378% (2.649 mV) fed at the top's via-stack positions,
an estimate since the SRAMs have typical-only timing views. Mutants: 28 of
30 caught and 19 of 20 in control logic.

Top, run top-15
---------------

``signoff run signoff/wdec_top.toml -j 9 --record``, by ``make signoff`` in
the same clone, on the routed top-15 (top-14's DEF) with slice-8 as its
macro::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed
    PASS  lock         3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        48 of 48 items passed
    PASS  corners      11 of 11 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    10 of 10 items passed
    PASS  macros       11 of 11 items passed
    PASS  rtl          6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           3 of 3 items passed
    PASS  clocks       22 of 22 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          24 of 24 items passed
    PASS  constrained  19 of 19 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wdec_top: 30 passed; not applicable: frozen, antenna, faults, record

Figures: setup slack +27.7 ps (SS), hold slack +8.4 ps (FF), drop 1.146% on
VDD (at ``u_slice_6``), 1.800% on VSS (at ``u_slice_5``) and 0.434% on
VDD_PLL, power 451.609 mW on the workload at TT (432.3 mW of it in the slices
and the PLL by their views), cell area 5,238.6 um2 of the top's own cells,
33,853 cells placed, 43,754 timed endpoints, mutants 29 of 30 and 20 of 20
in control logic. The drc check ran on 336 of the die's 1680 windows and
set aside 151,929 markers in 16 rules that stock blocks break too; no
M4.W.3 marker is left.

Slice, run slice-7
------------------

``signoff run signoff/wdec_slice.toml -j 4 --record``, by ``make signoff`` in
a clean clone of commit ``b4d25ea`` with the locked limits beside it, on the
routed slice-7 (the same layout as slice-6)::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed
    PASS  lock         3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  crossings    2 of 2 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  rtl          6 of 6 items passed
    PASS  macros       11 of 11 items passed
    PASS  power        3 of 3 items passed
    PASS  coverage     3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    PASS  constrained  19 of 19 items passed
    PASS  bench        15 of 15 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wdec_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures of that run equal slice-6's: setup slack +5.7 ps (func, SS), hold
slack +12.1 ps (FF), utilization 59.96%, power 53.8 mW (the SRAMs' share an
estimate), static IR 0.38% fed at the top's via-stack positions, an estimate
since the SRAMs have typical-only timing views. Mutants: 28 of 30 caught and
19 of 20 in control logic.

Top, run top-14
---------------

``signoff run signoff/wdec_top.toml -j 9 --record``, by ``make signoff`` in
the same clone, on the routed top-14 with slice-7 as its macro::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed
    PASS  lock         3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         9 of 9 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        48 of 48 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    10 of 10 items passed
    PASS  bench        17 of 17 items passed
    PASS  rtl          6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  macros       11 of 11 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  clocks       22 of 22 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          24 of 24 items passed
    PASS  constrained  19 of 19 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  drc          3 of 4 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN wdec_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, faults, record

The one open item is the ``tool:`` row of ``signoff/pending``::

    fail rule/M4.W.3: 1319 of 'M4 vertical width may not be an even integer
    multiple of its minimum width' at (100.18, 182.44) in wdec_top, (100.39,
    182.44) in wdec_top, (98.83, 182.83) in wdec_top and 1316 more; stock
    blocks have none [open: tool: ...]

Figures: setup slack +27.7 ps (SS), hold slack +8.4 ps (FF), drop 1.146% on
VDD (at ``u_slice_6``), 1.800% on VSS (at ``u_slice_5``) and 0.434% on
VDD_PLL, power 451.6 mW on the workload at TT (432.3 mW of it in the slices
and the PLL by their views), cell area 5,238.6 um2 of the top's own cells,
mutants 29 of 30 and 20 of 20 in control logic (1 more proved equivalent),
16 figures written to ``signoff.csv``.

Slice, run slice-6
~~~~~~~~~~~~~~~~~~

``signoff run signoff/wdec_slice.toml -j 8 --record``, by ``make signoff`` in
a clean clone of commit ``c72df1e``, on the routed slice-6 (the same DEF as
slice-5). The clone lacked the locked limits outside the repository, so lock
read N/A, and its line is left out below; ``signoff run
signoff/wdec_slice.toml --only lock`` in the same clone, with the locked
limits in place, passed (2 of 2 items)::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    2 of 2 items passed
    PASS  macros       11 of 11 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    PASS  constrained  19 of 19 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wdec_slice: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Figures of that run equal slice-5's: setup slack +5.7 ps (func, SS), hold
slack +12.1 ps (FF), clock latency 243.3 ps and skew 51.8 ps, port-register
skew 22.3 ps, utilization 59.96%, power 53.8 mW (38.2 mW of it the SRAMs', an
estimate), static IR 0.38% (2.649 mV) fed at the top's 549 VDD and 480 VSS
via-stack positions, an estimate since the SRAMs have typical-only timing
views. Mutants: 28 of 30 caught (1 more proved equivalent) and 19 of 20 in
control logic.

Top, run top-13
~~~~~~~~~~~~~~~

``signoff run signoff/wdec_top.toml -j 14 --record``, in the same clone at
commit ``87f02aa``, about 51 minutes, on the routed top-13, with slice-6 as
the hardened block::

    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         9 of 9 items passed
    PASS  bench        17 of 17 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        48 of 48 items passed
    PASS  corners      11 of 11 items passed
    PASS  crossings    10 of 10 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       22 of 22 items passed
    PASS  sdc          24 of 24 items passed
    PASS  constrained  19 of 19 items passed
    OPEN  drc          3 of 4 items passed
            fail rule/M4.W.3: 1279 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (100.18, 182.44) in wdec_top, (100.39, 182.44) in wdec_top, (98.83, 182.83) in wdec_top and 1276 more; stock blocks  ...
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN wdec_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, faults, record

Figures of that run: setup slack +31.3 ps and hold slack +9.8 ps (the worst
of both modes and all corners, slices timed by their views), power 455.3 mW
(the slices at their own run's 53.8 mW each), static drop 1.15% on VDD, 1.80%
on VSS and 0.43% on VDD_PLL, 43,754 timed endpoints, mutants 29 of 30 and 19
of 20 in control logic, 1279 markers of M4.W.3 in the 336 windows drawn (open
under a ``tool:`` row), and 145,840 markers in the 16 rules that stock blocks
break too, which the run does not judge. M8.S.6 and M8.S.8, among those rules
in top-12 (43 markers of each in the windows' reports), have no marker.

Slice, run slice-5
~~~~~~~~~~~~~~~~~~

``signoff run signoff/wdec_slice.toml -j 4 --record``, by ``make signoff``,
on the routed slice-5 built from the sources at commit ``9c0eb99``::

    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  lvs          7 of 7 items passed
    PASS  crossings    2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  power        3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    PASS  constrained  19 of 19 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wdec_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures of that run: setup slack +5.7 ps (func, SS), hold slack +12.1 ps
(FF), clock latency 243.3 ps and skew 51.8 ps, port-register skew 22.3 ps,
utilization 59.96%, power 53.8 mW (38.2 mW of it the SRAMs', an estimate),
static IR 0.38% (2.649 mV) fed at the top's 549 VDD and 480 VSS via-stack
positions, an estimate since the SRAMs have typical-only timing views.

Top, run top-12
~~~~~~~~~~~~~~~

``signoff run signoff/wdec_top.toml -j 9 --record``, by ``make signoff``,
about 85 minutes, on the routed top-12 built from the sources at commit
``9c0eb99``, with slice-5 as the hardened block (the levels check read the
slice's run above)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    PASS  rebuilt      1 of 1 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         9 of 9 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        48 of 48 items passed
    PASS  corners      11 of 11 items passed
    PASS  rtl          6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  macros       11 of 11 items passed
    PASS  bench        17 of 17 items passed
    PASS  crossings    10 of 10 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  clocks       22 of 22 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          24 of 24 items passed
    PASS  constrained  19 of 19 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  drc          3 of 4 items passed
            fail rule/M4.W.3: 1279 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (100.18, 182.44) in wdec_top, (100.39, 182.44) in wdec_top, (98.83, 182.83) in wdec_top and 1276 more; stock blocks  ...
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN wdec_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, faults, record

Figures of that run: setup slack +22.0 ps and hold slack +9.9 ps (the worst
of both modes and all corners, slices timed by their views), power 455.3 mW
(the slices at their own run's 53.8 mW each), static drop 1.15% on VDD, 1.80%
on VSS and 0.43% on VDD_PLL, 43,754 timed endpoints, 1279 markers of M4.W.3
in the 336 windows drawn (open under a ``tool:`` row, see *Closure, fourth
pass*), and 144,362 markers in the 18 rules that stock blocks break too,
which the run does not judge.


Slice, run slice-4
~~~~~~~~~~~~~~~~~~

``signoff run signoff/wdec_slice.toml -j 3 --record``, 49 minutes, on the
routed slice-4 built from commit ``b9ebf86`` (the slice's sources have not
changed since, but for the views' SDC, which the slice's run does not read)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    PASS  rebuilt      1 of 1 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  crossings    2 of 2 items passed
    PASS  macros       11 of 11 items passed
    PASS  rtl          6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        15 of 15 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    PASS  constrained  19 of 19 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wdec_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures of that run: setup slack +10.2 ps (func, SS), hold slack +5.2 ps
(FF, both modes), clock latency 247.7 ps and skew 46.9 ps, clock-pin slew
39.5 ps, port-register skew 21.8 ps, utilization 59.55%, power 53.9 mW
(38.2 mW of it the SRAMs' Liberty power, an estimate), static IR 0.38%
(2.654 mV) fed at the top's 549 VDD and 480 VSS via-stack positions, an
estimate since the SRAMs have typical-only timing views.

Paths that touch the SRAMs are estimates: their timing views are typical
only, as the run notes.

Top, run top-11
~~~~~~~~~~~~~~~

``signoff run signoff/wdec_top.toml -j 9 --record``, 98 minutes, on the
routed top-11 built from commit ``3a1e977``, with the slices as hardened
blocks (the slice's run above is the one that the levels check read)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    PASS  rebuilt      1 of 1 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         9 of 9 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  crossings    10 of 10 items passed
    PASS  slack        48 of 48 items passed
    PASS  corners      11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  bench        17 of 17 items passed
    PASS  rtl          6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  ir           1 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       22 of 22 items passed
    PASS  sdc          24 of 24 items passed
    PASS  constrained  19 of 19 items passed
    FAIL  drc          3 of 4 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    fail drop/VDD: 2.9416 % (at most 2), 20.6 mV at u_slice_1 (258.252, 46.17)
    fail drop/VSS: 2.7909 % (at most 2), 19.5 mV at u_slice_7 (606.876, 189.69)
    fail rule/M4.W.3: 1319 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (100.18, 183.98) in wdec_top, (100.39, 183.98) in wdec_top, (100.18, 182.44) in wdec_top and 1316 more; stock blocks have none
    SIGNOFF FAIL wdec_top (not signed off): 28 passed; failed: ir, drc; not applicable: frozen, antenna, faults, record

Figures of that run: setup slack +34.1 ps and hold slack +1.9 ps (the
worst of both modes and all corners, slices timed by their views), power
454.7 mW (the slices at their own run's 53.9 mW each, and the PLL at its
2.1 mW), 43,754 timed endpoints.

The ir check draws each slice's power at one node at the slice's centre;
the top's own cells read at most 6.5 mV (0.93%) on VDD and 11.5 mV (1.64%)
on VSS in the same run (read from its ir/VDD.voltage.csv and
ir/VSS.voltage.csv). The drc check ran on 336 of the die's 1680 windows,
as the sign-off draws them.
