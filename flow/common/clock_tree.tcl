# PORT BUDGETS
# The constraints count port delays from the mean clock arrival at the registers, which exists
# only now that the tree stands. The flow no longer holds SDC_FILE here.
source [file join [file dirname [info script]] modes.tcl]

# INPUT BUFFERS
# The flow buffers no input that case analysis holds, such as scan_en, so each input port that
# does not drive exactly one buffer gets one now.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  if {[$bterm getName] in $clock_ports} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  if {[llength $loads] == 0} continue
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  lassign [$bterm getFirstPinLocation] found x y
  set name [regsub -all {\W} [$bterm getName] _]
  insert_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] -buffer_cell BUFx4_ASAP7_75t_L \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name input_$name -net_name ${name}_buffered
  puts "Input buffers: [$bterm getName] had [llength $loads] loads"
}

# SCAN CHAINS BY CLOCK NET
source [file join [file dirname [info script]] scan.tcl]
restitch_by_clock_net scan_in scan_out $::env(RESTITCH_CHAINS)
estimate_parasitics -placement
repair_design_helper

# REPAIR
# The kit's hold buffers give several times a plain buffer's delay for their area. The platform
# keeps every cell of under one drive strength out, these among them, so they are let in for
# hold repair here.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
