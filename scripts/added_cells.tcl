# ADDED CELLS BY PURPOSE
# Every standard cell of a layout that synthesis did not write, by the step that added it, and
# the repeaters and hold cells by the bus that they serve: the net family of the register,
# port or tile pin at the root of their chain.
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

proc purpose {name} {
  foreach {pattern kind} {
    clkbuf* clock clkload* clock clkinv* clock
    hold* hold
    input* port output* port
    load_slew* repair max_length* repair max_cap* repair wire* repair split* repair
    rebuffer* setup remap* setup clone* setup gate_clone* setup
  } {
    if {[string match $pattern $name]} { return $kind }
  }
  return ""
}

proc family {name} {
  regsub -all {\\} $name {} name
  regsub -all {\[[0-9]+\]} $name {} name
  regsub {\$.*} $name {} name
  return $name
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# The register, port or tile pin that a chain of added cells starts from
proc root {inst} {
  for {set step 0} {$step < 500} {incr step} {
    set net [input_net $inst]
    if {$net eq "NULL"} { return "?" }
    foreach bterm [$net getBTerms] { return "port [family [$bterm getName]]" }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "?" }
    set cell [$driver getInst]
    if {[purpose [$cell getName]] ne ""} {
      set inst $cell
      continue
    }
    if {[[$cell getMaster] isBlock]} { return "macro pin [family [[$driver getMTerm] getName]]" }
    if {[string match _* [$cell getName]]} { return "logic [family [$net getName]]" }
    return "register [family [$cell getName]]"
  }
  return "?"
}

# Scan enable tree
set scan_enable {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
    dict set scan_enable [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }
}

set counts [dict create]
set families [dict create]
set synthesized 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]]} continue
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  set name [$inst getName]
  set kind [purpose $name]
  if {[dict exists $scan_enable $name]} {
    set kind "scan enable"
  }
  if {$kind eq ""} {
    incr synthesized
    continue
  }
  dict incr counts $kind
  if {$kind in {hold repair setup}} {
    dict incr families "$kind|[root $inst]"
  }
}

set report [open $::env(REPORT) w]
puts $report [format "%-14s %8s" purpose cells]
puts $report [format "%-14s %8d" synthesized $synthesized]
dict for {kind count} $counts {
  puts $report [format "%-14s %8d" $kind $count]
}
puts $report "\nRepeaters and hold cells by the bus at the root of their chain, largest first\n"
set ranked [lsort -integer -decreasing -stride 2 -index 1 [dict get $families]]
foreach {key count} [lrange $ranked 0 79] {
  lassign [split $key |] kind root
  puts $report [format "%-8s %6d  %s" $kind $count $root]
}
close $report
