source [file join [file dirname [info script]] global_route.tcl]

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
# The constraints count port delays from the register nearest the mean clock arrival. Between
# global route and the routed top the top's registers came 8 ps nearer to the input registers
# (top-area-1), so input ports that met hold here by the margin missed by 5 ps in the routed
# top. Hold repair here takes the dsp_clk inputs 15 ps earlier than the constraints do.
set early_inputs [get_ports {eq_* cw_*}]
for {set chain 0} {$chain < 36} {incr chain} {
  lappend early_inputs {*}[get_ports "scan_in\[$chain\]"]
}
foreach mode {func shift} {
  set_mode $mode
  set_input_delay {*}[at_mean_arrival dsp_clk] -min -15 $early_inputs
}
set_mode func
