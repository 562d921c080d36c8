include floorplan_config.mk
