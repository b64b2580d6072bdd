# LAYER CAPACITY
# Over the tiles the top has only their reserved M6 tracks, and over the SRAMs M6 is the only
# layer along x. Neither carries local wiring, so M6 is not derated. M2 at 10% and M4 at 15%
# ease the SRAM pin channels, whose pins are reached on M4 and which take the hold buffers of
# the SRAM inputs. The stock 25% left 165 gcell edges over capacity, and M6 at 10% with M2 at
# 15% and M4 at 20% still four after repair.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.0

# RESET NETS
# Repair does not buffer against crosstalk, so the asynchronous reset nets, from each reset port
# through its buffers to the synchronizers, are routed at twice the spacing to keep a
# neighbour's edge off them.
set block [ord::get_db_block]
if {[$block findNonDefaultRule reset_spacing] eq "NULL"} {
  create_ndr -name reset_spacing -spacing *2
}
foreach port {dsp_rst_n ahb_rst_n} {
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    assign_ndr -ndr reset_spacing -net [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
}
