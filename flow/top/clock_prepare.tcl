source [file join [file dirname [info script]] .. common clock_wires.tcl]

# SRAM CLOCK PINS
# OpenROAD's tree builder puts every macro on one tree balanced to the tiles' insertion delay,
# which clocks the SRAMs well ahead of the registers around them. Their clock pins therefore
# leave the clock net here and join the register tree once it stands.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "mlsd_tile"} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {![get_property $pin is_clock]} continue
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
if {[llength $::sram_clock_pins] == 0} {
  error "Clock: no SRAM clock pin found"
}
puts "Clock: [llength $::sram_clock_pins] SRAM clock pins wait for the register tree"
