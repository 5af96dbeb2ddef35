FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(CURDIR)/build/flow
FLOW_CORES ?= 4
NUM_CHUNKS ?= 32
FLOW_CHECK_LEVELS ?= attribute_bank phonolite_mac
VIEWS_BUILD ?= $(CURDIR)/build/views

# DFFHQx4 has no scan twin
# the platform overwrites DONT_USE_CELLS from the design config, so the list goes on make's command line
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

BANK_WORK = $(FLOW_BUILD)/attribute_bank
BANK_RESULTS = $(BANK_WORK)/results/asap7/attribute_bank/base
BANK_FINAL = $(BANK_WORK)/results/asap7/attribute_bank/eco
BANK_VIEWS = $(BANK_WORK)/abstract
TOP_WORK = $(FLOW_BUILD)/phonolite_mac
TOP_RESULTS = $(TOP_WORK)/results/asap7/phonolite_mac/base
TOP_FINAL = $(TOP_WORK)/results/asap7/phonolite_mac/eco
TOP_VIEWS = $(TOP_WORK)/abstract
DIGESTS = $(FLOW_BUILD)/digests

FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'
FLOW_BANK = $(FLOW_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/attribute_bank/config.mk WORK_HOME=$(BANK_WORK)
FLOW_TOP = $(FLOW_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/phonolite_mac/config.mk WORK_HOME=$(TOP_WORK) \
  NUM_CHUNKS=$(NUM_CHUNKS) BANK_VIEWS=$(BANK_VIEWS) BANK_GDS=$(BANK_FINAL)/6_final.gds

# stage inputs
# ORFS redoes a stage when a file is newer, so each stage here waits on a digest of its inputs'
# content instead, which is rewritten only when that content changes
RTL_FILES := $(shell $(or $(PYTHON_EXE),python3) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SYNTH_INPUTS = design.json $(RTL_FILES) flow/common.mk
PLACE_INPUTS = flow/pre_resize.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/floorplan_checks.tcl flow/macro_check.tcl \
  flow/post_global_place.tcl flow/post_detail_place.tcl flow/sdc_check.tcl flow/post_place_reports.tcl flow/save_image.tcl
ROUTE_INPUTS = flow/route.mk flow/pre_cts.tcl flow/post_cts.tcl flow/pre_final_report.tcl flow/post_final_report.tcl
VIEW_INPUTS = flow/abstract.tcl flow/abstract_slew.tcl
ECO_INPUTS = flow/eco.tcl flow/eco_hold.tcl

digest_bank_rtl = $(SYNTH_INPUTS) flow/attribute_bank/config.mk
digest_bank_synth = flow/common.mk flow/attribute_bank/config.mk constraints/attribute_bank/func.sdc
digest_bank_place = $(PLACE_INPUTS) $(wildcard flow/attribute_bank/*.tcl) $(wildcard constraints/attribute_bank/*.sdc)
digest_bank_route = $(ROUTE_INPUTS) flow/attribute_bank/route.mk constraints/attribute_bank/flow.sdc
digest_bank_views = $(VIEW_INPUTS) constraints/attribute_bank/views.sdc constraints/attribute_bank/views_transitions.tcl
digest_bank_eco = $(ECO_INPUTS) flow/eco_bank.tcl flow/route_retry.tcl
digest_bank_eco_final = flow/eco_bank_final.tcl flow/eco_removal.tcl flow/eco_common.tcl flow/route_retry.tcl
digest_bank_eco_margin = flow/eco_bank_margin.tcl flow/eco_common.tcl flow/route_retry.tcl
# what the top takes from the partition: its abstract, which the top's placement reads; its timing
# views, on which the top's last ECO step repairs setup and hold; and its GDS, for the top's merge
# (named from the checkout, so that a digest holds no absolute path)
digest_bank_lef = $(patsubst $(CURDIR)/%,%,$(BANK_VIEWS)/attribute_bank.lef)
digest_bank_libs = $(patsubst $(CURDIR)/%,%,$(foreach corner,slow typical fast,$(BANK_VIEWS)/attribute_bank_$(corner).lib))
digest_bank_gds = $(patsubst $(CURDIR)/%,%,$(BANK_FINAL)/6_final.gds)
digest_top_rtl = $(SYNTH_INPUTS) flow/phonolite_mac/config.mk
digest_top_synth = flow/common.mk flow/phonolite_mac/config.mk constraints/phonolite_mac/func.sdc
digest_top_place = $(PLACE_INPUTS) $(wildcard flow/phonolite_mac/*.tcl) $(wildcard constraints/phonolite_mac/*.sdc)
digest_top_route = $(ROUTE_INPUTS) flow/tree_split.tcl flow/port_leaf_lift.tcl flow/port_registers.tcl flow/phonolite_mac/route.mk constraints/phonolite_mac/flow.sdc
digest_top_views = $(VIEW_INPUTS) constraints/phonolite_mac/views.sdc
digest_top_eco = $(ECO_INPUTS) flow/eco_top.tcl flow/route_retry.tcl flow/eco_common.tcl flow/eco_slew.tcl \
  flow/eco_setup_slack.tcl flow/eco_shift.tcl flow/eco_lone_register.tcl constraints/phonolite_mac/shift.sdc
digest_top_eco_final = flow/eco_final.tcl flow/eco_removal.tcl flow/eco_common.tcl flow/route_retry.tcl flow/eco_hold.tcl \
  flow/port_registers.tcl

$(DIGESTS)/%: FORCE
	@mkdir -p $(@D)
	@{ sha1sum $(digest_$*); echo '$(FLOW_DONT_USE) $(NUM_CHUNKS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the partition's outputs, once they are written
$(DIGESTS)/bank_lef $(DIGESTS)/bank_libs: $(BANK_VIEWS)/views.done
$(DIGESTS)/bank_gds: $(BANK_FINAL)/6_eco_margin.done

# synthesis waits on the RTL files that its level elaborates, as named in the canonical RTLIL,
# so a change to the other level's RTL redoes only the cheap canonical read
$(DIGESTS)/bank_synth: $(BANK_RESULTS)/1_1_yosys_canonicalize.rtlil
$(DIGESTS)/top_synth: $(TOP_RESULTS)/1_1_yosys_canonicalize.rtlil
$(DIGESTS)/bank_synth $(DIGESTS)/top_synth: FORCE
	@mkdir -p $(@D)
	@{ sha1sum $(digest_$(@F)); cd $(FLOW_HOME) && sha1sum $$(grep -o 'src "[^:|"]*' $(filter %.rtlil,$^) | cut -c6- | sort -u); \
	  echo '$(FLOW_DONT_USE) $(NUM_CHUNKS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE synth-bank place-bank cts-bank grt-bank route-bank abstract-bank eco-bank
.PHONY: synth-top synth-top-chunks place-top route-top abstract-top eco-top views check-floorplan probe-top-clock probe-top-ports

# partition
synth-bank: $(BANK_RESULTS)/1_synth.odb

$(BANK_RESULTS)/1_1_yosys_canonicalize.rtlil: $(DIGESTS)/bank_rtl
	$(FLOW_BANK) do-yosys-canonicalize

$(BANK_RESULTS)/1_synth.odb: $(DIGESTS)/bank_synth
	$(FLOW_BANK) do-yosys do-1_synth

place-bank: $(BANK_RESULTS)/3_place.odb

$(BANK_RESULTS)/3_place.odb: $(BANK_RESULTS)/1_synth.odb $(DIGESTS)/bank_place
	$(FLOW_BANK) do-floorplan do-place
	$(FLOW_BANK) run RUN_SCRIPT=$(CURDIR)/flow/post_place_reports.tcl RUN_LOG_NAME_STEM=3_6_reports
	QT_QPA_PLATFORM=offscreen IMAGE_FILE=$(BANK_WORK)/attribute_bank.png IMAGE_STAGE=3_place IMAGE_WIDTH=2000 \
	  $(FLOW_BANK) run OPENROAD_CMD='openroad -no_init -gui -exit' RUN_SCRIPT=$(CURDIR)/flow/save_image.tcl RUN_LOG_NAME_STEM=3_7_image

# clock tree and global route alone, to judge a change before detailed routing
cts-bank: $(BANK_RESULTS)/3_place.odb $(DIGESTS)/bank_route
	$(FLOW_BANK) do-cts

grt-bank: cts-bank
	$(FLOW_BANK) do-grt

route-bank: $(BANK_RESULTS)/6_final.gds

$(BANK_RESULTS)/6_final.gds: $(BANK_RESULTS)/3_place.odb $(DIGESTS)/bank_route
	$(FLOW_BANK) do-cts do-route do-finish
	$(FLOW_BANK) do-gds
	QT_QPA_PLATFORM=offscreen IMAGE_FILE=$(BANK_WORK)/attribute_bank_route.png IMAGE_STAGE=6_final IMAGE_WIDTH=400 \
	  $(FLOW_BANK) run OPENROAD_CMD='openroad -no_init -gui -exit' RUN_SCRIPT=$(CURDIR)/flow/save_image.tcl RUN_LOG_NAME_STEM=6_image

# the ECO passes, a last step on their result and the margin step on that; the margin step's
# database is the final one
eco-bank: $(BANK_FINAL)/6_eco_margin.done

# a pass whose detailed route lists a net to reroute (flow/eco_bank.tcl) runs again from its input,
# at most five times in all
bank_eco_pass = mkdir -p $(BANK_FINAL); rm -f $(BANK_FINAL)/$(1)_reroute_nets.txt $(BANK_FINAL)/$(1)_reroute_nets.txt.drc; \
	for attempt in 1 2 3 4 5; do \
	  listed=$$(cat $(BANK_FINAL)/$(1)_reroute_nets.txt 2>/dev/null | wc -l); \
	  $(FLOW_BANK) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/$(3) RUN_LOG_NAME_STEM=$(1)_$${attempt} \
	    ECO_SOURCE_DIR=$(2) ECO_REROUTE_FILE=$(BANK_FINAL)/$(1)_reroute_nets.txt && break; \
	  if [ $$attempt -eq 5 ] || [ $$(cat $(BANK_FINAL)/$(1)_reroute_nets.txt 2>/dev/null | wc -l) -le $$listed ]; then exit 1; fi; \
	done

$(BANK_FINAL)/6_eco.done: $(BANK_RESULTS)/6_final.gds $(DIGESTS)/bank_eco
	$(call bank_eco_pass,6_eco,$(BANK_RESULTS),eco_bank.tcl)
	$(FLOW_BANK) FLOW_VARIANT=eco do-6_report do-gds
	touch $@

# the ECO stage again on its own routed and extracted result while the flow's final report misses
# setup or hold, at most three more times: its clock split comes after its hold edits, and the
# split's new nets have no parasitics until routed (on the partition's first split, 88 scan inputs
# then missed hold at FF by up to 14.5 ps at sign-off); the passes' result (database, parasitics and
# constraints) is kept in a folder of its own, from which the last step starts
BANK_STEPS = $(BANK_FINAL)/steps
$(BANK_STEPS)/passes/6_final.odb: $(BANK_FINAL)/6_eco.done
	for pass in 2 3 4; do \
	  report=$(BANK_WORK)/reports/asap7/attribute_bank/eco/6_final_slack.txt; \
	  grep -q '(MET)\|(VIOLATED)' $$report || { echo "eco: no slack in $$report"; exit 1; }; \
	  grep -q '(VIOLATED)' $$report || break; \
	  ( $(call bank_eco_pass,6_eco_pass_$${pass},$(BANK_FINAL),eco_bank.tcl) ) || exit 1; \
	  $(FLOW_BANK) FLOW_VARIANT=eco do-6_report do-gds || exit 1; \
	done
	rm -rf $(BANK_STEPS)/passes $(BANK_STEPS)/passes.new; mkdir -p $(BANK_STEPS)/passes.new && \
	  cp $(BANK_FINAL)/6_final.spef $(BANK_FINAL)/6_1_fill.sdc $(BANK_FINAL)/6_final.odb $(BANK_STEPS)/passes.new/ && \
	  mv $(BANK_STEPS)/passes.new $(BANK_STEPS)/passes

# hold buffer removal on paths from the partition's inputs that are short of setup
# (flow/eco_bank_final.tcl), then the final report
$(BANK_FINAL)/6_eco_final.done: $(BANK_STEPS)/passes/6_final.odb $(DIGESTS)/bank_eco_final
	$(call bank_eco_pass,6_eco_final,$(BANK_STEPS)/passes,eco_bank_final.tcl)
	$(FLOW_BANK) FLOW_VARIANT=eco do-6_report
	touch $@

# the last ECO step's result (database, parasitics and constraints), kept in a folder of its own,
# from which the margin step starts
$(BANK_STEPS)/final/6_final.odb: $(BANK_FINAL)/6_eco_final.done
	rm -rf $(BANK_STEPS)/final $(BANK_STEPS)/final.new; mkdir -p $(BANK_STEPS)/final.new && \
	  cp $(BANK_FINAL)/6_final.spef $(BANK_FINAL)/6_1_fill.sdc $(BANK_FINAL)/6_final.odb $(BANK_STEPS)/final.new/ && \
	  mv $(BANK_STEPS)/final.new $(BANK_STEPS)/final

# SRAM input setup margin by threshold-voltage swaps and hold margin inside the partition
# (flow/eco_bank_margin.tcl), then the final report and GDS
$(BANK_FINAL)/6_eco_margin.done: $(BANK_STEPS)/final/6_final.odb $(DIGESTS)/bank_eco_margin
	$(call bank_eco_pass,6_eco_margin,$(BANK_STEPS)/final,eco_bank_margin.tcl)
	$(FLOW_BANK) FLOW_VARIANT=eco do-6_report do-gds
	QT_QPA_PLATFORM=offscreen IMAGE_FILE=$(BANK_WORK)/attribute_bank_eco.png IMAGE_STAGE=6_final IMAGE_WIDTH=400 \
	  $(FLOW_BANK) FLOW_VARIANT=eco run OPENROAD_CMD='openroad -no_init -gui -exit' RUN_SCRIPT=$(CURDIR)/flow/save_image.tcl RUN_LOG_NAME_STEM=6_image
	touch $@

# one session a corner, from the final database; a view is replaced only where its content changed
abstract-bank: $(BANK_VIEWS)/views.done

$(BANK_VIEWS)/views.done: $(BANK_FINAL)/6_eco_margin.done $(DIGESTS)/bank_views
	rm -rf $(BANK_VIEWS).new
	mkdir -p $(BANK_VIEWS) $(BANK_VIEWS).new
	for corner in slow typical fast; do \
	  ABSTRACT_CORNER=$$corner ABSTRACT_STAGE=6_final ABSTRACT_DIR=$(BANK_VIEWS).new \
	    $(FLOW_BANK) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_$$corner || exit 1; \
	done
	for file in $(BANK_VIEWS).new/*; do \
	  cmp -s $$file $(BANK_VIEWS)/$$(basename $$file) || cp $$file $(BANK_VIEWS)/ || exit 1; \
	done
	rm -rf $(BANK_VIEWS).new
	touch $@

# top
# the top's own cells, with the partitions as black boxes, need no partition views
synth-top: $(TOP_RESULTS)/1_2_yosys.v

$(TOP_RESULTS)/1_1_yosys_canonicalize.rtlil: $(DIGESTS)/top_rtl
	$(FLOW_TOP) do-yosys-canonicalize

$(TOP_RESULTS)/1_2_yosys.v: $(DIGESTS)/top_synth
	$(FLOW_TOP) do-yosys

synth-top-chunks:
	for chunks in 32 64 128; do \
	  $(FLOW_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/phonolite_mac/config.mk WORK_HOME=$(TOP_WORK) \
	    FLOW_VARIANT=chunks_$$chunks NUM_CHUNKS=$$chunks do-yosys-canonicalize do-yosys || exit 1; \
	done

place-top: $(TOP_RESULTS)/3_place.odb

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/1_2_yosys.v $(DIGESTS)/bank_lef $(DIGESTS)/top_place
	$(FLOW_TOP) do-1_synth do-floorplan do-place
	$(FLOW_TOP) run RUN_SCRIPT=$(CURDIR)/flow/post_place_reports.tcl RUN_LOG_NAME_STEM=3_6_reports
	QT_QPA_PLATFORM=offscreen IMAGE_FILE=$(TOP_WORK)/phonolite_mac.png IMAGE_STAGE=3_place IMAGE_WIDTH=2000 \
	  $(FLOW_TOP) run OPENROAD_CMD='openroad -no_init -gui -exit' RUN_SCRIPT=$(CURDIR)/flow/save_image.tcl RUN_LOG_NAME_STEM=3_7_image

route-top: $(TOP_RESULTS)/6_final.gds

# the top's steps from the tree to its GDS are targets of their own, so that a build that is cut off
# goes on from the last database written; ORFS writes each database at the end of its step
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(DIGESTS)/top_route
	$(FLOW_TOP) do-cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb
	$(FLOW_TOP) do-5_1_grt

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(FLOW_TOP) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb
	$(FLOW_TOP) do-finish
	$(FLOW_TOP) do-gds
	QT_QPA_PLATFORM=offscreen IMAGE_FILE=$(TOP_WORK)/phonolite_mac_route.png IMAGE_STAGE=6_final IMAGE_WIDTH=400 \
	  $(FLOW_TOP) run OPENROAD_CMD='openroad -no_init -gui -exit' RUN_SCRIPT=$(CURDIR)/flow/save_image.tcl RUN_LOG_NAME_STEM=6_image

TOP_CHAIN = $(TOP_FINAL)/chain

eco-top: $(TOP_FINAL)/6_final.gds

# the shared ECO stage, then input port buffers and a slew repair on the ECO stage's extracted
# parasitics, with its own final report, then hold repair under shift's constraints, with the
# flow's setup slack read just before in a session of its own (flow/eco_shift.tcl); a step whose detailed route meets a pin without access
# point (DRT-1231) lists that pin's net and stops, as does, once, a step whose route ends with
# violations, which lists their signal nets; the step then runs again from its input with the listed
# nets rerouted, at most five times in all (flow/route_retry.tcl)
eco_run_listing = rm -f $(TOP_FINAL)/$(2) $(TOP_FINAL)/$(2).drc; \
	for attempt in 1 2 3 4 5; do \
	  listed=$$(cat $(TOP_FINAL)/$(2) 2>/dev/null | wc -l); \
	  $(FLOW_TOP) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/$(1) RUN_LOG_NAME_STEM=$(3)_$$attempt ECO_SOURCE_DIR=$(4) $(5) && break; \
	  if [ $$attempt -eq 5 ] || [ $$(cat $(TOP_FINAL)/$(2) 2>/dev/null | wc -l) -le $$listed ]; then exit 1; fi; \
	done

# each step of the chain keeps its result (database, parasitics and constraints) in a folder of its
# own, written whole or not at all, and the next step starts from that folder, so that a build that
# is cut off goes on from the last step that ended; the chain's first step empties the folders
# the third step's folder is the chain's result, from which the last step starts, so that a change
# to that step redoes only it
TOP_STEPS = $(TOP_FINAL)/steps
keep_step = rm -rf $(1) $(1).new; mkdir -p $(1).new && \
	cp $(TOP_FINAL)/6_final.spef $(TOP_FINAL)/6_1_fill.sdc $(TOP_FINAL)/6_final.odb $(1).new/ && mv $(1).new $(1)

$(TOP_STEPS)/1_eco/6_final.odb: $(TOP_RESULTS)/6_final.gds $(DIGESTS)/top_eco
	mkdir -p $(TOP_FINAL)
	rm -rf $(TOP_CHAIN) $(TOP_STEPS)
	$(call eco_run_listing,eco_top.tcl,6_eco_reroute_nets.txt,6_eco,$(TOP_RESULTS))
	$(FLOW_TOP) FLOW_VARIANT=eco do-6_report
	$(call keep_step,$(TOP_STEPS)/1_eco)

$(TOP_STEPS)/2_slew/6_final.odb: $(TOP_STEPS)/1_eco/6_final.odb
	$(call eco_run_listing,eco_slew.tcl,6_eco_slew_reroute_nets.txt,6_eco_slew,$(TOP_STEPS)/1_eco)
	$(FLOW_TOP) FLOW_VARIANT=eco do-6_report
	$(call keep_step,$(TOP_STEPS)/2_slew)

$(TOP_CHAIN)/6_final.odb: $(TOP_STEPS)/2_slew/6_final.odb
	$(FLOW_TOP) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco_setup_slack.tcl RUN_LOG_NAME_STEM=6_eco_setup_slack \
	  ECO_SOURCE_DIR=$(TOP_STEPS)/2_slew
	$(call eco_run_listing,eco_shift.tcl,6_eco_shift_reroute_nets.txt,6_eco_shift,$(TOP_STEPS)/2_slew,SHIFT_SDC_FILE=$(CURDIR)/constraints/phonolite_mac/shift.sdc)
	$(FLOW_TOP) FLOW_VARIANT=eco do-6_report
	$(call keep_step,$(TOP_CHAIN))

# hold buffer removal on paths short of setup, setup and hold repair on the chain's extraction
# (flow/eco_final.tcl), then the final report; a change to the partition's timing views alone
# redoes this step, and a change to its abstract redoes the top from placement
$(TOP_FINAL)/6_eco_final.done: $(TOP_CHAIN)/6_final.odb $(DIGESTS)/top_eco_final $(DIGESTS)/bank_libs
	$(call eco_run_listing,eco_final.tcl,6_eco_final_reroute_nets.txt,6_eco_final,$(TOP_CHAIN))
	$(FLOW_TOP) FLOW_VARIANT=eco do-6_report
	touch $@

# the GDS, with the partition's GDS merged in, again whenever the partition's GDS changes
$(TOP_FINAL)/6_final.gds: $(TOP_FINAL)/6_eco_final.done $(DIGESTS)/bank_gds
	$(FLOW_TOP) FLOW_VARIANT=eco do-gds
	QT_QPA_PLATFORM=offscreen IMAGE_FILE=$(TOP_WORK)/phonolite_mac_eco.png IMAGE_STAGE=6_final IMAGE_WIDTH=400 \
	  $(FLOW_TOP) FLOW_VARIANT=eco run OPENROAD_CMD='openroad -no_init -gui -exit' RUN_SCRIPT=$(CURDIR)/flow/save_image.tcl RUN_LOG_NAME_STEM=6_image

abstract-top: $(TOP_VIEWS)/phonolite_mac.lef

$(TOP_VIEWS)/phonolite_mac.lef: $(TOP_FINAL)/6_final.gds $(DIGESTS)/top_views
	mkdir -p $(TOP_VIEWS)
	for corner in slow typical fast; do \
	  ABSTRACT_CORNER=$$corner ABSTRACT_STAGE=6_final ABSTRACT_DIR=$(TOP_VIEWS) \
	    $(FLOW_TOP) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_$$corner || exit 1; \
	done

# views of both levels
views: abstract-bank abstract-top
	mkdir -p $(VIEWS_BUILD)
	for level in attribute_bank phonolite_mac; do \
	  results=$(FLOW_BUILD)/$$level/results/asap7/$$level/eco; \
	  cp $$results/6_final.gds $(VIEWS_BUILD)/$$level.gds && \
	  cp $$results/6_final.v $(VIEWS_BUILD)/$$level.v && \
	  cp $$results/6_final.spef $(VIEWS_BUILD)/$$level.spef && \
	  cp $(FLOW_BUILD)/$$level/abstract/$$level.lef $(VIEWS_BUILD)/ && \
	  for corner in slow typical fast; do \
	    cp $(FLOW_BUILD)/$$level/abstract/$${level}_$$corner.lib $(VIEWS_BUILD)/ || exit 1; \
	  done && \
	  for mode in func bist shift; do \
	    cp constraints/$$level/$$mode.sdc $(VIEWS_BUILD)/$${level}_$$mode.sdc || exit 1; \
	  done || exit 1; \
	done

# report, not a check: the clock path of chosen registers on the top's tree database
probe-top-clock: $(TOP_RESULTS)/4_cts.odb
	$(FLOW_TOP) run RUN_SCRIPT=$(CURDIR)/scripts/probes/clock_chain.tcl RUN_LOG_NAME_STEM=probe_clock

# a report on the last ECO step's database: the port registers beyond sign-off's tolerance by leaf
probe-top-ports: $(TOP_FINAL)/6_final.gds
	$(FLOW_TOP) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/scripts/probes/port_leaves.tcl RUN_LOG_NAME_STEM=probe_ports

check-floorplan:
	for level in $(FLOW_CHECK_LEVELS); do \
	  CHECK_LEVEL=$$level CHECK_DB=$(FLOW_BUILD)/$$level/results/asap7/$$level/base/3_place.odb \
	    CHECK_FLOW_DIR=$(CURDIR)/flow openroad -no_init -no_splash -exit $(CURDIR)/scripts/check_floorplan.tcl || exit 1; \
	done
