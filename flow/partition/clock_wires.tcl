# Clock wire estimate

# Estimate clock wires on M5
# The platform's clock estimate (51 ohm/um) is nearly three times M5's, on
# which the tree is routed, and gives a tree too deep.
set_wire_rc -clock -layer M5
