# Clock tree settings

# Estimate clock wires on M5, where the router puts the trunks. The platform's clock default of
# 51 ohm/um is nearly three times M5's 19, and the tree builder balanced against it with delay buffers.
set_wire_rc -clock -layer M5
