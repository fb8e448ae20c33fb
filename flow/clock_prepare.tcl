# CLOCK WIRES
# The tree is routed on M5 and above, whose resistance is far below the platform's clock estimate.
set_wire_rc -clock -layer M5

# The SRAM clock pins stay on their wrapper clock gates, which are sinks of the register tree. Taken off
# for the tree builder, they left those gates without sinks and the SRAMs were clocked 330 ps after the
# registers, so the pins are not moved.
