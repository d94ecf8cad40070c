# HOLD REPAIR AT GLOBAL ROUTE
# The stage's own repair gets the repair options that TOP_REPAIR_TIMING_ARGS
# names. Without them the router's hold repair also pads ends that already
# meet the margin: on the top it put 7,210 buffers in against 982 for the
# same ends, and left every weight-bus bit about 40 ps over its margin at FF.
# The kit's delay cells (TOP_HOLD_CELLS), which the platform bars with every
# other cell of under one drive, are freed for this repair alone: each gives
# a hold path two to three times the delay of a BUFx2.
if {[info commands ::flow_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::flow_repair_timing_helper
  proc ::repair_timing_helper {args} {
    if {[info exists ::env(TOP_HOLD_CELLS)] && $::env(TOP_HOLD_CELLS) ne ""} {
      unset_dont_use [get_lib_cells $::env(TOP_HOLD_CELLS)]
    }
    set extra {}
    if {[info exists ::env(TOP_REPAIR_TIMING_ARGS)]} {
      set extra $::env(TOP_REPAIR_TIMING_ARGS)
    }
    ::flow_repair_timing_helper {*}$args {*}$extra
  }
}
