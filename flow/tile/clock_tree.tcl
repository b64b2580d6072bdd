# CLOCK GATE SIZES
# Each gate copy takes the smallest size that keeps its registers within the slew aim at the
# slow corner. A copy's latch draws internal power on every clock edge, about a third more in
# the strongest size than in the one a cluster of 16 registers needs. The tree now stands, so
# the gates' clock pins see real edges.
estimate_parasitics -placement
set gate_masters [lmap name $::env(CLOCK_GATE_SIZES) { [ord::get_db] findMaster $name }]
set sizes [dict create]
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set output [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
  set loads [get_pins -of_objects $output -filter "direction == input"]
  foreach master $gate_masters {
    [sta::sta_to_db_inst $gate] swapMaster $master
    if {[tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin slew_max }]] <= $::env(CLOCK_SLEW)} break
  }
  dict incr sizes [$master getName]
}
puts "Clock gates: [join [lmap {name count} $sizes { list $count $name }] {, }]"

source [file join [file dirname [info script]] .. common clock_tree.tcl]
