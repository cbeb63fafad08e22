# Synthesis and layout of the pyramid patch cache, one level at a time:
#   make synth LEVEL=ppc_slice PFB_DEPTH=32
#   make place LEVEL=ppc_slice
# Results go to build/LEVEL/.

LEVEL ?= ppc_slice
PFB_DEPTH ?= 40
MODE ?= func

include flow/common/asap7.mk
include tools/tools.mk

ROOT := $(CURDIR)
BUILD = build/$(LEVEL)
SYNTH_DIR = $(BUILD)/synth
NETLIST = $(SYNTH_DIR)/$(LEVEL).v
SDC = constraints/$(LEVEL)_$(MODE).sdc
FLOW_CONFIG = flow/$(LEVEL)/config.mk

# sources: packages first
RTL_ALL = $(sort $(wildcard rtl/*.sv rtl/*.v))
RTL_FILES ?= $(filter %_pkg.sv,$(RTL_ALL)) $(filter-out %_pkg.sv,$(RTL_ALL))

# The slice is a black box of the top, and its depth is its own. The top's
# timing reads the slice's views.
ifeq ($(LEVEL),ppc_slice)
SYNTH_PARAMETERS = PFB_DEPTH=$(PFB_DEPTH)
SYNTH_BLACKBOXES =
else
SYNTH_PARAMETERS =
SYNTH_BLACKBOXES = ppc_slice
VIEW_SLOW_LIBS = $(ROOT)/build/ppc_slice/views/ppc_slice_slow.lib
VIEW_FAST_LIBS = $(ROOT)/build/ppc_slice/views/ppc_slice_fast.lib
endif

.PHONY: synth pfb_sweep place def picture check report early clean clean_layout abstract

# synthesis
synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(wildcard constraints/$(LEVEL)_*.sdc) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(LEVEL),$(SYNTH_DIR),$(SDC),$(SYNTH_PARAMETERS),$(SYNTH_BLACKBOXES))
	python3 flow/common/cell_share.py $(NETLIST) --limit 0.35 | tee $(SYNTH_DIR)/vt_share.txt

# Cell counts over the depth of the pending-fetch buffer, at low effort
PFB_SWEEP = 8 16 24 32 40
pfb_sweep:
	for depth in $(PFB_SWEEP); do \
	    mkdir -p build/synth/pfb_$$depth; \
	    $(call synthesize,ppc_slice,build/synth/pfb_$$depth,constraints/ppc_slice_func.sdc,PFB_DEPTH=$$depth,,effort low) || exit 1; \
	done
	python3 flow/common/cell_share.py --table $(foreach depth,$(PFB_SWEEP),build/synth/pfb_$(depth)/ppc_slice.v) \
	    | tee build/synth/pfb_sweep.txt

# layout by OpenROAD-flow-scripts, from the netlist above
PNR_DIR = $(ROOT)/$(BUILD)/pnr
RESULTS = $(PNR_DIR)/results/asap7/$(LEVEL)/base
PNR = $(PNR_MAKE) DESIGN_CONFIG=$(ROOT)/$(FLOW_CONFIG) WORK_HOME=$(PNR_DIR) \
    PPC_ROOT=$(ROOT) PPC_NETLIST=$(ROOT)/$(NETLIST) PPC_SDC=$(ROOT)/$(SDC) \
    -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

$(RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/[123456]_*
	cp $(NETLIST) $@
	echo "source $(ROOT)/$(SDC)" > $(RESULTS)/1_2_yosys.sdc

place: $(RESULTS)/1_2_yosys.v
	$(PNR) place
	$(MAKE) --no-print-directory def report LEVEL=$(LEVEL)

# picture: micrometres a pixel, and the slice's abstract at the top
PICTURE_RESOLUTION ?= 0.1
PICTURE_LEFS = $(if $(filter ppc_top,$(LEVEL)),$(ROOT)/build/ppc_slice/views/ppc_slice.lef)

# placed design as DEF, for the checks and the early sign-off
PLACED_DEF = $(BUILD)/$(LEVEL)_placed.def
def: $(PLACED_DEF)
$(PLACED_DEF): $(RESULTS)/3_place.odb
	PPC_ODB=$< PPC_DEF=$@ $(call pnr_script,flow/common/write_def.tcl,$(BUILD)/write_def.log)

report: $(RESULTS)/3_place.odb
	PPC_ODB=$< PPC_SDC=$(SDC) PPC_REPORTS=$(BUILD)/reports PPC_SCAN_FREE=1 \
	    SLOW_LIB_FILES="$(SLOW_LIBS) $(VIEW_SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS) $(VIEW_FAST_LIBS)" \
	    $(call pnr_script,flow/common/report_timing.tcl,$(BUILD)/report_timing.log)
	cat $(BUILD)/reports/summary.txt

picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen PPC_DEF=$(PLACED_DEF) PPC_PNG=$(BUILD)/$(LEVEL)_placed.png \
	    PPC_EXTRA_LEFS="$(PICTURE_LEFS)" PPC_RESOLUTION=$(PICTURE_RESOLUTION) \
	    openroad -no_splash -exit flow/common/picture.tcl > $(BUILD)/picture.log 2>&1

ifeq ($(LEVEL),ppc_slice)
check: $(PLACED_DEF)
	python3 flow/check_floorplan.py --def $(PLACED_DEF) --config $(FLOW_CONFIG)
else
check: $(PLACED_DEF)
	python3 flow/check_top_floorplan.py --def $(PLACED_DEF) --config $(FLOW_CONFIG) \
	    --slice-lef build/ppc_slice/views/ppc_slice.lef
endif

early: $(PLACED_DEF)
	signoff run signoff/$(LEVEL).toml --early $(PLACED_DEF)

# layout from the floorplan on, after a change of its scripts or settings
clean_layout:
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/[23456]_* $(PLACED_DEF)

clean:
	rm -rf $(BUILD)

# Slice views for the top: the abstract and one timing view a corner, each
# corner in a session of its own, because with both corners loaded the fast
# view takes the slow clock-to-output.
ABSTRACT_STAGE ?= 3_place
SLICE_VIEWS = build/ppc_slice/views
abstract: $(RESULTS)/$(ABSTRACT_STAGE).odb
	mkdir -p $(SLICE_VIEWS)
	for corner in slow fast typical; do \
	    PPC_ODB=$< PPC_SDC=$(SDC) PPC_CORNER=$$corner PPC_VIEWS_DIR=$(SLICE_VIEWS) \
	    SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" TYPICAL_LIB_FILES="$(TYPICAL_LIBS)" \
	    $(call pnr_script,flow/common/write_views.tcl,$(BUILD)/views_$$corner.log) || exit 1; \
	done

# checks of every landing; prints 'ci: N passed, N failed'
.PHONY: ci
ci:
	bash tests/ci.sh

# Murphi models of the miss protocol and the slice pipeline (outside CI)
.PHONY: model
model:
	$(MAKE) -C model/murphi BUILD=$(ROOT)/build/murphi
include tools/equiv.mk
