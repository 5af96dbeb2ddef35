# clock tree
export REGISTER_TREE_MACROS = fakeregfile_128x64

# partition layout
BANK_GDS ?= $(PROJECT_DIR)/build/flow/attribute_bank/results/asap7/attribute_bank/base/6_final.gds
export ADDITIONAL_GDS += $(BANK_GDS)
