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

.PHONY: synth pfb_sweep place def picture check report routed_report early clean clean_layout abstract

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

# The layout starts again only when the netlist's content changes.
$(RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(RESULTS)
	if ! cmp -s $(NETLIST) $@; then \
	    rm -f $(RESULTS)/[123456]_*; \
	    cp $(NETLIST) $@; \
	    echo "source $(ROOT)/$(SDC)" > $(RESULTS)/1_2_yosys.sdc; \
	fi

# The top's layout reads copies of the slice's timing views whose input hold
# checks carry the slice's hold budget: 4% of the functional period after the
# mean clock arrival at its registers, less the hold uncertainty of the top's
# constraints (8 ps), which its timing adds again. Reports and checks read the
# views themselves.
HOLD_BUDGET_VIEWS = $(foreach corner,slow fast,build/ppc_slice/views/hold_budget/ppc_slice_$(corner).lib)
build/ppc_slice/views/hold_budget/ppc_slice_%.lib: build/ppc_slice/views/ppc_slice_%.lib flow/common/hold_budget.py
	mkdir -p $(dir $@)
	python3 flow/common/hold_budget.py $< $@ --share 0.04 --period 833 --uncertainty 8
LAYOUT_VIEWS = $(if $(filter ppc_top,$(LEVEL)),$(HOLD_BUDGET_VIEWS))

place: $(RESULTS)/1_2_yosys.v $(LAYOUT_VIEWS)
	$(PNR) place
	$(MAKE) --no-print-directory def report LEVEL=$(LEVEL)

# later stages, each from the saved database of the one before
LAYOUT_STAGES = cts grt route finish
.PHONY: $(LAYOUT_STAGES) final final_picture
$(LAYOUT_STAGES): $(RESULTS)/1_2_yosys.v $(LAYOUT_VIEWS)
	$(PNR) $@

# final layout as DEF and GDS, for the checks and sign-off
FINAL = $(BUILD)/$(LEVEL)_final
final: $(FINAL).def
$(FINAL).def: $(RESULTS)/6_final.odb
	PPC_ODB=$< PPC_DEF=$@ $(call pnr_script,flow/common/write_def.tcl,$(BUILD)/write_final_def.log)
	cp $(RESULTS)/6_final.gds $(FINAL).gds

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

# routed timing on extracted parasitics, with the router's DRC count
ROUTED_REPORTS = $(BUILD)/routed_reports
routed_report: $(RESULTS)/6_final.odb
	PPC_ODB=$< PPC_SDC=$(SDC) PPC_REPORTS=$(ROUTED_REPORTS) PPC_ROUTED=1 PPC_SCAN_FREE=1 \
	    SLOW_LIB_FILES="$(SLOW_LIBS) $(VIEW_SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS) $(VIEW_FAST_LIBS)" \
	    $(call pnr_script,flow/common/report_timing.tcl,$(BUILD)/routed_report.log)
	echo "router violations $$(grep -c '^violation type' $(PNR_DIR)/reports/asap7/$(LEVEL)/base/5_route_drc.rpt)" \
	    >> $(ROUTED_REPORTS)/summary.txt
	cat $(ROUTED_REPORTS)/summary.txt

picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen PPC_DEF=$(PLACED_DEF) PPC_PNG=$(BUILD)/$(LEVEL)_placed.png \
	    PPC_EXTRA_LEFS="$(PICTURE_LEFS)" PPC_RESOLUTION=$(PICTURE_RESOLUTION) \
	    openroad -no_splash -exit flow/common/picture.tcl > $(BUILD)/picture.log 2>&1

# picture of the routed level
final_picture: $(FINAL).def
	QT_QPA_PLATFORM=offscreen PPC_DEF=$(FINAL).def PPC_PNG=$(BUILD)/$(LEVEL)_final.png PPC_HIDE_SUPPLY=1 \
	    PPC_EXTRA_LEFS="$(PICTURE_LEFS)" PPC_RESOLUTION=$(PICTURE_RESOLUTION) \
	    openroad -no_splash -exit flow/common/picture.tcl > $(BUILD)/final_picture.log 2>&1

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
# From the routed slice by default; ABSTRACT_STAGE=3_place lets the top start
# from the placed one.
ABSTRACT_STAGE ?= 6_final
ABSTRACT_ROUTED = $(if $(filter 6_final,$(ABSTRACT_STAGE)),1,0)
SLICE_VIEWS = build/ppc_slice/views
abstract: $(RESULTS)/$(ABSTRACT_STAGE).odb
	mkdir -p $(SLICE_VIEWS)
	for corner in slow fast typical; do \
	    PPC_ODB=$< PPC_SDC=$(SDC) PPC_CORNER=$$corner PPC_VIEWS_DIR=$(SLICE_VIEWS) PPC_ROUTED=$(ABSTRACT_ROUTED) \
	    SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" TYPICAL_LIB_FILES="$(TYPICAL_LIBS)" \
	    $(call pnr_script,flow/common/write_views.tcl,$(BUILD)/views_$$corner.log) || exit 1; \
	done
	if [ $(ABSTRACT_ROUTED) = 1 ]; then cp $(RESULTS)/6_final.gds $(SLICE_VIEWS)/ppc_slice.gds; fi

# Flat timing of the whole block and its clock targets, from the final layouts
# of both levels, the slice with its spare pool. FLAT_STAGE=place takes the
# placed ones, with estimated wires and ideal clocks. FLAT_TOP, FLAT_SLICE and
# FLAT_VIEWS point at other copies of the layouts and the slice's timing views.
FLAT ?= build/flat
FLAT_STAGE ?= final
FLAT_MODES ?= func shift
FLAT_TOP ?= build/ppc_top/pnr/results/asap7/ppc_top/base
FLAT_SLICE ?= $(if $(filter place,$(FLAT_STAGE)),build/ppc_slice/pnr/results/asap7/ppc_slice/base,$(POOL))
FLAT_VIEWS ?= $(if $(filter place,$(FLAT_STAGE)),build/ppc_slice/views,$(POOL_VIEWS))
FLAT_CHECK_ARGS ?=
CLOCK_CHECK_ARGS ?=
SLICE_VIEW_SLOW = $(abspath $(FLAT_VIEWS)/ppc_slice_slow.lib)
SLICE_VIEW_FAST = $(abspath $(FLAT_VIEWS)/ppc_slice_fast.lib)
FLAT_LOAD = PPC_FLAT_PARTS=$(FLAT)/parts PPC_FLAT_STAGE=$(FLAT_STAGE) \
    PPC_VIEW_SLOW_LIB=$(SLICE_VIEW_SLOW) PPC_VIEW_FAST_LIB=$(SLICE_VIEW_FAST) \
    SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)"

