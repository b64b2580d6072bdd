include $(dir $(DESIGN_CONFIG))route.mk
include $(TOP_FLOW_DIR)/grade_1100.mk
