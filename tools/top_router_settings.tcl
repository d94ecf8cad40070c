# NOISE CURES
# laypnr buffers and resizes nets into or over hardened blocks, and nets
# ahead of set or reset pins, for edges that switching neighbours could
# flip. No limit of the specification or of sign-off asks for it: on the
# top of release 1.1 it gave 7,811 of the top's cells and undid hold repair
# on the weight buses, which then took another 8,233 hold buffers. Slew,
# capacitance, fanout and wire length are still repaired to their limits.
set_signoff_parts -noise_cures 0
