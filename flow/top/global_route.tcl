# LAYER CAPACITY
# Over the tiles the top has only their reserved M6 tracks, and over the SRAMs M6 is the only
# layer along x. Neither carries local wiring, so M6 is not derated. M2 at 10% and M4 at 15%
# ease the SRAM pin channels, whose pins are reached on M4 and which take the hold buffers of
# the SRAM inputs. The stock 25% left 165 gcell edges over capacity, and M6 at 10% with M2 at
# 15% and M4 at 20% still four after repair.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.0
