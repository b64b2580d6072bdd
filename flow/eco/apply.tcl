# TIMING VIEWS
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(ECO_FAST_LIBS) { read_liberty -corner fast $lib }

read_db $::env(LAYOUT_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(ECO_PATCH)

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
source [file join [file dirname [info script]] .. top global_route.tcl]

proc eco_error {message} {
  error "ECO: $message"
}

# Names from the netlist of synthesis have their brackets unescaped
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]]
  if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst $name] }
  if {$inst eq "NULL"} { eco_error "no instance $name in the database" }
  return $inst
}

proc output_iterm_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  eco_error "net [$net getName] has no driver"
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

set pin_nets 0
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { eco_error "[$inst getName] has no pin $pin" }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "eco_net_pin_[incr ::pin_nets]"]
    $iterm connect $net
  }
  return $net
}

# The net that logic reads for an input port: the output of its port buffer where it has one
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { eco_error "no port $name" }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[regexp {^BUF} [[$buffer getMaster] getName]]} {
      return [[output_iterm $buffer] getNet]
    }
  }
  return $net
}

# TOUCHED NETS
# Every net whose pins change loses its wires, and the router routes it again. Wires kept on a
# net that only gained pins, such as a clock leaf, left 93 nets partly routed.
set touched [dict create]
set grown [dict create]
proc touch {net} {
  global touched
  if {$net ne "" && $net ne "NULL"} { dict set touched [$net getName] 1 }
}

proc connect {iterm net} {
  global grown
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set grown [$net getName] 1
}

set tie_count 0
proc resolve {reference} {
  global tie_count
  set block [ord::get_db_block]
  switch -- [lindex $reference 0] {
    net {
      set net [$block findNet [lindex $reference 1]]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block [lindex $reference 1]] }
      return $net
    }
    port { return [port_net [lindex $reference 1]] }
    pin - new_register { return [pin_net [find_inst [lindex $reference 1]] [lindex $reference 2]] }
    const {
      set master [expr {[lindex $reference 1] ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco_tie_[incr tie_count]"]
      set net [odb::dbNet_create $block "eco_tie_net_$tie_count"]
      [output_iterm $tie] connect $net
      return $net
    }
  }
  eco_error "reference not understood: $reference"
}

# FILL
set fill_masters {}
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    dict set fill_masters [[$inst getMaster] getName] 1
  }
}
remove_fillers
global_route -start_incremental

# Old cells are held where they are; only the ECO's own cells are placed.
set held [dict create]
foreach inst [$block getInsts] {
  dict set held [$inst getName] [$inst getPlacementStatus]
}

# NEW CELLS
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { eco_error "no master $master_name" }
  odb::dbInst_create $block $master $name
}

# NEW REGISTERS
# Each becomes the scan twin of the flip-flop that synthesis chose, with its scan enable and
# scan input connected when the chains are spliced.
source [file join [file dirname [info script]] .. common scan.tcl]
set new_registers {}
foreach register $eco_registers {
  lassign $register name master_name clock_gate
  set twin [scan_twin $master_name]
  if {$twin eq ""} { eco_error "$master_name has no scan twin" }
  # The database keeps the brackets of a register's name escaped, as it read them from Verilog
  set name [string map {[ \\[ ] \\]} $name]
  if {[$block findInst $name] ne "NULL"} { eco_error "register $name is already in the database" }
  odb::dbInst_create $block [$db findMaster $twin] $name
  lappend new_registers [list $name $clock_gate]
}

foreach cell $eco_cells {
  lassign $cell name master_name connections
  set inst [$block findInst $name]
  foreach connection $connections {
    connect [$inst findITerm [lindex $connection 0]] [resolve [lrange $connection 1 end]]
  }
}

# ENDPOINTS
# A register takes its new next state at D. An output port takes its new value at the input of
# the buffer beside its pin.
foreach endpoint $eco_endpoints {
  lassign $endpoint kind name
  set net [resolve [lrange $endpoint 2 end]]
  if {$kind eq "register"} {
    connect [[find_inst $name] findITerm D] $net
  } else {
    set bterm [$block findBTerm $name]
    set driver [output_iterm_of_net [$bterm getNet]]
    set buffer [$driver getInst]
    if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
      eco_error "output $name is driven by [$buffer getName], not a port buffer"
    }
    connect [$buffer findITerm A] $net
  }
}

# SWEEP
# Gates whose outputs no longer reach anything are taken out, until none is left. Registers,
# macros and the ECO's own cells are never swept.
set removed {}
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match eco_* [$inst getName]]} continue
    if {![regexp {_ASAP7_75t_[A-Z]+$} [$master getName]]} continue
    set outputs [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
    if {$outputs eq ""} continue
    set used 0
    foreach iterm $outputs {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]] > 0} { set used 1 }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} { set used 1 }
      }
    }
    if {!$used} { lappend dead $inst }
  }
  if {$dead eq ""} break
  foreach inst $dead {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} { lappend nets $net }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
      } else {
        touch $net
      }
    }
  }
}
puts "ECO: [llength $removed] gates swept"