.PHONY: flat_parts flat_timing clock_targets
flat_parts:
	mkdir -p $(FLAT)/parts
	PPC_LEVEL=ppc_slice PPC_RESULTS=$(FLAT_SLICE) \
	    PPC_FLAT_PARTS=$(FLAT)/parts PPC_FLAT_STAGE=$(FLAT_STAGE) \
	    SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" \
	    $(call pnr_script,flow/common/flat_parts.tcl,$(FLAT)/parts/ppc_slice.log)
	PPC_LEVEL=ppc_top PPC_RESULTS=$(FLAT_TOP) \
	    PPC_FLAT_PARTS=$(FLAT)/parts PPC_FLAT_STAGE=$(FLAT_STAGE) \
	    SLOW_LIB_FILES="$(SLOW_LIBS) $(SLICE_VIEW_SLOW)" FAST_LIB_FILES="$(FAST_LIBS) $(SLICE_VIEW_FAST)" \
	    $(call pnr_script,flow/common/flat_parts.tcl,$(FLAT)/parts/ppc_top.log)

flat_timing: flat_parts
	for mode in $(FLAT_MODES); do \
	    for model in netlist views; do \
	        mkdir -p $(FLAT)/$$mode && \
	        PPC_MODE=$$mode PPC_SLICE_MODEL=$$model PPC_REPORTS=$(FLAT)/$$mode/$$model $(FLAT_LOAD) \
	            $(call pnr_script,flow/common/flat_timing.tcl,$(FLAT)/$$mode/$$model.log) || exit 1; \
	    done; \
	done
	python3 flow/check_flat.py timing --dir $(FLAT) --modes $(FLAT_MODES) $(FLAT_CHECK_ARGS)

clock_targets: flat_parts
	for mode in $(FLAT_MODES); do \
	    mkdir -p $(FLAT)/clocks && \
	    PPC_MODE=$$mode PPC_REPORTS=$(FLAT)/clocks/$$mode $(FLAT_LOAD) \
	        $(call pnr_script,flow/common/clock_targets.tcl,$(FLAT)/clocks/$$mode.log) || exit 1; \
	done
	python3 flow/check_flat.py clocks --dir $(FLAT) --modes $(FLAT_MODES) $(CLOCK_CHECK_ARGS)

