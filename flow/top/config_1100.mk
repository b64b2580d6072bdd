include $(dir $(DESIGN_CONFIG))config.mk
include $(TOP_FLOW_DIR)/grade_1100.mk
