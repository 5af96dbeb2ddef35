# clock tree
export REGISTER_TREE_MACROS = fakeregfile_128x64

# partition layout
BANK_GDS ?= $(PROJECT_DIR)/build/flow/attribute_bank/results/asap7/attribute_bank/base/6_final.gds
export ADDITIONAL_GDS += $(BANK_GDS)

# top registers balanced to the partition's mean register latency at SS, as its views were written
export BLOCK_CLOCK_LATENCY = attribute_bank $(shell cat $(BANK_VIEWS)/attribute_bank_latency.txt)

# register domain's clock multiplexer: instance, shift clock input, functional clock input
export SHIFT_CLOCK_MUX = u_reg_clock_mux/u_mux B1 A1
# the shared clock tree steps, then the register domain's shift clock balanced and its chain repaired
export POST_CTS_TCL = $(FLOW_DIR)/phonolite_mac/post_cts.tcl

# port registers further from their mean than 5% of the period less this margin (ps) are moved to a
# leaf within reach (um) whose registers sit nearer the mean, with at most a few added sinks a leaf;
# the margin covers the change from placement parasitics to sign-off's extraction
export PORT_SKEW_MARGIN = 20
export PORT_LEAF_REACH = 40
export PORT_LEAF_ADDED = 3
