source [file join [file dirname [info script]] .. common scan.tcl]

# SCAN FLIP-FLOPS
# Every flip-flop takes its scan twin under the same name, with SE on
# scan_en. The reset synchronizers keep their asynchronous reset, which no
# scan flip-flop has, and stay out of the chains.
set db [ord::get_db]
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [is_scan_flop [$master getName]]} continue
  if {[string match ICG* [$master getName]]} continue
  set name [$inst getName]
  if {[regexp {^u_(dsp|ahb)_reset_sync\.} $name]} {
    incr kept
    continue
  }
  set twin_name [scan_twin [$master getName]]
  if {$twin_name eq ""} {
    error "Scan: $name ([$master getName]) has no scan twin"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $enable
  incr swapped
}
puts "Scan: $swapped flip-flops swapped for their scan twins, $kept reset synchronizer flip-flops kept"
