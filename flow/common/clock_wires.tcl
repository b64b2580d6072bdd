# CLOCK WIRES
# Clock wires are estimated with the values of M5, on which the tree's trunks are routed, in
# place of the platform's 51 ohm/um, which oversizes the tree.
set_wire_rc -clock -layer M5