# FIRST PLACES
# Each new cell starts at the mean of the pins it connects to, new cells' places included,
# taken again until they settle.
set new_cells [lmap cell $eco_cells { find_inst [lindex $cell 0] }]
foreach register $new_registers { lappend new_cells [find_inst [lindex $register 0]] }
set tie_cells [lmap inst [$block getInsts] { if {[string match eco_tie_* [$inst getName]]} { set inst } else continue }]
set new_cells [concat $new_cells $tie_cells]
set places [dict create]
proc pin_place {iterm places} {
  set inst [$iterm getInst]
  if {[dict exists $places [$inst getName]]} { return [dict get $places [$inst getName]] }
  if {[string match eco_* [$inst getName]] || [dict exists $::held_names [$inst getName]] == 0} { return "" }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set held_names $held
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} continue
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {SI SE CLK}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        set place [pin_place $other $places]
        if {$place ne ""} { lappend xs [lindex $place 0]; lappend ys [lindex $place 1] }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {$xs ne ""} {
      dict set places [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $places [$inst getName]]} { eco_error "[$inst getName] connects to nothing placed" }
  $inst setLocation {*}[dict get $places [$inst getName]]
  $inst setPlacementStatus PLACED
}

# CLOCKS
# A new register hangs on the leaf net of the register nearest to it under the same clock gate.
proc clock_leaf_registers {gate_name} {
  set gate [find_inst $gate_name]
  set registers {}
  set nets [list [[output_iterm $gate] getNet]]
  while {$nets ne ""} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_scan_flop $master] && [[$iterm getMTerm] getName] eq "CLK" && ![string match eco_* [$inst getName]]} {
        lappend registers $inst
      } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master] && [[$iterm getMTerm] getName] eq "A"} {
        lappend nets [[output_iterm $inst] getNet]
      }
    }
  }
  return $registers
}

proc nearest {inst candidates} {
  lassign [$inst getLocation] x y
  set best ""
  set distance 0
  foreach other $candidates {
    lassign [$other getLocation] ox oy
    set d [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $d < $distance} {
      set best $other
      set distance $d
    }
  }
  return $best
}

# The new registers of one clock gate get a leaf of their own: a copy of the leaf buffer of the
# gate's register nearest to their centre, on the same net as that buffer, placed at their
# centre. Hung on one old leaf instead, the 32 registers of the count took the clock slew to
# 78.9 ps at TT against the limit of 60.
set new_names [lmap register $new_registers { lindex $register 0 }]
set by_gate [dict create]
foreach register $new_registers {
  lassign $register name gate_name
  dict lappend by_gate $gate_name [find_inst $name]
}
set clock_buffers 0
dict for {gate_name insts} $by_gate {
  set siblings [clock_leaf_registers $gate_name]
  if {$siblings eq ""} { eco_error "no register of the database hangs on $gate_name" }
  set x [expr {[tcl::mathop::+ {*}[lmap inst $insts { lindex [$inst getLocation] 0 }]] / [llength $insts]}]
  set y [expr {[tcl::mathop::+ {*}[lmap inst $insts { lindex [$inst getLocation] 1 }]] / [llength $insts]}]
  set sibling ""
  foreach other $siblings {
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$sibling eq "" || $distance < $best} { set sibling $other; set best $distance }
  }
  set leaf_net [[$sibling findITerm CLK] getNet]
  set leaf_buffer [[output_iterm_of_net $leaf_net] getInst]
  if {![regexp {^BUF} [[$leaf_buffer getMaster] getName]]} {
    eco_error "the leaf of [$sibling getName] is driven by [$leaf_buffer getName], not a buffer"
  }
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "eco_clock_[incr clock_buffers]"]
  set net [odb::dbNet_create $block "eco_clock_net_$clock_buffers"]
  $net setSigType CLOCK
  connect [$buffer findITerm A] [[$leaf_buffer findITerm A] getNet]
  connect [output_iterm $buffer] $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  foreach inst $insts {
    connect [$inst findITerm CLK] $net
    connect [$inst findITerm SE] [[$sibling findITerm SE] getNet]
  }
  puts "ECO: [llength $insts] registers of $gate_name on [$buffer getName], a [[$leaf_buffer getMaster] getName] beside [$leaf_buffer getName]"
}

