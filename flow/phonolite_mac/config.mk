export DESIGN_NAME = phonolite_mac
export DESIGN_NICKNAME = phonolite_mac

include $(dir $(DESIGN_CONFIG))../common.mk

# synthesis
NUM_CHUNKS ?= 32
export VERILOG_TOP_PARAMS = NUM_CHUNKS $(NUM_CHUNKS)
export SYNTH_BLACKBOXES = attribute_bank
# register arrays stay registers under their RTL names: as memories, Yosys merged the reference
# counter's and the fetch pipeline's words into wider ones (delta_q[0..7] of 12 bits for 32 words
# of 3), and sign-off's rtl check then found 548 RTL registers without a partner by name
export SYNTH_SLANG_ARGS = --no-implicit-memories

# hardened partition
BANK_VIEWS ?= $(PROJECT_DIR)/build/flow/attribute_bank/abstract
export ADDITIONAL_LEFS += $(BANK_VIEWS)/attribute_bank.lef
export SLOW_LIB_FILES += $(BANK_VIEWS)/attribute_bank_slow.lib
export FAST_LIB_FILES += $(BANK_VIEWS)/attribute_bank_fast.lib

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/phonolite_mac/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/phonolite_mac/macro_place.tcl
export PDN_TCL = $(FLOW_DIR)/phonolite_mac/pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/phonolite_mac/pins.tcl
export DIE_ASPECT_RATIO = 1.2
export CHANNEL_HEIGHT_MAX = 12
export SPINE_UTILIZATION_LIMIT = 0.6
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_V = M5 M7
# the write port has about 1,070 pins within the spine, which needs every track of M5 and M7
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

# placement
# the shared repair setup, then port buffers on the outputs that the partitions drive
export PRE_RESIZE_TCL = $(FLOW_DIR)/phonolite_mac/pre_resize.tcl
export PLACE_DENSITY = 0.55
export SCAN_CHAINS = 6
export SCAN_OWN_CHAIN_CLOCKS = reg_clk

include $(dir $(DESIGN_CONFIG))../route.mk
include $(dir $(DESIGN_CONFIG))route.mk
