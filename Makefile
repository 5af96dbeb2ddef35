SHELL := /bin/bash
SIGNOFF_CORES ?= 8

include flow/flow.mk

.PHONY: all ci lock bench early model check-scripts signoff views clean

all: place-top

lock:
	signoff lock

# function checks of both levels, as CI runs them
bench:
	signoff run signoff/phonolite_mac.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff/ci_phonolite_mac
	signoff run signoff/attribute_bank.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/ci_attribute_bank

# constraints and taps on the placed partition and the synthesized top
early: place-bank synth-top
	signoff run signoff/attribute_bank.toml -j $(SIGNOFF_CORES) --early build/flow/attribute_bank/results/asap7/attribute_bank/base/3_place.odb
	signoff run signoff/phonolite_mac.toml -j $(SIGNOFF_CORES) --early build/flow/phonolite_mac/results/asap7/phonolite_mac/base/1_2_yosys.v

model:
	$(MAKE) -C model

ci: lock bench place-bank early check-floorplan

clean:
	rm -rf build/flow build/signoff
