source $::env(TOP_FLOW_DIR)/plan.tcl
source $::env(SCAN_TCL_DIR)/scan.tcl

set block [ord::get_db_block]

# ROUTER SETTINGS
# Settings that only the team's router knows are kept with the tools, and
# stay in the database for every later step.
if {[info exists ::env(TOP_PNR_SETTINGS)] && $::env(TOP_PNR_SETTINGS) ne ""} {
  source $::env(TOP_PNR_SETTINGS)
}

# SLICES AND PLL
foreach {name place} $::plan::slice_places {
  lassign $place x y orient
  place_inst -name $name -location [list $x $y] -orientation $orient -status FIRM
}
place_inst -name u_pll -location [list $::plan::pll_x $::plan::pll_y] -orientation R0 -status FIRM

# PLL HALO
create_blockage -region $::plan::pll_keepout

# SCAN FLOPS
# Plain flops become their scan twins in place. Flops with an asynchronous
# set or reset have no twin in the kit. They are the reset and lock
# synchronizers and the PLL sequencer, and they stay off the chains.
set enable_net [scan::port_net $block scan_en]
set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![scan::is_flop $master] || [$master findMTerm SI] ne "NULL"} {
    continue
  }
  set twin_master [[ord::get_db] findMaster [scan::twin [$master getName]]]
  if {$twin_master eq "NULL"} {
    if {[$master findMTerm RESETN] eq "NULL" && [$master findMTerm SETN] eq "NULL"} {
      utl::error FLW 930 "Flop [$inst getName] ([$master getName]) has no scan twin."
    }
    lappend unscanned [$inst getName]
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}
utl::info FLW 931 "Swapped $swapped flops to scan flops, kept [llength $unscanned] asynchronous flops off the chains."
foreach name [lsort $unscanned] {
  utl::info FLW 932 "Off chain: $name"
}
