source [file join [file dirname [info script]] .. common scan.tcl]

# FIRST PLACEMENT
# The pins are fixed, so the flow skips its own placement without them. The chains need the
# flip-flops' places.
global_placement -skip_io -density [place_density_with_lb_addon]

# CHAINS
# Four chains, ordered in row bands of four rows.
set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
stitch_scan_chains 4 scan_in scan_out [expr {4 * $row_height}]
