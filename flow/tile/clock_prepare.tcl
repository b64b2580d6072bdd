source [file join [file dirname [info script]] .. common clock_wires.tcl]

# CLOCK GATES AT THE LEAVES
# Each clock gate is copied once for every cluster of up to CLOCK_GATE_LOADS of its registers,
# and each copy sits at the centre of its cluster and drives it directly. With one gate for
# 100 to 450 registers the tree parted near its root, and the 5% derates on the two separate
# clock paths of neighbouring registers under adjacent gates took their hold margin. With a
# copy at each leaf, neighbours share their clock path down to the last levels of the tree.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set gate_loads $::env(CLOCK_GATE_LOADS)

# Clusters of {iterm x y}: halves along the wider side down to at most $limit loads each, then
# moved to the nearest centre until no load moves, so that outlying registers join their
# neighbours. A cluster that has grown over the limit is halved again.
proc halves {loads limit} {
  set count [expr {int(ceil([llength $loads] / double($limit)))}]
  if {$count <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set split [expr {[llength $loads] * ($count / 2) / $count}]
  return [concat [halves [lrange $sorted 0 [expr {$split - 1}]] $limit] \
                 [halves [lrange $sorted $split end] $limit]]
}

proc centre {group} {
  set count [llength $group]
  return [list [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / $count}] \
               [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / $count}]]
}

proc distance {load point} {
  return [expr {abs([lindex $load 1] - [lindex $point 0]) + abs([lindex $load 2] - [lindex $point 1])}]
}

proc clusters {loads limit} {
  set groups [halves $loads $limit]
  for {set round 0} {$round < 50} {incr round} {
    set centres [lmap group $groups { centre $group }]
    set moved [lmap group $groups { list }]
    foreach load $loads {
      set best -1
      set other 0
      foreach point $centres {
        set cost [distance $load $point]
        if {$best < 0 || $cost < $best_cost} {
          set best $other
          set best_cost $cost
        }
        incr other
      }
      lset moved $best [concat [lindex $moved $best] [list $load]]
    }
    set moved [lmap group $moved { if {[llength $group] == 0} continue; set group }]
    if {$moved eq $groups} break
    set groups $moved
  }
  return [concat {*}[lmap group $groups { halves $group $limit }]]
}

set gates [lmap inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set inst
}]
set copies 0
foreach gate $gates {
  set name [$gate getName]
  set output [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set groups [clusters $loads $gate_loads]

  set index 0
  foreach group $groups {
    if {$index == 0} {
      set copy $gate
      $gate swapMaster $gate_master
    } else {
      set copy [odb::dbInst_create $block $gate_master ${name}_$index]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group]))}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
  puts "Clock gates: $name drives [llength $loads] registers as [llength $groups] copies"
}
puts "Clock gates: [llength $gates] gates, $copies copies added"
detailed_placement
