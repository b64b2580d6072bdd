# LEGAL PLACEMENT
# check_placement stops the flow itself on any fault.
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/placement_violations.txt

# SUPPLY PINS
global_connect
set open_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  error "Supply: $open_pins supply pins are not connected"
}
check_power_grid -net VDD
check_power_grid -net VSS

# CONSTRAINTS
# Every endpoint is constrained, and every input and output has its delays.
check_setup -verbose > $::env(REPORTS_DIR)/check_setup.txt
if {[file size $::env(REPORTS_DIR)/check_setup.txt] > 0} {
  error "Constraints: check_setup finds gaps, see check_setup.txt"
}

# SCAN CHAINS
source [file join [file dirname [info script]] .. common scan.tcl]
set chained 0
for {set chain 0} {$chain < 4} {incr chain} {
  set length [trace_scan_chain scan_in scan_out $chain]
  puts "Scan: chain $chain runs through $length flip-flops"
  incr chained $length
}
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_scan_flop [[$inst getMaster] getName]]} {
    incr flops
  }
}
if {$chained != $flops} {
  error "Scan: the chains hold $chained of $flops scan flip-flops"
}
