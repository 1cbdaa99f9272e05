# Clock tree preparation

# Estimate clock wires as M5, where the tree is routed. The platform's
# default of about 51 ohm/um is nearly three times M5's, which makes the
# tree deeper than it needs to be.
set_wire_rc -clock -layer M5
