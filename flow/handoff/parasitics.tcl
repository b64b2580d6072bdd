# The extraction reads the corner's libraries and has the routing obstructions taken out, as in
# the flow's final report. Without any Liberty it took 60 fewer pieces of the tile's metal, and
# 55 of its nets came out with other resistances.
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
set obstructions [[ord::get_db_block] getObstructions]
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
puts "Parasitics: [llength $obstructions] routing obstructions taken out"

define_process_corner -ext_model_index $::env(RC_MODEL) X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF)