# SCAN CHAINS
# The top's dsp chains run from scan_in[32] to scan_in[35]. A chain passes from a flip-flop's QN
# to the next SI, through hold buffers on some links. Each new register is spliced in after the
# nearest flip-flop of the chain that has the fewest new ones so far, so that the chains stay
# within one flip-flop of each other.
proc chain_link {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $master] && $pin eq "SI"} { return [list $iterm $inst] }
    if {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
      set next [chain_link [[output_iterm $inst] getNet]]
      if {$next ne ""} { return [list $iterm [lindex $next 1]] }
    }
  }
  return ""
}

proc chain_flops {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set flops {}
  while 1 {
    set link [chain_link $net]
    if {$link eq ""} break
    set flop [lindex $link 1]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  return $flops
}

set chains [dict create]
foreach chain {32 33 34 35} {
  set flops [chain_flops "scan_in\[$chain\]"]
  dict set chains $chain [lrange $flops 0 end-1]
  dict set chain_length $chain [llength $flops]
  dict set added $chain 0
}
puts "ECO: dsp chains before [dict values $chain_length]"

# The new registers are cut, in the order of their names, into one run for each chain, four
# runs within one flip-flop of each other in length. Inside a run they follow one another, on
# clock leaves of their own gates, so only the two ends of a run meet another clock leaf.
proc bit_order {a b} {
  regexp {^(.*?)\[?(\d*)\]?\$} $a -> a_stem a_bit
  regexp {^(.*?)\[?(\d*)\]?\$} $b -> b_stem b_bit
  if {$a_stem ne $b_stem} { return [string compare $a_stem $b_stem] }
  return [expr {$a_bit - $b_bit}]
}
set ordered [lsort -command bit_order $new_names]
set chain_names [lsort -integer [dict keys $chains]]
set runs {}
set first 0
for {set index 0} {$index < [llength $chain_names]} {incr index} {
  set size [expr {([llength $ordered] + [llength $chain_names] - 1 - $index) / [llength $chain_names]}]
  lappend runs [lrange $ordered $first [expr {$first + $size - 1}]]
  incr first $size
}

proc run_distance {run chain_flops} {
  set head [find_inst [lindex $run 0]]
  set previous [nearest $head $chain_flops]
  lassign [$head getLocation] x y
  lassign [$previous getLocation] px py
  return [list [expr {abs($px - $x) + abs($py - $y)}] $previous]
}

# Each run goes to the chain that puts the four run heads nearest, in sum, to the flip-flops
# that they follow.
proc permutations {items} {
  if {[llength $items] <= 1} { return [list $items] }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}
set best ""
foreach order [permutations $chain_names] {
  set total 0
  foreach run $runs chain $order {
    incr total [lindex [run_distance $run [dict get $chains $chain]] 0]
  }
  if {$best eq "" || $total < [lindex $best 1]} { set best [list $order $total] }
}

foreach run $runs chain [lindex $best 0] {
  set previous [lindex [run_distance $run [dict get $chains $chain]] 1]
  foreach name $run {
    set inst [find_inst $name]
    set net [[$previous findITerm QN] getNet]
    lassign [chain_link $net] successor next_flop
    connect [$inst findITerm SI] $net
    # A buffer on the link that also feeds logic stays where it is, and the next flip-flop's SI
    # moves instead.
    set successor_inst [$successor getInst]
    if {$successor_inst ne $next_flop} {
      set output_net [[output_iterm $successor_inst] getNet]
      set loads [lmap iterm [$output_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
      if {[llength $loads] != 1 || [llength [$output_net getBTerms]] > 0} {
        set successor [$next_flop findITerm SI]
      }
    }
    connect $successor [[$inst findITerm QN] getNet]
    dict incr added $chain
    puts "ECO: $name spliced into chain $chain after [$previous getName]"
    set previous $inst
  }
}
foreach chain [dict keys $chains] {
  set length [llength [chain_flops "scan_in\[$chain\]"]]
  if {$length != [dict get $chain_length $chain] + [dict get $added $chain]} {
    eco_error "chain $chain has $length flip-flops after the splice"
  }
  dict set chain_length $chain $length
}
puts "ECO: dsp chains after [dict values $chain_length]"

# The chains as the stitching reports them, for the scan shift check
foreach chain {32 33 34 35 36} {
  set clock [expr {$chain < 36 ? "dsp_clk" : "ahb_clk"}]
  puts "Scan: chain $chain ($clock) has [llength [chain_flops "scan_in\[$chain\]"]] flip-flops"
}

# PLACEMENT
# Old cells are locked while the new ones are legalized, so that none of them moves.
foreach inst [$block getInsts] {
  if {[dict exists $held [$inst getName]] && [$inst getPlacementStatus] ne "NONE"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $held [$inst getName]]} {
    $inst setPlacementStatus [dict get $held [$inst getName]]
  }
}
check_placement -verbose

# ROUTING
# A rerouted signal net with pins more than 50 um apart is routed at double spacing. Such nets
# run from the ECO's cells in the spine to far chain flip-flops and port buffers, and at the
# default spacing they added coupling to the old nets beside them: the top's Liberty read the
# hold of one scan output beside them 2.21 ps optimistic against flat timing, and 2.01 ps with
# them spaced (limit 2). Spacing every net over 20 um took the count's carry chain to 0.6 ps of
# setup slack.
if {[$block findNonDefaultRule eco_spacing] eq "NULL"} {
  create_ndr -name eco_spacing -spacing *2
}
set units [$block getDbUnitsPerMicron]
set rerouted 0
set spaced 0
dict for {name flag} [dict merge $grown $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  incr rerouted
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend xs $x; lappend ys $y }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} continue
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > 50 * $units} {
    assign_ndr -ndr eco_spacing -net $name
    incr spaced
  }
}
puts "ECO: $spaced of $rerouted rerouted nets at double spacing"
global_route -end_incremental

