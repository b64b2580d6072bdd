# METAL-ONLY ROUTE
# The metal-only ECO's routing steps in the router's own commands, sourced by flow/metal/apply.tcl.

# A least length of wire for a net that hold needs delay on
proc metal_least_length {name length} {
  set_net_routing -min_length $length [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
}

# The routing layers of a net, as LOW-HIGH
proc metal_layers {name layers} {
  set_net_routing -layers $layers [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
}

# Without timing no repeater cures an antenna, and antennas take metal jumpers alone.
proc metal_detailed_route {drc_report} {
  detailed_route -output_drc $drc_report -verbose 1 -no_timing -bridge_antennas
}
