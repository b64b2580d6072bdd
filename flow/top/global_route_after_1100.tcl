# SCAN MODE NET
# scan_mode is a constant under case analysis in both modes, so repair sees no slew on its net,
# while sign-off judges the slew at every pin. The hold buffer that the tree's repair left at the
# port drove the three reset bypass gates with 447 ps of slew at SS (run grade-top-1). Each buffer
# on the port's net becomes a BUFx4f, and the slew of every net is repaired once more after hold
# repair has added its buffers.
set block [ord::get_db_block]
global_route -start_incremental
set resized {}
foreach iterm [[[$block findBTerm scan_mode] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    replace_cell [$inst getName] BUFx4f_ASAP7_75t_L
    lappend resized [$inst getName]
  }
}
estimate_parasitics -global_routing
repair_design
detailed_placement
global_route -end_incremental
puts "Scan mode: [llength $resized] buffers made BUFx4f ([join $resized {, }])"
