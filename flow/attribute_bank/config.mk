export DESIGN_NAME = attribute_bank
export DESIGN_NICKNAME = attribute_bank

include $(dir $(DESIGN_CONFIG))../common.mk

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/attribute_bank/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/attribute_bank/macro_place.tcl
export PDN_TCL = $(FLOW_DIR)/attribute_bank/pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/attribute_bank/pins.tcl
export TARGET_UTILIZATION = 0.54
export CELL_AREA_GROWTH = 1.08
export RAM_CHANNEL_WIDTH = 10
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_V = M5

# placement
export PLACE_DENSITY = 0.62
export SCAN_CHAINS = 8

include $(dir $(DESIGN_CONFIG))../route.mk
include $(dir $(DESIGN_CONFIG))route.mk
