Runs
====

One row per layout run that decided something. Slack is at SS with 5% OCV
derates, the SDC's uncertainty and, before routing, wires estimated from
placement. Hold is at FF unless noted. Area is the die. The record named in
the last column gives the paths, the cause and what followed.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - global-route overflow
     - router DRC
     - die (um2)
     - record
   * - slice-1 place
     - slice
     - detailed placement
     - -6.1
     - -23.4
     - +21.6 (SS)
     -
     -
     - 12,346
     - *Slice, first layout*
   * - slice-1 cts
     - slice
     - clock tree
     - +1.3
     - 0
     - +9.9
     -
     -
     - 12,346
     - *Slice, first layout*
   * - slice-1 route
     - slice
     - detailed route, GDS
     - -4.7
     - -37.1
     - +9.7
     - 737 tracks
     - 0
     - 12,346
     - *Slice, first layout*
   * - top-1 place
     - top
     - detailed placement
     - -68.8
     - -145.4
     - +12.4
     -
     -
     - 150,012
     - *Top, first placement*
   * - top-2 place
     - top
     - detailed placement
     - -82.4
     - -186.2
     - +13.4
     -
     -
     - 150,012
     - *Top, first placement*
   * - top-2 cts
     - top
     - clock tree
     - -64.4
     -
     - -41.5
     -
     -
     - 150,012
     - *Top, first placement*
   * - top-3 place
     - top
     - detailed placement
     - -0.0
     - -0.0
     - +15.7
     -
     -
     - 162,574
     - *Top, second pass*
   * - top-3 cts
     - top
     - clock tree
     -
     -
     - +10.1
     -
     -
     - 162,574
     - *Top, second pass*
   * - top-3 route
     - top
     - detailed route, stopped
     - -967 (scan_in[35], before the constraint fix)
     -
     - +10.0
     - 4 tracks
     - 216 shorts
     - 162,574
     - *Top, second pass*
   * - slice-2 route
     - slice
     - detailed route, GDS
     - +15.2
     - 0
     - +7.9
     - 47 tracks
     - 0
     - 13,474
     - *Slice, second pass*
   * - top-4 place
     - top
     - detailed placement
     - -12.2
     - -24.2
     - +12.8
     -
     -
     - 163,109
     - *Top, second pass*
   * - slice-3 route
     - slice
     - detailed route, GDS
     - +9.8
     - 0
     - +7.5
     - 32 tracks
     - 0
     - 13,474
     - *Slice, third pass*
   * - slice-4 route
     - slice
     - detailed route, GDS, whole sign-off (PASS)
     - +4.7
     - 0
     - +5.5
     - 54 tracks
     - 0
     - 13,474
     - *Slice, third pass*
   * - top-5 place
     - top
     - detailed placement
     - 0.0
     - 0.0
     - +14.0
     - -
     - -
     - 163,109
     - *Top, third pass*
   * - top-5 cts
     - top
     - clock tree
     - -103.9
     - -1,920.6
     - -38.3
     - -
     - -
     - 163,109
     - *Top, third pass*
   * - top-6 cts
     - top
     - clock tree
     - -36.6
     - -67.9
     - +10.6
     - -
     - -
     - 163,109
     - *Top, third pass*
   * - top-6 route
     - top
     - detailed route, post-route repair, GDS
     - -14.6, then 0.0
     - -36.8, then 0
     - -2.1, then +10.6
     - -
     - 0
     - 163,109
     - *Top, third pass*
   * - top-8 route
     - top
     - detailed route, post-route repair, GDS
     - +28.9
     - 0
     - +11.0
     - 79 tracks over the adjusted capacity
     - 0
     - 163,109
     - *Top, third pass*
   * - top-9 route
     - top
     - detailed route, clock balance and repair, GDS, whole sign-off (stopped
       in drc)
     - +36.4
     - 0
     - +11.0
     - 79 tracks over the adjusted capacity
     - 0
     - 163,109
     - *Top, third pass*
   * - top-10 route
     - top
     - detailed route, clock balance and repair, GDS, whole sign-off
       (stopped after slack)
     - +40.4
     - 0
     - +11.4
     - 95 tracks over the adjusted capacity
     - 0
     - 163,109
     - *Top, third pass*
   * - top-11 route
     - top
     - detailed route, clock balance and repair, shift hold repair, GDS,
       whole sign-off (FAIL on ir and drc)
     - +40.4
     - 0
     - +11.4
     - 95 tracks over the adjusted capacity
     - 0
     - 163,109
     - *Top, third pass*
   * - slice trial 1
     - slice
     - detailed route (middle channel kept free in global placement)
     - -8.6
     -
     - +10.5
     - 10 tracks (2 after the repairs)
     - 0
     - 13,474
     - *Closure, fourth pass*
   * - slice-5 route
     - slice
     - detailed route, GDS, whole sign-off (PASS)
     - +0.9
     - 0
     - +12.5
     - 12 tracks (2 after the repairs)
     - 0
     - 13,474
     - *Closure, fourth pass*
   * - top trial A
     - top
     - detailed route (M8 1.92 um, VSS east column, PLL pin strips)
     - +30.2
     - 0
     - +10.6
     - 4 tracks, at the PLL's pins
     - 17 (at the PLL's pins)
     - 163,109
     - *Closure, fourth pass*
   * - top trial B
     - top
     - detailed route (PLL pins on tracks, forwarded clocks designed)
     - +12.4
     - 0
     - +11.0
     - 2 tracks, at the PLL's pins
     - 0
     - 163,109
     - *Closure, fourth pass*
   * - top trial C
     - top
     - detailed route (bump rows about the midline, M9 1.92 um, default
       rule at the PLL's pins)
     - +12.2
     - 0
     - +10.8
     - 2 tracks over the adjusted capacity
     - 0
     - 163,109
     - *Closure, fourth pass*
   * - top trial D
     - top
     - detailed route (the spine's stacks of two rows)
     - +21.0
     - 0
     - +10.3
     - 0
     - 0
     - 163,109
     - *Closure, fourth pass*
   * - top-12 route
     - top
     - detailed route, clock balance and repair, shift hold repair, GDS,
       whole sign-off (OPEN, only the M4.W.3 tool row)
     - +13.8
     - 0
     - +10.6
     - 1 track over the adjusted capacity
     - 0
     - 163,109
     - *Closure, fourth pass*
   * - top trial E
     - top
     - detailed route, GDS (M8 band straps), drop of the sign-off alone
     - +18.4
     - 0
     - +10.7
     - 1 track over the adjusted capacity
     - 0
     - 163,109
     - *Release 1.1 pass*
   * - slice-6 route
     - slice
     - slice-5 built again by ``make signoff`` (the same DEF), whole
       sign-off (PASS)
     - +0.9
     - 0
     - +12.5
     - 12 tracks (2 after the repairs)
     - 0
     - 13,474
     - *Release 1.1 pass*
   * - top-13 route
     - top
     - trial E built again by ``make signoff`` (the same DEF), whole
       sign-off (OPEN, only the M4.W.3 tool row)
     - +18.4
     - 0
     - +10.7
     - 1 track over the adjusted capacity
     - 0
     - 163,109
     - *Release 1.1 pass*
   * - top T13
     - top
     - top-13's sources built again on this machine (the same cell counts
       and flat figures), read for the buffer census
     - +18.4
     - 0
     - +10.7
     - 1 track over the adjusted capacity
     - 0
     - 163,109
     - *Top-13, repair buffers by cause*
   * - top trials A to I
     - top
     - detailed route, repair settings one at a time (table in the record)
     - +6.8 to +48.5
     - 0
     - +8.0 to +12.0
     - 0 to 2 tracks
     - 0
     - 163,109
     - *Release 1.2 pass*
   * - top trial J
     - top
     - detailed route, GDS (trial G2 with a kept buffer at each port that
       met logic)
     - +24.2
     - 0
     - +10.5
     - 1 track over the adjusted capacity
     - 0
     - 163,109
     - *Release 1.2 pass*
   * - slice-7 route
     - slice
     - slice-6 built again by ``make signoff`` (the same layout and
       figures), whole sign-off (PASS)
     - +0.9
     - 0
     - +12.5
     - 12 tracks (2 after the repairs)
     - 0
     - 13,474
     - *Release 1.2 pass*
   * - top-14 route
     - top
     - trial J built again by ``make signoff`` (the same DEF), whole
       sign-off (OPEN, only the M4.W.3 tool row)
     - +24.2
     - 0
     - +10.5
     - 1 track over the adjusted capacity
     - 0
     - 163,109
     - *Release 1.2 pass*
   * - top trials N1 to N4
     - top
     - detailed route, noise cures and link spacing one at a time (table
       in the record)
     - +12.2 to +16.7
     - 0
     - +6.1 to +10.6
     - 1 to 142 tracks
     - 0
     - 163,109
     - *Release 1.3 pass*
   * - slice-8 route
     - slice
     - slice-7 with an M4 bar at each SRAM supply via (metal only), whole
       sign-off (PASS)
     - +0.9
     - 0
     - +12.5
     - 12 tracks (2 after the repairs)
     - 0
     - 13,474
     - *Release 1.3 pass*
   * - top-15 route
     - top
     - top-14's DEF with slice-8's GDS, whole sign-off (PASS)
     - +24.2
     - 0
     - +10.5
     - 1 track over the adjusted capacity
     - 0
     - 163,109
     - *Release 1.3 pass*
   * - top trials P1 to P15
     - top
     - placement only (P1, P5) to detailed route, link stages as regions and
       the post-route repair's readings one step at a time (table in the
       record)
     - +6.3 to +37.0
     - 0
     - +2.1 to +10.5
     - 0 to 6,965 tracks
     - 0
     - 163,109
     - *Release 1.4 pass*
   * - slice trials S1, S2
     - slice
     - detailed route, repair against the doubled couplings at margins 0
       and 10 ps
     - +2.7, +11.9
     - 0
     - +12.5, +11.9
     - 12 tracks (2 after the repairs)
     - 0
     - 13,474
     - *Release 1.4 pass*
   * - slice-9 route
     - slice
     - slice-8's flow with its post-route repair read against the doubled
       couplings, whole sign-off (PASS)
     - +11.9
     - 0
     - +11.9
     - 12 tracks (2 after the repairs)
     - 0
     - 13,474
     - *Release 1.4 pass*
   * - top-16 route
     - top
     - link stages along the data flow (trial P15's DEF), whole sign-off
       (FAIL: hold in shift at FF, -2.4 ps on five ports)
     - +27.1
     - 0
     - +10.3
     - 0
     - 0
     - 163,109
     - *Release 1.4 pass*
   * - slice-10 route
     - slice
     - slice-9's layout (the same DEF) with its timing views on OpenROAD's
       extraction, whole sign-off (PASS)
     - +11.9
     - 0
     - +11.9
     - 12 tracks (2 after the repairs)
     - 0
     - 13,474
     - *Release 1.4 pass*
   * - top-17 route
     - top
     - trial P18's DEF: the top's repairs on OpenROAD's extraction, shift
       hold in rounds, the clock balance that keeps the top ahead of the
       slices, whole sign-off (PASS)
     - +27.2
     - 0
     - +7.9
     - 0
     - 0
     - 163,109
     - *Release 1.4 pass*
   * - slice-11 route
     - slice
     - slice-10's flow on the RTL of ``93863c1`` (the group fetch's drain
       condition), whole sign-off (PASS)
     - +9.7
     - 0
     - +11.4
     - 9 tracks (3 after the repairs)
     - 0
     - 13,474
     - *Release 1.5 pass*
   * - top-18 route
     - top
     - top-17's flow on slice-11's views, whole sign-off (PASS)
     - +30.1
     - 0
     - +5.4
     - 0
     - 0
     - 163,109
     - *Release 1.5 pass*
