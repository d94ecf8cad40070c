# NET GROUPS
# Resets start at a reset port or at a reset flop (the synchronizers, the
# PLL reset and the per-block copies of the core reset), pass a slice's rst_n
# or end at a flop's set or reset pin.
set group_patterns {
  partial_sum {psum_in* psum_out*}
  scan        {scan_in* scan_out* scan_en u_slice_*/scan_*}
  reset       {rst_n apb_presetn core_rst_n_out u_slice_*/rst_n *reset_sync.*/* *reset_n*/* *.pll_reset$*/* */SETN */RESETN}
  weight_bus  {wt[0-7]_* u_slice_*/wt_*}
  link        {u_slice_*/lnk_*}
  stream      {s_axis_*}
  apb         {apb_*}
}
