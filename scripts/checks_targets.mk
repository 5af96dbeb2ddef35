FLOW_HOME ?= /opt/orfs/flow
CHECK_BANK_RESULTS ?= build/flow/attribute_bank/results/asap7/attribute_bank/eco
CHECK_TOP_RESULTS ?= build/flow/phonolite_mac/results/asap7/phonolite_mac/eco
BANK_SCAN_MAP ?= build/flow/attribute_bank/scan_map.txt
TOP_SCAN_MAP ?= build/flow/phonolite_mac/scan_map.txt
CHECKS_BUILD ?= build/checks_targets
CHECKS_THREADS ?= 2
CHECKS_TIMEOUT ?= 3600
CHECKS_PYTHON ?= $(or $(PYTHON_EXE),python3)
FLAT_SDC_DIR ?= constraints/phonolite_mac

CHECKS_DEMO = $(CHECKS_BUILD)/demo
comma := ,
CHECKS_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: flat-timing flat-timing-demo targets targets-demo

# flat timing
# one sta session for each mode and corner, with both netlists and every copy's parasitics
flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) FLAT_LIB_DIR=$(CHECKS_LIB_DIR) \
  FLAT_TOP_NETLIST=$(or $(4),$(CHECK_TOP_RESULTS))/6_final.v FLAT_TOP_SPEF=$(or $(4),$(CHECK_TOP_RESULTS))/6_final.spef \
  FLAT_BANK_NETLIST=$(CHECK_BANK_RESULTS)/6_final.v FLAT_BANK_SPEF=$(CHECK_BANK_RESULTS)/6_final.spef \
  FLAT_SDC=$(or $(5),$(FLAT_SDC_DIR))/$(1).sdc \
  timeout $(CHECKS_TIMEOUT) sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/flat_timing/flat_timing.tcl \
  > $(3)/sta.log 2>&1; \
  echo $$? > $(3)/exit_status

flat-timing:
	rm -rf $(CHECKS_BUILD)/flat_timing
	for mode in func bist shift; do \
	  for corner in SS TT FF; do \
	    out=$(CHECKS_BUILD)/flat_timing/$${mode}_$$corner; \
	    mkdir -p $$out; \
	    echo "flat timing: $$mode at $$corner"; \
	    $(call flat_session,$$mode,$$corner,$$out); \
	  done; \
	done
	$(CHECKS_PYTHON) scripts/flat_timing/summary.py $(CHECKS_BUILD)/flat_timing

# each demo must fail for its own reason, so it greps the summary for that reason
flat_demo_expect = $(CHECKS_PYTHON) scripts/flat_timing/summary.py $(1) > $(1)/summary.log; \
  status=$$?; cat $(1)/summary.log; \
  if [ $$status -ne 0 ] && grep -q '$(2)' $(1)/summary.log; then echo "demo $(3): failed as expected"; \
  else echo "demo $(3): did not fail as expected"; exit 1; fi

flat-timing-demo:
	rm -rf $(CHECKS_DEMO)/flat_timing
	mkdir -p $(CHECKS_DEMO)/flat_timing/sdc $(CHECKS_DEMO)/flat_timing/top_without_spef
	sed 's/-period 888.8 /-period 500.0 /' $(FLAT_SDC_DIR)/func.sdc > $(CHECKS_DEMO)/flat_timing/sdc/func.sdc
	mkdir -p $(CHECKS_DEMO)/flat_timing/slack/func_SS
	$(call flat_session,func,SS,$(CHECKS_DEMO)/flat_timing/slack/func_SS,,$(CHECKS_DEMO)/flat_timing/sdc)
	$(call flat_demo_expect,$(CHECKS_DEMO)/flat_timing/slack,func SS: negative setup slack,negative slack)
	mkdir -p $(CHECKS_DEMO)/flat_timing/slew_sdc $(CHECKS_DEMO)/flat_timing/slew/func_SS
	{ cat $(FLAT_SDC_DIR)/func.sdc; echo 'set_max_transition 20 [current_design]'; } > $(CHECKS_DEMO)/flat_timing/slew_sdc/func.sdc
	$(call flat_session,func,SS,$(CHECKS_DEMO)/flat_timing/slew/func_SS,,$(CHECKS_DEMO)/flat_timing/slew_sdc)
	$(call flat_demo_expect,$(CHECKS_DEMO)/flat_timing/slew,func SS: [0-9]* pins over the slew limit,slew limit)
	ln -s $(abspath $(CHECK_TOP_RESULTS))/6_final.v $(CHECKS_DEMO)/flat_timing/top_without_spef/6_final.v
	mkdir -p $(CHECKS_DEMO)/flat_timing/spef/func_SS
	$(call flat_session,func,SS,$(CHECKS_DEMO)/flat_timing/spef/func_SS,$(CHECKS_DEMO)/flat_timing/top_without_spef)
	$(call flat_demo_expect,$(CHECKS_DEMO)/flat_timing/spef,FLAT_TOP_SPEF .* is missing,missing parasitics)
	mkdir -p $(CHECKS_DEMO)/flat_timing/top_partial_spef
	ln -s $(abspath $(CHECK_TOP_RESULTS))/6_final.v $(CHECKS_DEMO)/flat_timing/top_partial_spef/6_final.v
	$(CHECKS_PYTHON) scripts/flat_timing/drop_nets.py $(CHECK_TOP_RESULTS)/6_final.spef $(CHECKS_DEMO)/flat_timing/top_partial_spef/6_final.spef 10
	mkdir -p $(CHECKS_DEMO)/flat_timing/annotation/func_SS
	$(call flat_session,func,SS,$(CHECKS_DEMO)/flat_timing/annotation/func_SS,$(CHECKS_DEMO)/flat_timing/top_partial_spef)
	$(call flat_demo_expect,$(CHECKS_DEMO)/flat_timing/annotation,func SS: [0-9]* nets without parasitics,unannotated nets)
	mkdir -p $(CHECKS_DEMO)/flat_timing/report
	cp -r $(CHECKS_DEMO)/flat_timing/slack/func_SS $(CHECKS_DEMO)/flat_timing/report/
	sed -i 's/ worst / worst_slack /' $(CHECKS_DEMO)/flat_timing/report/func_SS/slack.rpt
	$(call flat_demo_expect,$(CHECKS_DEMO)/flat_timing/report,func SS: unparsed line in slack.rpt,unparsed report)