# Gate-level checks: scan shift through every chain, and control outputs
# known after reset from an unknown start. NETLIST_FOR_SIM (and at the top
# SLICE_NETLIST_FOR_SIM) is Verilog, a layout database or DEF; scan shift
# takes the slice with its spare pool by default.
#   make scan_check LEVEL=ppc_slice [NETLIST_FOR_SIM=path]
#   make xcheck LEVEL=ppc_top
.PHONY: scan_check xcheck
GATE_SIM = build/gate_sim
layout_stage = $(firstword $(wildcard build/$(1)/pnr/results/asap7/$(1)/base/6_final.odb) \
    build/$(1)/pnr/results/asap7/$(1)/base/3_place.odb)
chain_report = build/$(1)/pnr/reports/asap7/$(1)/base/scan_chains.rpt
GATE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(SRAM_LEF) build/ppc_slice/views/ppc_slice.lef
GATE_CHECK = python3 tb/gate/gate_check.py --level $(LEVEL) --netlist $(NETLIST_FOR_SIM) \
    $(if $(filter ppc_top,$(LEVEL)),--slice-netlist $(SLICE_NETLIST_FOR_SIM)) \
    --lib $(TYPICAL_LIBS) --lef $(GATE_LEFS) --sram-model model/fakeram7_128x64.sv \
    --layout-tool "$(LAYOUT_SCRIPT)"

scan_check: NETLIST_FOR_SIM ?= $(if $(filter ppc_slice,$(LEVEL)),$(POOL_ODB),$(call layout_stage,$(LEVEL)))
scan_check: SLICE_NETLIST_FOR_SIM ?= $(POOL_ODB)
scan_check:
	$(GATE_CHECK) scan --simulate "$(SIMULATE_TWO_STATE)" --work $(GATE_SIM)/$(LEVEL)_scan \
	    --chain-report $(call chain_report,$(LEVEL)) --slice-chain-report $(call chain_report,ppc_slice)

xcheck: NETLIST_FOR_SIM ?= build/$(LEVEL)/synth/$(LEVEL).v
xcheck: SLICE_NETLIST_FOR_SIM ?= build/ppc_slice/synth/ppc_slice.v
xcheck:
	$(GATE_CHECK) xcheck --simulate "$(SIMULATE_FOUR_STATE)" --work $(GATE_SIM)/$(LEVEL)_xcheck

# Static drop of slice and top together at every SRAM, from the top's final
# layout where it exists, else the placed one, and the slice with its pool.
# IR_ARGS goes to check_ir.py prepare (a workload dump, another activity, the
# slice's sign-off power, a trial grid's sources) and IR_JUDGE_ARGS to its
# judge. IR_TOP_LAYOUT and IR_SLICE_LAYOUT point at other layouts, and
# IR_SLICE_ABSTRACT and IR_SLICE_VIEWS at the slice's abstract and views that
# the top reads.
IR = build/ir
IR_ARGS ?=
IR_JUDGE_ARGS ?=
ir_layout = $(firstword $(wildcard build/$(1)/$(1)_final.def) build/$(1)/$(1)_placed.def)
IR_TOP_LAYOUT ?= $(call ir_layout,ppc_top)
IR_SLICE_LAYOUT ?= $(POOL_LAYOUT).def
IR_SLICE_ABSTRACT ?= build/ppc_slice/views/ppc_slice.lef
IR_SLICE_VIEWS ?= $(POOL_VIEWS)
IR_LOAD = PPC_ROOT=$(ROOT) PPC_IR_OUT=$(ROOT)/$(IR) PPC_IR_PLATFORM=$(PLATFORM_DIR)
IR_SLICE = $(IR_LOAD) PPC_IR_DESIGN=$(IR_SLICE_LAYOUT) PPC_IR_SDC=constraints/ppc_slice_func.sdc \
    PPC_IR_LEFS= PPC_IR_LIBS="$(TYPICAL_LIBS)"
IR_TOP = $(IR_LOAD) PPC_IR_DESIGN=$(IR_TOP_LAYOUT) PPC_IR_SDC=constraints/ppc_top_func.sdc \
    PPC_IR_LEFS=$(IR_SLICE_ABSTRACT) \
    PPC_IR_LIBS="$(TYPICAL_LIBS) $(IR_SLICE_VIEWS)/ppc_slice_typical.lib"

# The top runs in OpenROAD, whose solver draws a block's current at the middle
# of its pins, as the sign-off's does. The layout tool's own solver spreads it
# over every crossing of the block's pins and read the top's drop at half the
# sign-off's figure.
IR_TOP_SOLVER = openroad -no_splash -no_init -threads $(THREADS) -exit

