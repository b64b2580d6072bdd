include $(dir $(DESIGN_CONFIG))route.mk
include $(TILE_FLOW)/grade_1100.mk
