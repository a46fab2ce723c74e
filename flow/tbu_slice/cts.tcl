# Before the clock tree: clock wire estimate

# The tree is routed on M4 and M5, whose resistance is under half the platform's estimate for clocks.
set_wire_rc -clock -layer M5

# The SRAM clock pins stay on the clock net, and the tree builder clocks them within the spread of
# the flops. Hung on the nearest free-running leaf after the tree instead, they landed up to
# 127 um from its driver, because nearly every flop of the slice sits behind a clock gate.