.PHONY: flat_ir targets
flat_ir:
	mkdir -p $(IR)
	python3 flow/check_ir.py prepare --out $(IR) $(IR_ARGS)
	PPC_IR_STEP=slice_power $(IR_SLICE) $(call pnr_script,flow/common/flat_ir.tcl,$(IR)/slice_power.log)
	python3 flow/check_ir.py power --out $(IR)
	PPC_IR_STEP=top $(IR_TOP) $(IR_TOP_SOLVER) flow/common/flat_ir.tcl > $(IR)/top.log 2>&1
	PPC_IR_STEP=slice $(IR_SLICE) $(call pnr_script,flow/common/flat_ir.tcl,$(IR)/slice.log)
	python3 flow/check_ir.py judge --out $(IR) $(IR_JUDGE_ARGS)

# Floorplan targets that the sign-off does not measure, on the final layout where
# there is one. TARGETS_SLICE_LAYOUT and TARGETS_SLICE_ABSTRACT point at another
# slice.
TARGETS_OUT ?= build/targets
TARGETS_SLICE_LAYOUT ?= $(POOL_LAYOUT).def
TARGETS_SLICE_ABSTRACT ?= build/ppc_slice/views/ppc_slice.lef
targets:
	python3 flow/report_targets.py --level $(LEVEL) --out $(TARGETS_OUT) \
	    $(if $(filter ppc_slice,$(LEVEL)),--def $(TARGETS_SLICE_LAYOUT),--slice-lef $(TARGETS_SLICE_ABSTRACT))

# Both revisions of both levels from the RTL to GDS, then the sign-off of all
# four, the project's own checks of both revisions and the hand-off views;
# outside CI. Revision A's slice gets its spare pool after routing, and
# revision B is the metal-only ECO on it. The top is laid out over the slice's
# views from before the pool and signed off over those of the pooled slice.
# Revision B's top is the same routed top over the revision B slice, and its
# own checks are revision A's recipes on that slice (eco/eco.mk). Each step
# runs even if an earlier check failed, and the target fails if any did. The
# slices' sign-off runs beside the top's layout; the tops' runs, and the own
# checks after them, go one at a time, for their memory.
SIGNOFF_CHECKS = scan_check xcheck targets revb_xcheck revb_targets
SIGNOFF_JOBS ?= 8
REVB_SIGNOFF = build/revb
.PHONY: signoff
signoff:
	$(MAKE) synth place finish final routed_report LEVEL=ppc_slice
	$(MAKE) abstract LEVEL=ppc_slice
	$(MAKE) spare_pool spare_pool_views spare_pool_report
	status=0; \
	$(MAKE) spare_pool_check || status=1; \
	signoff run signoff/ppc_slice.toml -j 4 --record > build/signoff_ppc_slice.log 2>&1 & slice=$$!; \
	$(MAKE) revb_rtl revb_synth revb_eco revb_views revb_report || status=1; \
	$(MAKE) synth place finish final routed_report LEVEL=ppc_top || status=1; \
	$(MAKE) spare_pool_top revb_top_gds || status=1; \
	wait $$slice || status=1; cat build/signoff_ppc_slice.log; \
	signoff run signoff/ppc_slice_revb.toml -j 4 --record --out $(REVB_SIGNOFF)/signoff_slice > build/signoff_ppc_slice_revb.log 2>&1 & slice_revb=$$!; \
	signoff run signoff/ppc_top.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	wait $$slice_revb || status=1; cat build/signoff_ppc_slice_revb.log; \
	signoff run signoff/ppc_top_revb.toml -j $(SIGNOFF_JOBS) --record --out $(REVB_SIGNOFF)/signoff_top || status=1; \
	for level in ppc_slice ppc_top; do \
	    for check in $(SIGNOFF_CHECKS); do $(MAKE) $$check LEVEL=$$level || status=1; done; \
	done; \
	for check in flat_timing clock_targets flat_ir revb_flat_timing revb_clock_targets revb_flat_ir \
	        revb_bench revb_equiv revb_grid_check revb_scan_check handoff; do \
	    $(MAKE) $$check || status=1; \
	done; \
	exit $$status

# checks of every landing; prints 'ci: N passed, N failed'
.PHONY: ci
ci:
	bash tests/ci.sh

# Murphi models of the miss protocol and the slice pipeline (outside CI)
.PHONY: model
model:
	$(MAKE) -C model/murphi BUILD=$(ROOT)/build/murphi
include tools/equiv.mk
include eco/pool.mk
include eco/eco.mk

# last, for its second expansion of prerequisites
include flow/handoff.mk
