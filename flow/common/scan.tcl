# SCAN TWINS
# ASAP7 flip-flop DFFHQNxN (DFFLQNxN) has the scan twin SDFHxN (SDFLxN) of the same flavour.
# Both store the inverse of D at QN, so a swapped flop keeps its function while SE is low.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge size flavour]} {
    return SDF${edge}x${size}_$flavour
  }
  return ""
}

proc is_scan_flop {master_name} {
  return [regexp {^SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+$} $master_name]
}

# SWAP
# Every flip-flop is replaced by its scan twin under the same instance name, with SE on the
# net of the scan enable port. SI stays open until the chains are stitched.
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [is_scan_flop [$master getName]]} continue
    if {[regexp {^ICG} [$master getName]]} continue
    set twin_name [scan_twin [$master getName]]
    if {$twin_name eq ""} {
      error "[$inst getName]: [$master getName] has no scan twin"
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "[$inst getName]: scan twin $twin_name is not in the libraries"
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  puts "Scan: $swapped flip-flops swapped for their scan twins"
  return $swapped
}

# STITCH
# The placed scan flip-flops are split by x into equal chains. Each chain runs down the west
# half of its stretch and back up the east half, row band by row band, so that both of its
# ends lie near the north edge. QN feeds the next SI, so every chain inverts.
proc chain_order {flops descending band} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row_band [expr {int(floor(($descending ? -$y : $y) / $band))}]
    lappend keyed [list $inst [expr {$row_band % 2 ? -$x : $x}] $row_band]
  }
  return [lmap item [lsort -integer -index 2 [lsort -integer -index 1 $keyed]] { lindex $item 0 }]
}

proc output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

# A driver left without a load goes, and so do the cells that fed only it.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unloaded $input
  }
}

proc stitch_scan_chains {count in_port out_port band {exclude {}}} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop [[$inst getMaster] getName]]} continue
    if {[lsearch -glob $exclude [$inst getName]] >= 0} continue
    if {![$inst isPlaced]} {
      error "Scan: [$inst getName] is not placed, so it can't be chained by location"
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]

  for {set chain 0} {$chain < $count} {incr chain} {
    set members [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $members] / 2}]
    set order [concat [chain_order [lrange $members 0 [expr {$half - 1}]] 1 $band] \
                      [chain_order [lrange $members $half end] 0 $band]]

    set previous [[$block findBTerm "$in_port\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "$in_port\[$chain\]"]
      [$block findBTerm "$in_port\[$chain\]"] connect $previous
    }
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net $block $inst]
    }

    # The RTL ties the chain output low until stitching. Its tie cell goes.
    set out [$block findBTerm "$out_port\[$chain\]"]
    set tied [$out getNet]
    $out disconnect
    if {$tied ne "NULL"} {
      remove_unloaded $tied
    }
    $out connect $previous
    puts "Scan: chain $chain has [llength $order] flip-flops"
  }
}

# CHAIN CHECK
# A chain is followed from its input port through SI and QN, across the buffers and
# inverters (any one-input cell) that repair may have put in, to its output port.
proc one_input_cell {master} {
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  return [expr {$inputs == 1}]
}

proc scan_successors {net out_port} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq $out_port} {
        lappend found port
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $master]} {
        lappend found $inst
      } elseif {[one_input_cell [$inst getMaster]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc trace_scan_chain {in_port out_port chain} {
  set block [ord::get_db_block]
  set out "$out_port\[$chain\]"
  set net [[$block findBTerm "$in_port\[$chain\]"] getNet]
  set length 0
  while 1 {
    set next [scan_successors $net $out]
    if {[llength $next] != 1} {
      error "Scan: chain $chain breaks after $length flip-flops, [llength $next] successors"
    }
    if {$next eq "port"} {
      return $length
    }
    incr length
    set net [[$next findITerm QN] getNet]
  }
}

proc scan_chain_members {in_port out_port chain} {
  set block [ord::get_db_block]
  set out "$out_port\[$chain\]"
  set net [[$block findBTerm "$in_port\[$chain\]"] getNet]
  set members {}
  while 1 {
    set next [scan_successors $net $out]
    if {[llength $next] != 1} {
      error "Scan: chain $chain breaks after [llength $members] flip-flops, [llength $next] successors"
    }
    if {$next eq "port"} {
      return $members
    }
    lappend members $next
    set net [[$next findITerm QN] getNet]
  }
}

# The pin through which a chain reaches its output port: the input of the port's own buffer,
# whose output drives the port alone, or else the port itself. A buffer that repair put on the
# last QN net may serve functional loads as well, so the chain never leaves through it.
proc scan_tail_load {out_port} {
  set bterm [[ord::get_db_block] findBTerm $out_port]
  set net [$bterm getNet]
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$driver ne "" && $loads == 0 && [one_input_cell [$driver getMaster]]} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { return $iterm }
    }
  }
  return $bterm
}

# RESTITCH BY CLOCK NET
# Once the tree stands, each chain keeps its flip-flops but visits them one clock net at a
# time. A hop between two flip-flops on one leaf net sees no skew and no derated clock path,
# so only the hops between leaf nets need hold cells. The leaf nets follow each other in the
# order in which the placed chain first reached them, and a chain never ends on a
# synchronizer's first stage.
proc restitch_by_clock_net {in_port out_port chains} {
  set block [ord::get_db_block]
  set hops_before 0
  set hops_after 0
  foreach chain $chains {
    set members [scan_chain_members $in_port $out_port $chain]
    set out "$out_port\[$chain\]"

    set groups [dict create]
    set index 0
    foreach inst $members {
      set clock [[[$inst findITerm CLK] getNet] getName]
      if {$index > 0 && $clock ne $previous_clock} { incr hops_before }
      set previous_clock $clock
      dict lappend groups $clock $inst
      incr index
    }
    set order [concat {*}[dict values $groups]]
    incr hops_after [expr {[dict size $groups] - 1}]
    if {[string match *.meta* [[lindex $order end] getName]]} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    set head [[[lindex $members 0] findITerm SI] getNet]
    set tail_load [scan_tail_load $out]
    set old_nets [list [[$tail_load getNet] getName]]
    foreach inst $members {
      set si [$inst findITerm SI]
      lappend old_nets [[$si getNet] getName]
      $si disconnect
    }
    $tail_load disconnect

    set previous $head
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net $block $inst]
    }
    $tail_load connect $previous

    foreach name [lsort -unique $old_nets] {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        remove_unloaded $net
      }
    }
    set length [llength [scan_chain_members $in_port $out_port $chain]]
    if {$length != [llength $members]} {
      error "Scan: chain $chain has $length flip-flops after restitching, [llength $members] before"
    }
    puts "Scan: chain $chain restitched over [dict size $groups] clock nets"
  }
  puts "Scan: hops between clock nets, $hops_before before and $hops_after after restitching"
}
