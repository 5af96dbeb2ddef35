SHELL := /bin/bash
SIGNOFF_CORES ?= 8

include flow/flow.mk
include scripts/checks_sim.mk
include scripts/checks_targets.mk

BANK_PLACED = $(CURDIR)/build/flow/attribute_bank/results/asap7/attribute_bank/base/3_place.odb
BANK_PLACED_VIEWS = build/flow/attribute_bank/abstract_placed
TOP_SYNTH = $(CURDIR)/build/flow/phonolite_mac/results/asap7/phonolite_mac/base/1_2_yosys.v

.PHONY: all ci lock bench early bank-views-placed model signoff clean

all: place-top

lock:
	signoff lock

# function checks of both levels
bench:
	signoff run signoff/phonolite_mac.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ci_phonolite_mac
	signoff run signoff/attribute_bank.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/ci_attribute_bank

# views of the placed partition, so that the top's early run can time paths into it before it is routed
bank-views-placed: $(BANK_PLACED_VIEWS)/attribute_bank.lef

$(BANK_PLACED_VIEWS)/attribute_bank.lef: $(BANK_PLACED) flow/abstract.tcl constraints/attribute_bank/views.sdc
	mkdir -p $(BANK_PLACED_VIEWS)
	for corner in slow typical fast; do \
	  ABSTRACT_CORNER=$$corner ABSTRACT_STAGE=3_place ABSTRACT_DIR=$(CURDIR)/$(BANK_PLACED_VIEWS) \
	    $(FLOW_BANK) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=3_8_abstract_$$corner || exit 1; \
	done

# constraints and taps on the placed partition and the synthesized top
early: place-bank bank-views-placed synth-top
	signoff run signoff/attribute_bank.toml -j $(SIGNOFF_CORES) --early $(BANK_PLACED)
	signoff run signoff/phonolite_mac.toml -j $(SIGNOFF_CORES) -D bank_views=$(BANK_PLACED_VIEWS) --early $(TOP_SYNTH)

model:
	$(MAKE) -C model

ci: lock bench early
	$(MAKE) check-floorplan FLOW_CHECK_LEVELS=attribute_bank
	$(MAKE) xcheck xcheck-demo
	$(MAKE) unit unit-demo

# both levels to GDS, a whole sign-off run of each and the project's own checks
# every step runs however an earlier one ends, and the target fails if any of them failed
signoff: eco-top abstract-bank
	SIGNOFF_CORES=$(SIGNOFF_CORES) scripts/signoff_all/run.sh

clean:
	rm -rf build/flow build/signoff build/views
