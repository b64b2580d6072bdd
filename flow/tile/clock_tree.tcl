estimate_parasitics -placement

# LEAF BUFFER SIZES
# The tree builder gives the leaves x12 to x16 buffers for the clock pins of 2 fF of eight to
# sixteen gate copies. Each leaf takes the smallest buffer that keeps the edges at its gates
# within the slew aim and reaches them no later than the latest gate already is. Without that
# bound, slow leaves fell ahead of late gates and the skew grew by about 20 ps.
set buffer_cells [lmap name $::env(CLOCK_BUFFER_SIZES) { lindex [get_lib_cells */$name] 0 }]
set buffer_names [lmap cell $buffer_cells { get_name $cell }]
set gate_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "direction == input && is_clock"]
set latest [tcl::mathfunc::max {*}[lmap pin $gate_clocks { get_property $pin arrival_max_rise }]]
set sizes [dict create]
foreach buffer [get_cells -filter "ref_name =~ BUF*" clkbuf_*] {
  set output [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  set loads [get_pins -of_objects $output -filter "direction == input"]
  if {[llength [get_cells -of_objects $loads -filter "ref_name =~ BUF*"]] > 0} continue
  set largest [lsearch $buffer_names [get_property $buffer ref_name]]
  if {$largest < 0} continue
  foreach cell [lrange $buffer_cells 0 $largest] {
    replace_cell $buffer $cell
    if {[tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin slew_max }]] > $::env(CLOCK_SLEW)} continue
    if {[tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin arrival_max_rise }]] <= $latest} break
  }
  dict incr sizes [get_name $cell]
}
puts "Clock leaves: [join [lmap {name count} $sizes { list $count $name }] {, }]"

# CLOCK GATE SIZES
# Each gate copy takes the smallest size that keeps its registers within the slew aim at the
# slow corner. A copy's latch draws internal power on every clock edge, about a third more in
# the strongest size than in the one a cluster of 16 registers needs. The tree now stands, so
# the gates' clock pins see real edges.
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
