read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

source [file join [file dirname [info script]] outline.tcl]

set out [open $::env(OUTLINE_MK) w]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
puts $out [format "export MACRO_ROWS_HALO_X = %.3f" $row_halo_x]
puts $out [format "export MACRO_ROWS_HALO_Y = %.3f" $row_halo_y]
close $out
