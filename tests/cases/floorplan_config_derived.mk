include $(dir $(DESIGN_CONFIG))floorplan_config.mk
export MAX_ROUTING_LAYER = M8
