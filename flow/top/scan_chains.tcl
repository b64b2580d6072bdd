source [file join [file dirname [info script]] .. common scan.tcl]

# FIRST PLACEMENT
# The pins are fixed, so the flow skips its own placement without them. The
# chains need the flip-flops' places.
global_placement -skip_io -density [place_density_with_lb_addon]

# CLOCK DOMAINS
# A flip-flop belongs to the clock port that its clock pin reaches back to,
# through clock gates and buffers
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  error "Scan: the clock of [$inst getName] reaches no clock port"
}

set block [ord::get_db_block]
set domains [dict create dsp_clk {} ahb_clk {}]
foreach inst [$block getInsts] {
  if {![is_scan_flop [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  dict lappend domains [clock_port $inst] [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[dict size $domains] != 2} {
  error "Scan: flip-flops on clocks other than dsp_clk and ahb_clk: [dict keys $domains]"
}

# CHAINS
# Chains 32 to 35 take the dsp_clk flip-flops split by x, chain 36 the
# ahb_clk ones. Each runs up the west half of its stretch and back down the
# east half, in bands of four rows, so that both ends lie near the scan pins
# on the south edge. A chain never ends on a synchronizer's first stage.
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set plan [list dsp_clk 32 4 ahb_clk 36 1]
foreach {clock first count} $plan {
  set flops [lsort -integer -index 1 [dict get $domains $clock]]
  set total [llength $flops]
  for {set index 0} {$index < $count} {incr index} {
    set chain [expr {$first + $index}]
    set members [lrange $flops [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set half [expr {[llength $members] / 2}]
    set order [concat [chain_order [lrange $members 0 [expr {$half - 1}]] 0 $band] \
                      [chain_order [lrange $members $half end] 1 $band]]
    if {[string match *.meta* [[lindex $order end] getName]]} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    set in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $in connect $previous
    }
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net $block $inst]
    }

    # The RTL ties the chain output low until stitching; the tie cell goes with it
    set out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$out getNet]
    $out disconnect
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      set loads [lmap iterm [$tied getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
      if {[llength $loads] == 0} {
        foreach iterm [$tied getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
      }
    }
    $out connect $previous
    puts "Scan: chain $chain ($clock) has [llength $order] flip-flops"
  }
}
