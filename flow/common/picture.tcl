foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# PLACED CELLS
# The supply rails and straps would hide the cells.
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PNG)
