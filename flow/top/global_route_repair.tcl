source [file join [file dirname [info script]] global_route.tcl]
source $::env(ROUTER_ESTIMATES_TCL)

# HOLD BUFFERS
# The platform's list of cells kept out bars every cell under one drive strength, the kit's
# hold buffers among them. The tree's hook lets them in for its hold repair, but this stage
# reads the list again before its repairs, and its hold repair then took 3,080 plain buffers
# (top-area-0). The list that the stage reads keeps the same cells out but the hold buffers.
set kept_out {}
foreach pattern $::env(DONT_USE_CELLS) {
  if {$pattern eq "*xp*_ASAP7*"} {
    lappend kept_out {*}[lmap first {A HA I M N O X} { string cat $first *xp*_ASAP7* }]
  } else {
    lappend kept_out $pattern
  }
}
set ::env(DONT_USE_CELLS) $kept_out

# INPUT PORT HOLD
# The global routes overestimate the long nets from the input buffers to the input registers,
# extraction rules or not. In top-area-6, run without this setting, these paths were 5 to 13 ps
# shorter in the routed top than here, and eq_sample[0] met hold by 5.3 ps after 15.2 ps here.
# Hold repair here takes the dsp_clk inputs 15 ps earlier than the constraints do.
set early_inputs [get_ports {eq_* cw_*}]
for {set chain 0} {$chain < 36} {incr chain} {
  lappend early_inputs {*}[get_ports "scan_in\[$chain\]"]
}
foreach mode {func shift} {
  set_mode $mode
  set_input_delay {*}[at_mean_arrival dsp_clk] -min -15 $early_inputs
}
set_mode func
