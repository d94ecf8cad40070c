# ROUTED EXTRACTION IN OPENROAD
# A routed layout, read from its DEF with the LEFs of its cells and blocks,
# extracted by OpenROAD with the platform's extraction rules and written as
# one SPEF, which the post-route repairs and reports read for both corners
# (the kit has one set of rules). The router's own extractor gave the top's
# slice clock taps 7% less capacitance than OpenROAD's on the same DEF,
# which the sign-off's timing reads (top-16: 28.8 against 31.0 fF a tap),
# and u_slice_4/wt_credit's hold in shift at FF read +13.6 ps on it against
# -2.2 ps on OpenROAD's.
#
# EXTRACT_UNITS_LIB  one Liberty file of the kit, for the command units
# EXTRACT_LEFS       technology LEF first, then the cells' and blocks' LEFs
# EXTRACT_DEF        the routed layout
# EXTRACT_SPEF       the SPEF to write
read_liberty $::env(EXTRACT_UNITS_LIB)
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cut layers no resistance: the platform's
# wire settings give each via's.
source $::env(PLATFORM_DIR)/setRC.tcl
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
    puts [format "Cut layer %s: %.2f ohm a cut." [$layer getName] [$layer getResistance]]
  }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
