include $(dir $(DESIGN_CONFIG))config.mk
include $(TILE_FLOW)/grade_1100.mk
