FLOW_HOME ?= /opt/orfs/flow
CHECKS_SIM_DIR ?= build/checks_sim
CHECKS_SIM_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECKS_SIM_CELLS = $(CHECKS_SIM_DIR)/models/asap7_cells.v

BANK_NETLIST ?= build/flow/attribute_bank/results/asap7/attribute_bank/eco/6_final.v
TOP_NETLIST ?= build/flow/phonolite_mac/results/asap7/phonolite_mac/eco/6_final.v
BANK_SCAN_MAP ?= build/flow/attribute_bank/scan_map.txt
TOP_SCAN_MAP ?= build/flow/phonolite_mac/scan_map.txt

# a netlist written from a database, for a level that has no final netlist yet
SCAN_SIM_ODB ?=
SCAN_SIM_ODB_NETLIST ?= $(CHECKS_SIM_DIR)/odb_netlist.v

SCAN_SIM_TIMEOUT ?= 600
XCHECK_TIMEOUT ?= 300
UNIT_TIMEOUT ?= 120
UNIT_SEED ?= 1

# the RTL and work folder of the unit test, which unit-demo points at its broken copy
UNIT_RTL ?= rtl
UNIT_WORK ?= $(CHECKS_SIM_DIR)/unit

SCAN_SIM_DEMO_CHAIN ?= 3
SCAN_SIM_DEMO_POSITION ?= 100

.PHONY: scan-sim scan-sim-demo scan-sim-odb-netlist xcheck xcheck-demo unit unit-demo

$(CHECKS_SIM_CELLS): scripts/scan_sim/cell_models.py
	mkdir -p $(@D)
	python3 scripts/scan_sim/cell_models.py --lib-dir $(CHECKS_SIM_LIB_DIR) --out $@

scan-sim: $(CHECKS_SIM_CELLS)
	SCAN_SIM_TIMEOUT=$(SCAN_SIM_TIMEOUT) scripts/scan_sim/scan_sim.sh $(CHECKS_SIM_DIR)/scan_sim $(CHECKS_SIM_CELLS) \
	  $(BANK_NETLIST) $(BANK_SCAN_MAP) $(TOP_NETLIST) $(TOP_SCAN_MAP)

scan-sim-odb-netlist:
	test -s "$(SCAN_SIM_ODB)" || { echo "scan-sim: no database in SCAN_SIM_ODB"; exit 1; }
	mkdir -p $(dir $(SCAN_SIM_ODB_NETLIST))
	SCAN_SIM_ODB=$(abspath $(SCAN_SIM_ODB)) SCAN_SIM_ODB_NETLIST=$(abspath $(SCAN_SIM_ODB_NETLIST)) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/scan_sim/write_netlist.tcl

# one chain of the partition skips a flop, and both the trace and the simulation must fail on that chain alone
scan-sim-demo: $(CHECKS_SIM_CELLS)
	rm -rf $(CHECKS_SIM_DIR)/scan_sim_demo
	mkdir -p $(CHECKS_SIM_DIR)/scan_sim_demo
	PYTHONDONTWRITEBYTECODE=1 python3 scripts/scan_sim/break_chain.py --netlist $(BANK_NETLIST) --chain $(SCAN_SIM_DEMO_CHAIN) \
	  --position $(SCAN_SIM_DEMO_POSITION) --out $(CHECKS_SIM_DIR)/scan_sim_demo/attribute_bank_broken.v
	if SCAN_SIM_TIMEOUT=$(SCAN_SIM_TIMEOUT) scripts/scan_sim/scan_sim.sh $(CHECKS_SIM_DIR)/scan_sim_demo $(CHECKS_SIM_CELLS) \
	    $(CHECKS_SIM_DIR)/scan_sim_demo/attribute_bank_broken.v $(BANK_SCAN_MAP) \
	    > $(CHECKS_SIM_DIR)/scan_sim_demo/result.txt 2>&1; then \
	  cat $(CHECKS_SIM_DIR)/scan_sim_demo/result.txt; echo "scan-sim-demo: the broken chain passed"; exit 1; fi
	grep -E "error|FAIL" $(CHECKS_SIM_DIR)/scan_sim_demo/result.txt
	grep -q "^error: chain $(SCAN_SIM_DEMO_CHAIN): map gives" $(CHECKS_SIM_DIR)/scan_sim_demo/result.txt
	grep -q "^bank: scan-sim: FAIL, 1 of" $(CHECKS_SIM_DIR)/scan_sim_demo/result.txt
	grep -q "^bank: error: chain $(SCAN_SIM_DEMO_CHAIN) " $(CHECKS_SIM_DIR)/scan_sim_demo/result.txt
	@echo "scan-sim-demo: the check failed on chain $(SCAN_SIM_DEMO_CHAIN) as expected"

xcheck: $(CHECKS_SIM_CELLS)
	XCHECK_TIMEOUT=$(XCHECK_TIMEOUT) scripts/xcheck/xcheck.sh $(CHECKS_SIM_DIR)/xcheck . $(CHECKS_SIM_CELLS) $(CHECKS_SIM_LIB_DIR)

