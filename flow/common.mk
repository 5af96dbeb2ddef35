export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_DIR := $(PROJECT_DIR)/flow
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

# design
RTL_FILES := $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))")
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/$(DESIGN_NAME)/func.sdc
export CHECK_SDC_FILES ?= $(wildcard $(PROJECT_DIR)/constraints/$(DESIGN_NAME)/*.sdc)
export VIEWS_SDC_FILE = $(PROJECT_DIR)/constraints/$(DESIGN_NAME)/views.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888.8

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
# empty keeps every module, since -min_cost refuses the partition black box at the top
export SYNTH_MINIMUM_KEEP_SIZE =
export SYNTH_ARGS = -noabc
# no adder map, so ABC maps the adders for delay
export ADDER_MAP_FILE :=
# with SLVT offered, ABC gave the partition 28.6% SLVT cells, over the 25% limit
export ASAP7_USE_VT = LVT RVT
export CORNER = WC

# corners after synthesis
MACRO_LEFS = $(ASAP7_DIR)/lef/fakeram_256x128.lef $(ASAP7_DIR)/lef/fakeregfile_128x64.lef
MACRO_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib $(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export IO_PLACER_H = M4 M6
export POST_PDN_TCL = $(FLOW_DIR)/floorplan_checks.tcl
export SKIP_REPORT_METRICS = 1

# placement
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/pre_resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_detail_place.tcl

# scan
export SCAN_MAP_FILE = $(WORK_HOME)/scan_map.txt
export SCAN_SYNC_FIRST_STAGE = *sync_stage?0?*
