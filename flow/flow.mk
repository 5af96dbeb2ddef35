FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(CURDIR)/build/flow
FLOW_CORES ?= 4
NUM_CHUNKS ?= 32
FLOW_CHECK_LEVELS ?= attribute_bank phonolite_mac

# DFFHQx4 has no scan twin
# the platform overwrites DONT_USE_CELLS from the design config, so the list goes on make's command line
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'
FLOW_BANK = $(FLOW_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/attribute_bank/config.mk WORK_HOME=$(FLOW_BUILD)/attribute_bank
FLOW_TOP = $(FLOW_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/phonolite_mac/config.mk WORK_HOME=$(FLOW_BUILD)/phonolite_mac \
  NUM_CHUNKS=$(NUM_CHUNKS) BANK_VIEWS=$(FLOW_BUILD)/attribute_bank/abstract

.PHONY: synth-bank place-bank abstract-bank synth-top synth-top-chunks place-top check-floorplan

synth-bank:
	$(FLOW_BANK) synth

place-bank: synth-bank
	$(FLOW_BANK) place
	$(FLOW_BANK) run RUN_SCRIPT=$(CURDIR)/flow/post_place_reports.tcl RUN_LOG_NAME_STEM=3_6_reports
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) abstract-bank
	QT_QPA_PLATFORM=offscreen IMAGE_FILE=$(FLOW_BUILD)/attribute_bank/attribute_bank.png \
	  $(FLOW_BANK) run OPENROAD_CMD='openroad -no_init -gui -exit' RUN_SCRIPT=$(CURDIR)/flow/save_image.tcl RUN_LOG_NAME_STEM=3_7_image

abstract-bank:
	mkdir -p $(FLOW_BUILD)/attribute_bank/abstract
	for corner in slow fast; do \
	  ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(FLOW_BUILD)/attribute_bank/abstract \
	    $(FLOW_BANK) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=3_8_abstract_$$corner || exit 1; \
	done

# the top's own cells, with the partitions as black boxes, needs no partition views
synth-top:
	$(FLOW_TOP) $(FLOW_BUILD)/phonolite_mac/results/asap7/phonolite_mac/base/1_2_yosys.v

synth-top-chunks:
	for chunks in 32 64 128; do \
	  $(FLOW_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/phonolite_mac/config.mk WORK_HOME=$(FLOW_BUILD)/phonolite_mac \
	    FLOW_VARIANT=chunks_$$chunks NUM_CHUNKS=$$chunks \
	    $(FLOW_BUILD)/phonolite_mac/results/asap7/phonolite_mac/chunks_$$chunks/1_2_yosys.v || exit 1; \
	done

place-top: synth-top
	test -f $(FLOW_BUILD)/attribute_bank/abstract/attribute_bank.lef || $(MAKE) -f $(firstword $(MAKEFILE_LIST)) place-bank
	$(FLOW_TOP) place
	$(FLOW_TOP) run RUN_SCRIPT=$(CURDIR)/flow/post_place_reports.tcl RUN_LOG_NAME_STEM=3_6_reports
	QT_QPA_PLATFORM=offscreen IMAGE_FILE=$(FLOW_BUILD)/phonolite_mac/phonolite_mac.png \
	  $(FLOW_TOP) run OPENROAD_CMD='openroad -no_init -gui -exit' RUN_SCRIPT=$(CURDIR)/flow/save_image.tcl RUN_LOG_NAME_STEM=3_7_image

check-floorplan:
	for level in $(FLOW_CHECK_LEVELS); do \
	  CHECK_LEVEL=$$level CHECK_DB=$(FLOW_BUILD)/$$level/results/asap7/$$level/base/3_place.odb \
	    CHECK_FLOW_DIR=$(CURDIR)/flow openroad -no_init -no_splash -exit $(CURDIR)/scripts/check_floorplan.tcl || exit 1; \
	done
