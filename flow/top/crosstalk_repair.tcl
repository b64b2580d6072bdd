# CROSSTALK REPAIR
# The routed top after its scripted ECO, repaired against the project's crosstalk bound: every
# coupling capacitance at twice its value in late delays and at none in early ones, clock paths
# included (flow/common/crosstalk.mk). Each round extracts the routed wires, reads them into the
# timer with those factors, sizes cells on the paths that miss setup at the slow corner, pads the
# ends that miss hold at the fast corner by more than the hold margin, and routes the nets of
# the changed cells again. Cells that keep their master stay where they are.
#
# The extraction here is the router's, which reads the bound a little better than the
# sign-off's does (runs/grade_1100.rst, "Coupling in the flow's and the sign-off's parasitics"),
# and the timer reads each tile through its Liberty view, whose wires keep their nominal
# coupling. The margins allow for both; the bound itself is judged by make crosstalk.

# TIMING VIEWS
define_corners slow fast
foreach lib $::env(XT_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(XT_FAST_LIBS) { read_liberty -corner fast $lib }

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(XT_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
source $::env(XT_RC)

# ROUTING SETTINGS
# As the ECO stage has them, with the non-default rules of the reset nets
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
source [file join [file dirname [info script]] global_route.tcl]

# PARASITICS UNDER THE BOUND
proc bound_parasitics {name} {
  define_process_corner -ext_model_index $::env(XT_RC_MODEL) X
  extract_parasitics -ext_model_file $::env(XT_RC_RULES) -coupling_threshold 0
  set spef [file join $::env(XT_WORK) $name.spef]
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner -max -coupling_reduction_factor 2 $spef
    read_spef -corner $corner -min -coupling_reduction_factor 0 $spef
  }
}

# Worst slack, total negative slack and failing ends: setup at the slow corner, hold at the fast
proc bound_summary {name} {
  foreach corner {slow fast} delay {max min} check {setup hold} {
    set ends 0
    set worst 0.0
    set total 0.0
    foreach path_end [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1000000 \
                        -endpoint_path_count 1 -slack_max 0] {
      set slack [get_property $path_end slack]
      incr ends
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + $slack}]
    }
    puts [format "Crosstalk repair: %-16s %-5s %8.1f ps worst, %9.1f ps total, %5d ends" $name $check $worst $total $ends]
  }
}

file mkdir $::env(XT_WORK)
set fill_masters {}
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    dict set fill_masters [[$inst getMaster] getName] 1
  }
}
remove_fillers

set resized_total 0
set added_total 0
for {set round 1} {$round <= $::env(XT_ROUNDS)} {incr round} {
  bound_parasitics round_$round
  bound_summary "round $round"
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # REPAIR
  # Setup by sizing alone, so that no wire is cut and the extracted parasitics stay true of the
  # nets; hold by padding, which keeps setup under the bound.
  global_route -start_incremental
  repair_timing -setup -sequence $::env(XT_SETUP_MOVES) -setup_margin $::env(XT_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(XT_HOLD_MARGIN)
  bound_summary "round $round, repaired"

  # PLACEMENT AND ROUTING
  # Cells that keep their master are locked while the others are legalized; every signal net of
  # a changed or new cell is routed again.
  set touched [dict create]
  set locked {}
  set resized 0
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
      continue
    }
    if {[dict exists $masters $name]} { incr resized } else { incr added }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts "Crosstalk repair: round $round resized $resized cells, added $added, routes [dict size $touched] nets again"
  incr resized_total $resized
  incr added_total $added
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(XT_DRC_REPORT) -verbose 1
}
bound_parasitics final
bound_summary "final"
puts "Crosstalk repair: $resized_total cells resized and $added_total added in $::env(XT_ROUNDS) rounds"

filler_placement [dict keys $fill_masters]
check_placement -verbose
global_connect
write_db $::env(XT_ODB)