# a scratch copy of the RTL in which the BIST done flag has no reset
xcheck-demo: $(CHECKS_SIM_CELLS)
	rm -rf $(CHECKS_SIM_DIR)/xcheck_demo
	mkdir -p $(CHECKS_SIM_DIR)/xcheck_demo
	cp -r rtl $(CHECKS_SIM_DIR)/xcheck_demo/rtl
	sed -i '/if (!rst_n) begin/,/end else begin/{/^ *bist_done *<= 1.b0;$$/d}' $(CHECKS_SIM_DIR)/xcheck_demo/rtl/bist_controller.sv
	test "$$(diff rtl/bist_controller.sv $(CHECKS_SIM_DIR)/xcheck_demo/rtl/bist_controller.sv | grep -c '^<')" = 1
	if XCHECK_TIMEOUT=$(XCHECK_TIMEOUT) scripts/xcheck/xcheck.sh $(CHECKS_SIM_DIR)/xcheck_demo/run $(CHECKS_SIM_DIR)/xcheck_demo $(CHECKS_SIM_CELLS) \
	    $(CHECKS_SIM_LIB_DIR) > $(CHECKS_SIM_DIR)/xcheck_demo/result.txt 2>&1; then \
	  cat $(CHECKS_SIM_DIR)/xcheck_demo/result.txt; echo "xcheck-demo: the flop without reset passed"; exit 1; fi
	cat $(CHECKS_SIM_DIR)/xcheck_demo/result.txt
	grep -q "^X: bist_done = x" $(CHECKS_SIM_DIR)/xcheck_demo/result.txt
	@echo "xcheck-demo: the check failed on bist_done as expected"

# register port alone, with a synchronizer model that resolves a level moving near the edge one edge late at random
unit:
	rm -rf $(UNIT_WORK)
	mkdir -p $(UNIT_WORK)
	for input in $(UNIT_RTL)/register_port.sv tb/register_port_tb.sv; do \
	  test -s $$input || { echo "unit: missing input $$input"; echo "unit: FAIL"; exit 1; }; \
	done
	iverilog -g2012 -o $(UNIT_WORK)/register_port.vvp -s register_port_tb $(UNIT_RTL)/register_port.sv tb/register_port_tb.sv \
	  > $(UNIT_WORK)/compile.log 2>&1 || { cat $(UNIT_WORK)/compile.log; echo "unit: iverilog failed"; echo "unit: FAIL"; exit 1; }
	timeout $(UNIT_TIMEOUT) vvp -n $(UNIT_WORK)/register_port.vvp +seed=$(UNIT_SEED) > $(UNIT_WORK)/sim.log 2>&1; \
	code=$$?; \
	grep -E "^(error|register_port_tb)|VVP|ERROR" $(UNIT_WORK)/sim.log; \
	[ $$code -ne 124 ] || { echo "unit: timed out after $(UNIT_TIMEOUT) s"; echo "unit: FAIL"; exit 1; }; \
	[ $$code -eq 0 ] || { echo "unit: vvp returned $$code"; echo "unit: FAIL"; exit 1; }; \
	if grep -q -E "^error|VVP|ERROR" $(UNIT_WORK)/sim.log || ! grep -q "^register_port_tb: PASS" $(UNIT_WORK)/sim.log; then \
	  echo "unit: FAIL"; exit 1; \
	fi
	@echo "unit: PASS"

# a scratch copy of the RTL in which bist_done and bist_fail_any reach their pins through a synchronizer each
unit-demo:
	rm -rf $(CHECKS_SIM_DIR)/unit_demo
	mkdir -p $(CHECKS_SIM_DIR)/unit_demo
	cp -r rtl $(CHECKS_SIM_DIR)/unit_demo/rtl
	sed -i -e '/^ *bist_\(done\|fail\)_pin *<=/d' \
	  -e '/^  \/\/ bist result pins$$/a\  assign bist_done_pin = bist_done_synced;\n  bit_synchronizer u_bist_fail_sync (.clock(reg_clock), .reset_n(reg_reset_n), .data_in(bist_fail_any), .data_out(bist_fail_pin));' \
	  $(CHECKS_SIM_DIR)/unit_demo/rtl/register_port.sv
	test "$$(diff rtl/register_port.sv $(CHECKS_SIM_DIR)/unit_demo/rtl/register_port.sv | grep -c '^<')" = 5
	test "$$(diff rtl/register_port.sv $(CHECKS_SIM_DIR)/unit_demo/rtl/register_port.sv | grep -c '^>')" = 2
	if $(MAKE) --no-print-directory unit UNIT_RTL=$(CHECKS_SIM_DIR)/unit_demo/rtl UNIT_WORK=$(CHECKS_SIM_DIR)/unit_demo/run \
	    > $(CHECKS_SIM_DIR)/unit_demo/result.txt 2>&1; then \
	  cat $(CHECKS_SIM_DIR)/unit_demo/result.txt; echo "unit-demo: the separate synchronizers passed"; exit 1; fi
	cat $(CHECKS_SIM_DIR)/unit_demo/result.txt
	grep -q "^error: .*bist_done 1 with bist_fail 0, final result 1" $(CHECKS_SIM_DIR)/unit_demo/result.txt
	grep -q "^unit: FAIL" $(CHECKS_SIM_DIR)/unit_demo/result.txt
	@echo "unit-demo: the unit test failed on the separate synchronizers as expected"
