# 1.1 GHZ SPEED GRADE
# The 1.0 GHz tile's settings with the grade's constraints. The outline is the 1.0 GHz tile's,
# so that the grade drops into the same floorplan of eight tiles around the spine.
export SDC_FILE = $(PROJECT)/constraints/mlsd_tile_1100.func.sdc
export PRE_FLOORPLAN_TCL =
export DIE_AREA = 0 0 127.808 63.904
export CORE_AREA = 1.08 1.08 126.684 62.64

# TIMING REPAIR
# The crosstalk bound of the grade's first layout read -0.2 ps of hold at FF inside the tile and
# 8.8 ps at sign-off without it (runs grade-tile-2 and grade-xt-1), so hold repair keeps twice the
# 1.0 GHz margin.
export HOLD_SLACK_MARGIN = 20                 # ps
