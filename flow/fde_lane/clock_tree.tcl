# CLOCK WIRES
# The tree is estimated on M5, where its trunks run, and not at the platform's mean
# clock wire of 51 ohm/um.
set_wire_rc -clock -layer M5
