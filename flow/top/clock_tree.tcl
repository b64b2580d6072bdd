# ESTIMATES
# From here on the router's estimates follow the extraction rules, with the tree built on the
# platform's layer values.
source $::env(ROUTER_ESTIMATES_TCL)

# PORT BUFFERS AT THEIR PINS
# Placement draws a port's buffer toward the registers on its other side, up to 40 um from the
# pin. The wire from the pin to the buffer then lies inside the top's Liberty model, which times
# it poorly: its hold requirement at the equalizer inputs was up to 10.4 ps optimistic against
# flat timing. The buffer or repeater on each port's net is moved to the core's edge beside the
# pin and kept there.
set block [ord::get_db_block]
set core [$block getCoreArea]
set port_buffers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
  set direction [$bterm getIoType]
  set cells {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {($direction eq "INPUT" && [$iterm isInputSignal]) || ($direction eq "OUTPUT" && [$iterm isOutputSignal])} {
      lappend cells [$iterm getInst]
    }
  }
  if {[llength $cells] != 1} continue
  set buffer [lindex $cells 0]
  if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} continue
  lassign [$bterm getFirstPinLocation] found x y
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr {max([$core xMin], min($x - $width / 2, [$core xMax] - $width))}]
  set y [expr {max([$core yMin], min($y - $height / 2, [$core yMax] - $height))}]
  $buffer setLocation $x $y
  lappend port_buffers $buffer
}
detailed_placement
foreach buffer $port_buffers {
  $buffer setPlacementStatus FIRM
}
puts "Port buffers: [llength $port_buffers] moved to their pins"

# TREE NETS
# Nets reached from the clock's source net through buffers and inverters alone, with the
# source's polarity, each with the count of register clock pins on it. Nets behind clock gates
# are left out.
proc tree_nets {source_net} {
  set found {}
  set visited {}
  set pending [list [list $source_net 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net inverted
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[$master isBlock]} continue
      if {[$master isSequential] && ![string match ICG* $name]} {
        incr registers
      } elseif {[regexp {^(BUF|INV|CKINV)} $name]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$inverted ^ [string match *INV* $name]}]]
          }
        }
      }
    }
    if {!$inverted && $net ne $source_net} {
      lappend found [list $net $registers]
    }
  }
  return $found
}

proc net_centre {net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} continue
    incr x $pin_x
    incr y $pin_y
    incr count
  }
  return [list [expr {double($x) / $count}] [expr {double($y) / $count}]]
}

# SRAMS ON THE REGISTER TREE
# An SRAM clock pin loads 25 fF, more than a whole leaf of registers, so each SRAM gets a BUFx12
# of its own, of the tree's flavour, beside the driver of the tree net that it hangs on. That
# net sees 1.2 fF more, and no net takes two of them. Of the twelve free tree nets whose
# drivers lie nearest to the SRAM, the buffer takes the one that clocks the SRAM nearest to the
# registers of its nearest leaf, at the slow and the fast corner alike. That clocks the SRAM
# with the registers that feed it and take its data.
proc signal_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[[$iterm getMTerm] getIoType] eq $direction} { return $iterm }
  }
  error "Clock: [$inst getName] has no $direction pin"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc sta_pin {iterm} {
  return [get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

proc rise_arrival {iterm {scene_index 0}} {
  set scene [[lindex [sta::scenes] $scene_index] name]
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [sta_pin $iterm]]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "Clock: no rising arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [expr {($early + $late) / 2}]
}

proc corner_arrivals {iterm} {
  set arrivals {}
  for {set index 0} {$index < [llength [sta::scenes]]} {incr index} {
    lappend arrivals [rise_arrival $iterm $index]
  }
  return $arrivals
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tries 12
set groups {}
foreach item $::sram_clock_pins {
  lassign $item inst_name pin_name net_name
  dict lappend groups [list $inst_name $net_name] $pin_name
}

# Nearest leaf and its registers' arrivals, all taken before any SRAM hangs on the tree
set plans {}
set leaf_centres {}
set tree {}
dict for {key pin_names} $groups {
  lassign $key inst_name net_name
  if {![dict exists $leaf_centres $net_name]} {
    set centres {}
    set nets {}
    foreach item [tree_nets [$block findNet $net_name]] {
      lassign $item net registers
      lappend nets $net
      if {$registers > 0} {
        lappend centres [list $net {*}[net_centre $net]]
      }
    }
    if {[llength $centres] == 0} {
      error "Clock: $net_name reaches no register through buffers"
    }
    dict set leaf_centres $net_name $centres
    dict set tree $net_name $nets
  }
  set inst [$block findInst $inst_name]
  set iterms [lmap pin_name $pin_names { $inst findITerm $pin_name }]
  set pin_x 0
  set pin_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr pin_x $x
    incr pin_y $y
  }
  set pin_x [expr {$pin_x / [llength $iterms]}]
  set pin_y [expr {$pin_y / [llength $iterms]}]
  set best ""
  foreach centre [dict get $leaf_centres $net_name] {
    lassign $centre leaf x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $leaf $distance]
    }
  }
  lassign $best leaf distance
  set targets ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      set targets [corner_arrivals $iterm]
      break
    }
  }
  set candidates {}
  foreach net [dict get $tree $net_name] {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    lassign [$driver getLocation] x y
    lappend candidates [list $net [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
  }
  set candidates [lmap item [lsort -integer -index 1 $candidates] { lindex $item 0 }]
  lappend plans [list $inst_name $pin_names $iterms $leaf $targets $candidates]
}

set used {}
set index 0
foreach plan $plans {
  lassign $plan inst_name pin_names iterms leaf targets candidates
  set leaf_master [[net_driver $leaf] getMaster]
  if {![regsub {^BUFx[0-9]+f?_} [$leaf_master getName] BUFx12_ master_name]} {
    error "Clock: the leaf driver of [$leaf getName] is no buffer"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "clkbuf_sram_$index"]
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  [signal_pin $buffer OUTPUT] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setPlacementStatus PLACED

  set input [signal_pin $buffer INPUT]
  set choice ""
  set tried 0
  foreach level $candidates {
    if {[dict exists $used [$level getName]]} continue
    if {[incr tried] > $tries} break
    $buffer setLocation {*}[[net_driver $level] getLocation]
    $input connect $level
    estimate_parasitics -placement
    set arrivals [corner_arrivals [lindex $iterms 0]]
    $input disconnect
    set miss [tcl::mathfunc::max {*}[lmap arrival $arrivals target $targets { expr {abs($arrival - $target)} }]]
    if {$choice eq "" || $miss < [lindex $choice 1]} {
      set choice [list $level $miss $arrivals]
    }
  }
  if {$choice eq ""} {
    error "Clock: no free tree net is left for $inst_name"
  }
  lassign $choice level miss arrivals
  dict set used [$level getName] 1
  $buffer setLocation {*}[[net_driver $level] getLocation]
  $input connect $level
  puts [format "Clock: %s (%s) by %s on %s at %s ps, the registers of %s at %s ps" $inst_name [join $pin_names] \
    [$buffer getName] [$level getName] [join [lmap value $arrivals { format %.1f $value }] /] [$leaf getName] \
    [join [lmap value $targets { format %.1f $value }] /]]
  incr index
}
estimate_parasitics -placement
detailed_placement

source [file join [file dirname [info script]] .. common clock_tree.tcl]
