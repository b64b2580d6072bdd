read_db $::env(LAYOUT_ODB)
source $::env(METAL_ROUTE_TCL)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc metal_error {message} {
  puts "METAL: ERROR: $message"
  exit 1
}

# CELLS AND CONNECTIONS BEFORE
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $state
}

proc connection_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

# A supply net's shapes and a kept net's wire, by length and count of its parts
proc supply_state {} {
  set state {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set layer [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        lappend state [list [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $state
}

proc wire_state {names} {
  set state [dict create]
  foreach name $names {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    dict set state $name [expr {$wire eq "NULL" ? "none" : [list [$wire getLength] [$wire count]]}]
  }
  return $state
}

set cells_before [cell_state]
set connections_before [connection_state]
set supply_before [supply_state]

# RULES
# Spacing in multiples of each layer's own, widths unchanged.
foreach factor {2 3 4} {
  if {[$block findNonDefaultRule metal_spacing_$factor] eq "NULL"} {
    create_ndr -name metal_spacing_$factor -spacing *$factor
  }
}

# NETS
# One net a line: its name, its spacing as a multiple of each layer's own, whether its wires
# are routed again or kept, and optionally layers=LOW-HIGH and length=UM (a least length). A net
# whose wires are kept holds the router's new wires beside it at its spacing.
set requests {}
set source [open $::env(METAL_NETS)]
foreach line [split [read $source] \n] {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} continue
  set options [lassign $line name factor action]
  if {$factor ni {1 2 3 4} || $action ni {route keep}} {
    metal_error "'$line' is not NET SPACING route|keep \[layers=LOW-HIGH\] \[length=UM\]"
  }
  set layers ""
  set length ""
  foreach option $options {
    if {![regexp {^(layers|length)=(\S+)$} $option -> key value]} {
      metal_error "option '$option' of $name is not layers=LOW-HIGH or length=UM"
    }
    set $key $value
  }
  if {[$block findNet $name] eq "NULL"} {
    metal_error "no net $name in [file tail $::env(LAYOUT_ODB)]"
  }
  lappend requests [list $name $factor $action $layers $length]
}
close $source
if {[llength $requests] == 0} {
  metal_error "no net to route in $::env(METAL_NETS)"
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
source [file join [file dirname [info script]] .. top global_route.tcl]

global_route -start_incremental
set rerouted [dict create]
set kept [dict create]
foreach request $requests {
  lassign $request name factor action layers length
  set net [$block findNet $name]
  if {[dict exists $rerouted $name] || [dict exists $kept $name]} continue
  if {$factor > 1} {
    assign_ndr -ndr metal_spacing_$factor -net $name
  }
  if {$layers ne ""} {
    metal_layers $name $layers
  }
  if {$length ne "" && $length > 0} {
    metal_least_length $name $length
  }
  if {$action eq "keep"} {
    dict set kept $name $factor
    continue
  }
  dict set rerouted $name $factor
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "METAL: [dict size $kept] nets keep their wires at wider spacing"
set kept_before [wire_state [dict keys $kept]]
puts "METAL: [dict size $rerouted] nets routed again"
global_route -end_incremental

# DETAILED ROUTE
metal_detailed_route $::env(METAL_DRC_REPORT)
global_connect

# CELLS AND CONNECTIONS AFTER
set cells_after [cell_state]
set connections_after [connection_state]
set changed_cells 0
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $state} {
    if {[incr changed_cells] <= 20} { puts "METAL: cell $name changed" }
  }
}
set added_cells [expr {[dict size $cells_after] - [dict size $cells_before]}]
set changed_connections 0
dict for {name pins} $connections_before {
  if {![dict exists $connections_after $name] || [dict get $connections_after $name] ne $pins} {
    if {[incr changed_connections] <= 20} { puts "METAL: net $name changed its pins" }
  }
}
# A kept net whose wire the router moved to make way is listed with its length before and after.
set changed_wires 0
set moved_report [open $::env(METAL_MOVED_REPORT) w]
dict for {name state} [wire_state [dict keys $kept]] {
  set before [dict get $kept_before $name]
  if {$before ne $state} {
    incr changed_wires
    puts $moved_report [format "%s %.3f %.3f %s" $name [expr {[lindex $before 0] / double($units)}] \
      [expr {[lindex $state 0] / double($units)}] [[$block findNet $name] getSigType]]
  }
}
close $moved_report
puts "METAL: $changed_wires kept nets moved by the router, listed in [file tail $::env(METAL_MOVED_REPORT)]"
set supply_same [expr {[supply_state] eq $supply_before}]
if {$changed_cells > 0 || $added_cells != 0 || $changed_connections > 0 \
    || [dict size $connections_after] != [dict size $connections_before] || !$supply_same} {
  metal_error "$changed_cells cells changed, $added_cells added, $changed_connections nets changed pins,\
    supply shapes [expr {$supply_same ? "unchanged" : "changed"}]"
}

set report [open $::env(METAL_REPORT) w]
dict for {name factor} $kept {
  puts $report "$name $factor keep"
}
dict for {name factor} $rerouted {
  puts $report "$name $factor route"
}
close $report
puts "METAL: cells, connections and supply shapes unchanged, [dict size $rerouted] nets routed again"
write_db $::env(METAL_ODB)
