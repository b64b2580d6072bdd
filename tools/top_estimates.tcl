# EXTRACTION RULES IN ESTIMATES
# From the tree stage on, the top's estimates foretell extraction from the platform's rules
# instead of pricing wires by the layer values of setRC.tcl. With those values the global routes
# of top-area-4 put the registers' clock arrivals 24 ps after the extracted ones at FF, and
# unevenly (7.4 ps standard deviation), so hold repair at global route paid for skew that the
# routed top does not have. With the rules the same routes came within 1.4 ps (0.8 ps).
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
