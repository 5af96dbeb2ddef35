# clock tree
export REGISTER_TREE_MACROS = fakeregfile_128x64

# partition layout
BANK_GDS ?= $(PROJECT_DIR)/build/flow/attribute_bank/results/asap7/attribute_bank/base/6_final.gds
export ADDITIONAL_GDS += $(BANK_GDS)

# top registers balanced to the partition's mean register latency at SS, as its views were written
export BLOCK_CLOCK_LATENCY = attribute_bank $(shell cat $(BANK_VIEWS)/attribute_bank_latency.txt)

# upper tree nets split where their tree buffer loads' arrival spreads by more than this (ps), a fifth
# of the port registers' 44.4 ps skew limit; on the tenth try's tree, on placement parasitics, the
# widest spread was 95.4 ps and five splits in two rounds left at most 19.1 ps
export TREE_SPLIT_SPREAD = 20

# register domain's clock multiplexer: instance, shift clock input, functional clock input
export SHIFT_CLOCK_MUX = u_reg_clock_mux/u_mux B1 A1
# the shared clock tree steps, then the register domain's shift clock balanced and its chain repaired
export POST_CTS_TCL = $(FLOW_DIR)/phonolite_mac/post_cts.tcl

# port registers further from their mean than 5% of the period less this margin (ps) are tried on the
# nearest few leaves within reach (um) whose registers sit inside that tolerance, less the leaf margin
# (ps) on the late side, with at most a few added sinks a leaf; the margin covers the change from
# placement parasitics to sign-off's extraction; the eighth try's first start showed the seventh try's
# one failing register, u_fetch_crossbar/fetch_rsp_valid, at the south edge 80 um from any other
# leaf, with the leaves within 100 um from 497 to 515 ps against a mean of 488 ps
export PORT_SKEW_MARGIN = 20
export PORT_LEAF_MARGIN = 10
export PORT_LEAF_REACH = 130
export PORT_LEAF_ADDED = 3
export PORT_LEAF_TRIALS = 4

# upper tree nets whose late sinks carry port registers beyond the port tolerance are given a buffer
# fed from one or two levels higher, one net a round, at most this many rounds
# (flow/port_leaf_lift.tcl); on the eleventh try's tree step, on placement parasitics, six rounds
# took the port registers beyond 24.4 ps from 100 to 1 and the furthest from 60.9 to 39.8 ps
export LEAF_LIFT_ROUNDS = 8
