# NET GROUPS
# Scan takes the chain hops too, which end at a flop's SI pin. The one reset
# flop registers rst_n for the core, while the port flops take rst_n itself.
# Every SRAM instance is named u_ram.
set group_patterns {
  scan        {scan_* */SI}
  reset       {rst_n reset$_DFF_P_/*}
  link        {lnk_*}
  weight_bus  {wt_*}
  status      {stat_*}
  sram        {*.u_ram/*}
}