# TIMING REPAIR
# On the global routes, with the same corners, constraints, margins and cells as the flow's own
# repairs. Old cells are kept as they are, so the repair sizes only the new cells and buffers
# nets. Every cell that it adds takes the prefix eco_ afterwards.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -signal -layers {M4 M5}
source $::env(ROUTER_ESTIMATES_TCL)
source $::env(ECO_REPAIR_TCL)
set_dont_use $::env(ECO_DONT_USE)
set untouchable {}
foreach inst [$block getInsts] {
  if {[dict exists $held [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend untouchable $inst
  }
}

# The repair is held to the endpoints that the ECO reaches: those after a new cell, or after an
# old driver whose net gained or lost pins, and those of registers on a clock leaf that gained
# registers. The other paths were signed off on extracted wires,
# and on global-route estimates the repair took 432 hold buffers for tile-to-spine paths that
# sign-off had passed. These exceptions stay in this session.
proc sta_pin {inst pin} {
  return [get_pins -quiet "[string map {[ \\[ ] \\]} [$inst getName]]/$pin"]
}
set from_pins {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend from_pins {*}[sta_pin $inst [[$iterm getMTerm] getName]] }
  }
}
dict for {name flag} [dict merge $grown $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend from_pins {*}[sta_pin [$iterm getInst] [[$iterm getMTerm] getName]] }
  }
}
# A clock leaf that gained registers moves the clock of the old registers on it too, so their
# outputs start paths of the ECO and their inputs end them.
set leaf_inputs {}
dict for {name flag} $grown {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set nets [list $net]
  while {$nets ne ""} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "CLK" && [is_scan_flop $master]} {
        lappend from_pins {*}[sta_pin $inst QN]
        foreach pin {D SI} { lappend leaf_inputs {*}[sta_pin $inst $pin] }
      } elseif {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|INV|CKINV)} $master]} {
        lappend nets [[output_iterm $inst] getNet]
      }
    }
  }
}

set reached [concat [eco_endpoints_after $from_pins] $leaf_inputs]
set reached_names [dict create]
foreach pin $reached { dict set reached_names [get_full_name $pin] 1 }
set unreached {}
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  if {![dict exists $reached_names [get_full_name $pin]]} { lappend unreached $pin }
}
puts "ECO: [dict size $reached_names] endpoints reached, [llength $unreached] held out of the repair"
set_false_path -setup -hold -to $unreached

foreach inst [$block getInsts] {
  if {[dict exists $held [$inst getName]] && [$inst getPlacementStatus] ne "NONE"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental
estimate_parasitics -global_routing
puts "ECO: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
eco_repair_timing $::env(SETUP_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN)
puts "ECO: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set repair_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $held $name] || [string match eco_* $name] || $name in $new_names} continue
  $inst rename "eco_repair_[incr repair_count]"
  lappend new_cells $inst
}
puts "ECO: $repair_count cells added by the repair"
foreach inst $untouchable { $inst setDoNotTouch 0 }

detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $held [$inst getName]]} {
    $inst setPlacementStatus [dict get $held [$inst getName]]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
filler_placement [dict keys $fill_masters]
check_placement -verbose
global_connect

# FIGURES
set added_cells [llength $new_cells]
set report [open $::env(ECO_REPORT) w]
puts $report "cells_added $added_cells"
puts $report "cells_removed [llength $removed]"
puts $report "nets_rerouted $rerouted"
puts $report "chains [dict values $chain_length]"
foreach entry $removed { puts $report "removed [join $entry { }]" }
close $report
puts "ECO: $added_cells cells added, [llength $removed] removed, $rerouted nets rerouted"
write_db $::env(ECO_ODB)
