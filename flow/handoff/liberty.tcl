foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}

# DESIGN
# From the layout, each tile is its own Liberty view, which comes in TIMING_LIBS. The flat
# design links the tile's netlist under every tile instance and reads its SPEF there.
set source $::env(VIEW_SOURCE)
switch $source {
  layout {
    read_db $::env(LAYOUT_ODB)
    set design [[ord::get_db_block] getName]
    proc read_parasitics {} {
      read_spef $::env(SPEF)
    }
  }
  flat {
    set design $::env(DESIGN)
    read_verilog $::env(TILE_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design $design
    set tiles [get_cells * -filter "ref_name == $::env(TILE_MASTER)"]
    if {[llength $tiles] == 0} {
      error "Liberty: $design has no instance of $::env(TILE_MASTER)"
    }
    foreach tile $tiles {
      if {[llength [get_cells -quiet [get_full_name $tile]/*]] == 0} {
        error "Liberty: [get_full_name $tile] holds no cells, so the tile's netlist did not link under it"
      }
    }

    # The netlists with supplies give the top's supply ports, which the model writes as supply
    # pins once each takes the type of the cell pins it reaches, as the layout types them
    set supplies {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set net [$bterm getNet]
      if {$net eq "NULL"} continue
      set types [lsort -unique [lmap iterm [$net getITerms] { [$iterm getMTerm] getSigType }]]
      if {$types in {POWER GROUND}} {
        $bterm setSigType $types
        lappend supplies [$bterm getName]
      }
    }
    if {[llength $supplies] == 0} {
      error "Liberty: no port of $design reaches only supply pins in $::env(TOP_NETLIST)"
    }
    proc read_parasitics {} {
      read_spef $::env(SPEF)
      foreach tile $::tiles {
        read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
      }
    }
  }
  default { error "Liberty: unknown source $source" }
}

# CONSTRAINTS
# The view carries scan_en arcs for the shift mode, so scan_en is timed as data here. The
# derates stay, because the view's setup and hold checks take them only from here.
read_parasitics
set ::env(SCAN_EN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Read again, because a net whose load the constraints set keeps the model reduced before them
read_parasitics

# MODEL
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $design $::env(VIEW_LIB)
if {$source eq "flat"} {
  puts "Liberty: $design written flat, with [llength $tiles] tiles linked from their netlist and supplies [join $supplies {, }]"
}
