source $::env(PLATFORM_DIR)/setRC.tcl

# SIGNAL WIRES
# Signal wires are estimated with the values of M4 and M5 instead of the platform's single
# figure of 32.3 ohm/um, which is that of wires on M2 and M3. The spine's long buses route on
# M4 to M7: at global route their nets over 50 um took 17.7 ohm/um on average (top-area-0).
# Priced at 32.3, they were buffered for slew on the estimate alone; repair on the global
# routes buffers what the routes need.
set_wire_rc -signal -layers {M4 M5}
