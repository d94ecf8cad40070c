# HOLD REPAIR AT GLOBAL ROUTE
# The stage's own repair gets the repair options that TOP_REPAIR_TIMING_ARGS
# names. Without them the router's hold repair also pads ends that already
# meet the margin: on the top it put 7,210 buffers in against 982 for the
# same ends, and left every weight-bus bit about 40 ps over its margin at FF.
if {[info exists ::env(TOP_REPAIR_TIMING_ARGS)] && $::env(TOP_REPAIR_TIMING_ARGS) ne ""
    && [info commands ::flow_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::flow_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::flow_repair_timing_helper {*}$args {*}$::env(TOP_REPAIR_TIMING_ARGS)
  }
}