# targets that signoff does not measure
targets_run = $(CHECKS_PYTHON) scripts/targets/targets.py \
  --bank-results $(CHECK_BANK_RESULTS) --top-results $(CHECK_TOP_RESULTS) \
  --bank-scan-map $(BANK_SCAN_MAP) --top-scan-map $(TOP_SCAN_MAP) \
  --lib-dir $(CHECKS_LIB_DIR) --threads $(CHECKS_THREADS) --timeout $(CHECKS_TIMEOUT)

targets:
	mkdir -p $(CHECKS_BUILD)/targets
	$(targets_run) --sdc-dir $(FLAT_SDC_DIR) --out $(CHECKS_BUILD)/targets --table $(CHECKS_BUILD)/targets.tsv

# each demo runs the script on doctored inputs or limits, and passes only if every row named fails for that reason
targets_demo_expect = $(targets_run) --out $(CHECKS_DEMO)/targets/$(1) --table $(CHECKS_DEMO)/targets/$(1)/targets.tsv \
  $(2) > $(CHECKS_DEMO)/targets/$(1).log 2>&1; \
  status=$$?; cat $(CHECKS_DEMO)/targets/$(1).log; \
  if [ $$status -eq 0 ]; then echo "demo $(1): did not fail"; exit 1; fi; \
  for row in $(3); do \
    if ! grep -q "^FAIL $$row" $(CHECKS_DEMO)/targets/$(1).log; then \
      echo "demo $(1): no row matched FAIL $$row"; exit 1; \
    fi; \
  done; \
  echo "demo $(1): failed as expected"

targets-demo:
	rm -rf $(CHECKS_DEMO)/targets
	mkdir -p $(CHECKS_DEMO)/targets/inputs
	DEMO_SOURCE_DB=$(CHECK_BANK_RESULTS)/6_final.odb DEMO_TARGET_DB=$(CHECKS_DEMO)/targets/inputs/bank_slvt.odb \
	  DEMO_SLVT_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/targets/demo_slvt.tcl
	$(call targets_demo_expect,layout,--only slvt$(comma)utilization$(comma)aspect$(comma)channel \
	  --bank-odb $(CHECKS_DEMO)/targets/inputs/bank_slvt.odb \
	  --limit utilization_pct=70 --limit aspect_ratio=1.5 --limit channel_um=5,\
	  slvt_share.attribute_bank:.[0-9] utilization.attribute_bank:.[0-9] aspect_ratio.phonolite_mac:.[0-9] \
	  channel_width.phonolite_mac:.[0-9])
	mkdir -p $(CHECKS_DEMO)/targets/inputs/sdc
	sed 's/-period 888.8 /-period 500.0 /' $(FLAT_SDC_DIR)/func.sdc > $(CHECKS_DEMO)/targets/inputs/sdc/func.sdc
	awk '$$1 == "0" { $$3 = 900 } { print }' $(BANK_SCAN_MAP) > $(CHECKS_DEMO)/targets/inputs/bank_scan_map.txt
	$(call targets_demo_expect,timing,--only clock$(comma)sram$(comma)scan \
	  --sdc-dir $(CHECKS_DEMO)/targets/inputs/sdc --bank-scan-map $(CHECKS_DEMO)/targets/inputs/bank_scan_map.txt \
	  --limit insertion_ps=100 --limit skew_ps=1,\
	  insertion_delay.all.clk:.[0-9] clock_skew.all.clk:.[0-9] sram_setup_slack.attribute_bank.input:.[-0-9] \
	  scan_chain_length.attribute_bank:.900)
	$(call targets_demo_expect,cells,--only cells --top-odb $(CHECKS_DEMO)/targets/inputs/missing.odb,placed_cells.all:.not.measured)
	$(call targets_demo_expect,ir,--only ir --macro-power fakeram_256x128=300,ir_drop.partition.and.top:.[0-9])
