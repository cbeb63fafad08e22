# Revision B (edge replicate) as an ECO on revision A's routed slice. The frozen
# RTL and layout stay as they are. Everything here goes to build/revb/ and
# build/ppc_slice_revb/, but the committed picture of revb_picture.

include tools/revb.mk

REVB = build/revb
REVB_RTL_DIR = $(REVB)/rtl
REVB_RTL_FILES = $(patsubst rtl/%,$(REVB_RTL_DIR)/%,$(RTL_FILES))
REVB_PATCHED = $(REVB_RTL_DIR)/.patched

# Form of revision B: the metal-only ECO on revision A with its spare pool
# (eco/pool.mk), or REVB_FORM=all_layer, release 1.4's ECO on revision A's
# routed slice without the pool. Each form has its own folder.
REVB_FORM ?= metal
ifeq ($(REVB_FORM),metal)
REVB_SLICE = build/ppc_slice_revb_metal
REVB_START ?= $(POOL_ODB)
REVB_START_DEF ?= $(POOL_LAYOUT).def
REVB_ECO_SCRIPT = flow/eco/revb_metal.tcl
REVB_ECO_SCRIPTS = flow/eco/eco_route.tcl flow/eco/eco_anchor.tcl
REVB_TOP_GDS = $(REVB)/ppc_top_revb_metal.gds
REVB_PICTURE = eco/revb_metal_stage_x.png
else
REVB_SLICE = build/ppc_slice_revb
REVB_START ?= build/ppc_slice/pnr/results/asap7/ppc_slice/base/6_final.odb
REVB_START_DEF ?= build/ppc_slice/ppc_slice_final.def
REVB_ECO_SCRIPT = flow/eco/revb.tcl
REVB_ECO_SCRIPTS =
REVB_TOP_GDS = $(REVB)/ppc_top_revb.gds
REVB_PICTURE = eco/revb_stage_x.png
endif
REVB_START_CHAINS ?= build/ppc_slice/pnr/reports/asap7/ppc_slice/base/scan_chains.rpt

# A spare further than this (um) from where a gate should sit is passed over,
# and gates are wired and routed this many at a time.
REVB_SPARE_REACH ?= 15
REVB_BATCH ?= 4

# Setup slack (ps) that the ECO's paths keep at the slow corner, against the
# sign-off's extraction differing from the router's by a few ps
REVB_SETUP_MARGIN ?= 10

REVB_ODB = $(REVB_SLICE)/ppc_slice_revb.odb
REVB_DEF = $(REVB_SLICE)/ppc_slice_revb.def
REVB_GDS = $(REVB_SLICE)/ppc_slice_revb.gds
REVB_NETLIST = $(REVB_SLICE)/ppc_slice_revb.v
REVB_VIEWS = $(REVB_SLICE)/views
REVB_REPORTS = $(REVB_SLICE)/routed_reports

REVB_LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PPC_ECO_DIR=$(REVB_SLICE) PPC_ECO_AT_LOADS="$(POOL_AT_LOADS)" \
    PPC_ECO_START=$(REVB_SLICE)/start/6_final.odb PPC_ECO_SPARE_REACH=$(REVB_SPARE_REACH) PPC_ECO_BATCH=$(REVB_BATCH) \
    PPC_ECO_SDC=constraints/ppc_slice_func.sdc PPC_ECO_SETUP_MARGIN=$(REVB_SETUP_MARGIN) PPC_SCAN_FREE=1 \
    SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" \
    MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M5 MIN_CLK_ROUTING_LAYER=M4 $(REVB_LAYOUT_TOOL_ENV) \
    FILL_CELLS="$(foreach vt,L SL,$(addsuffix _ASAP7_75t_$(vt),FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10))"

.PHONY: revb_rtl revb_synth revb_bench revb_eco revb_report revb_congestion revb_views revb_equiv revb_grid_check revb_scan_check revb_top_gds revb_picture
.PHONY: revb_xcheck revb_targets revb_flat_timing revb_clock_targets revb_flat_ir

# patched copy of the RTL
revb_rtl: $(REVB_PATCHED)

$(REVB_PATCHED): $(RTL_ALL) eco/revb.patch
	rm -rf $(REVB_RTL_DIR)
	mkdir -p $(REVB_RTL_DIR)
	cp $(RTL_ALL) $(REVB_RTL_DIR)/
	patch -p1 -d $(REVB) --no-backup-if-mismatch < eco/revb.patch
	touch $@

# Every run of the bench with PPC_REVISION_B on the patched RTL. A run passes
# only if the simulator ends well and the bench's last line is BENCH PASS.
REVB_BENCH_RUNS = test=workload test=random,seed=1 test=random,seed=2 test=random,seed=3 \
    test=random,seed=4 test=random,seed=5 test=directed test=backpressure test=edges \
    test=axi_error test=registers test=resets test=reset_sweep test=lanes
REVB_BENCH_FILES = tb/cells/ICGx1_ASAP7_75t_L.sv model/fakeram7_128x64.sv \
    $(patsubst rtl/%,$(REVB_RTL_DIR)/%,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))

revb_bench: $(REVB_PATCHED)
	mkdir -p $(REVB)/bench
	status=0; \
	for run in $(REVB_BENCH_RUNS); do \
	    seed=$$(echo $$run | sed -n 's/.*seed=\([0-9]*\).*/\1/p'); \
	    if $(REVB_SIMULATE) --seed $${seed:-1} $(REVB_BENCH_FILES) -f tb/files.f --top ppc_tb \
	            $$(echo $$run | sed 's/^/+/; s/,/ +/g') > $(REVB)/bench/$$run.log 2>&1 && \
	       [ "$$($(REVB_SIM_LOG_FILTER) $(REVB)/bench/$$run.log | tail -n 1)" = "BENCH PASS" ]; then \
	        echo "pass  $$run"; \
	    else \
	        echo "FAIL  $$run, log $(REVB)/bench/$$run.log"; status=1; \
	    fi; \
	done; \
	exit $$status

# The ECO on a copy of the start: logic, spares, placement and global route,
# then the detailed route of the changed nets, the DEF, GDS and netlist
revb_eco: $(REVB_DEF)

$(REVB_ODB): $(REVB_START) $(REVB_ECO_SCRIPT) $(REVB_ECO_SCRIPTS) flow/eco/revb_logic.tcl flow/eco/eco_cells.tcl
	rm -rf $(REVB_SLICE)/start $(REVB_SLICE)/reports
	mkdir -p $(REVB_SLICE)/start $(REVB_SLICE)/reports
	cp $(REVB_START) $(REVB_SLICE)/start/6_final.odb
	cp $(REVB_START_DEF) $(REVB_SLICE)/start/ppc_slice_final.def
	if [ -f $(REVB_START_CHAINS) ]; then cp $(REVB_START_CHAINS) $(REVB_SLICE)/start/scan_chains.rpt; fi
	$(REVB_LAYOUT_ENV) $(call pnr_script,$(REVB_ECO_SCRIPT),$(REVB_SLICE)/eco.log)
	cat $(REVB_SLICE)/reports/eco_summary.txt

$(REVB_DEF): $(REVB_ODB)
	PPC_ODB=$< PPC_VERILOG=$(REVB_NETLIST) $(call pnr_script,tools/equiv/write_netlist.tcl,$(REVB_SLICE)/write_netlist.log)
	PPC_ODB=$< PPC_GDS=$(REVB_GDS) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call pnr_script,flow/eco/write_gds.tcl,$(REVB_SLICE)/write_gds.log)
	PPC_ODB=$< PPC_DEF=$@ $(call pnr_script,flow/common/write_def.tcl,$(REVB_SLICE)/write_def.log)

# timing on extracted wires, as make routed_report gives it for revision A
revb_report: $(REVB_ODB)
	PPC_ODB=$< PPC_SDC=constraints/ppc_slice_func.sdc PPC_REPORTS=$(REVB_REPORTS) PPC_ROUTED=1 PPC_SCAN_FREE=1 \
	    SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" \
	    $(call pnr_script,flow/common/report_timing.tcl,$(REVB_SLICE)/routed_report.log)
	echo "router violations $$(grep -c '^violation type' $(REVB_SLICE)/reports/route_drc.rpt)" >> $(REVB_REPORTS)/summary.txt
	cat $(REVB_REPORTS)/summary.txt
	python3 flow/check_slack.py ppc_slice_revb --stage routed --summary $(REVB_REPORTS)/summary.txt

# congestion of the start and of the ECO, each by a global route from scratch
revb_congestion: $(REVB_ODB)
	for layout in start:$(REVB_SLICE)/start/6_final.odb eco:$(REVB_ODB); do \
	    PPC_ODB=$${layout#*:} PPC_CONGESTION_REPORT=$(REVB_SLICE)/reports/congestion_$${layout%%:*}.rpt \
	    PLATFORM_DIR=$(PLATFORM_DIR) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M5 MIN_CLK_ROUTING_LAYER=M4 \
	    $(call pnr_script,flow/eco/congestion.tcl,$(REVB_SLICE)/congestion_$${layout%%:*}.log) || exit 1; \
	    echo "$${layout%%:*}: $$(grep -c '^violation type' $(REVB_SLICE)/reports/congestion_$${layout%%:*}.rpt) congested gcell edges"; \
	done

# picture of the stage X masks and their enable in the routed ECO (committed
# as eco/revb_metal_stage_x.png, and eco/revb_stage_x.png for the all-layer form)
revb_picture: $(REVB_DEF)
	$(PYTHON_EXE) flow/eco/eco_picture.py --gds $(REVB_GDS) --def $(REVB_DEF) --cells $(REVB_SLICE)/reports/eco_cells.txt \
	    --labels 'left_step_x*' 'cross_step_x*' 'bottom_used_r*' --layers $(PLATFORM_DIR)/KLayout/asap7.lyp \
	    --margin 1.5 --width 900 --out $(REVB_PICTURE)

# abstract, GDS and one timing view a corner for the top, each corner in a
# session of its own
revb_views: $(REVB_DEF)
	mkdir -p $(REVB_VIEWS)
	$(call slice_views,$(REVB_ODB),$(REVB_VIEWS),$(REVB_SLICE))
	cp $(REVB_GDS) $(REVB_VIEWS)/ppc_slice.gds

# Equivalence of the ECO netlist with the patched RTL, hinted by the stages of
# a synthesis of the patched RTL
REVB_EQUIV = $(REVB)/equiv
REVB_STAGES = $(REVB_EQUIV)/stages

# the patched RTL synthesized, which the revision B sign-off reads as its synthesis
revb_synth: $(REVB_STAGES)/ppc_slice.v

revb_equiv: $(REVB_DEF) $(REVB_STAGES)/ppc_slice.v
	python3 tools/equiv/check.py --top ppc_slice --netlist $(REVB_NETLIST) \
	    --work $(REVB_EQUIV)/ppc_slice_revb$(if $(filter metal,$(REVB_FORM)),_metal) --hints $(REVB_STAGES)/st \
	    --lib $(SLOW_LIBS) --rtl $(REVB_RTL_FILES) --parameter PFB_DEPTH=$(PFB_DEPTH) \
	    --clock clk --scan-cells '$(EQUIV_SCAN_CELLS)' --scan-outputs scan_out \
	    --threads $(THREADS) --budget $(EQUIV_BUDGET) $(REVB_EQUIV_TOOLS)

$(REVB_STAGES)/ppc_slice.v: RTL_FILES := $(REVB_RTL_FILES)
$(REVB_STAGES)/ppc_slice.v: $(REVB_PATCHED) $(wildcard constraints/ppc_slice_*.sdc) tools/synth.tcl tools/equiv/synth_stages.tcl
	rm -rf $(REVB_STAGES)
	mkdir -p $(REVB_STAGES)
	$(subst tools/synth.tcl,tools/equiv/synth_stages.tcl stages $(REVB_STAGES)/st,$(call synthesize,ppc_slice,$(REVB_STAGES),constraints/ppc_slice_func.sdc,PFB_DEPTH=$(PFB_DEPTH),))

# special wires of the start and the ECO's DEF must be equal
revb_grid_check: $(REVB_DEF)
	python3 flow/check_grid_frozen.py --start $(REVB_START_DEF) --eco $(REVB_DEF)

# scan shift through every chain of revision B, against the start's chain report
revb_scan_check: $(REVB_DEF)
	python3 tb/gate/gate_check.py scan --level ppc_slice --netlist $(REVB_ODB) \
	    --lib $(TYPICAL_LIBS) --lef $(GATE_LEFS) --sram-model model/fakeram7_128x64.sv \
	    --layout-tool "$(LAYOUT_SCRIPT)" --simulate "$(SIMULATE_TWO_STATE)" \
	    --work $(REVB)/gate_sim/scan$(if $(filter metal,$(REVB_FORM)),_metal) --chain-report $(REVB_SLICE)/start/scan_chains.rpt

# Top GDS of revision B: revision A's routed top with the revision B slice in
# place of its cell ppc_slice. The top's DEF is revision A's, unchanged.
revb_top_gds: $(REVB_TOP_GDS)

$(REVB_TOP_GDS): build/ppc_top/ppc_top_final.gds $(REVB_GDS)
	mkdir -p $(@D)
	$(PYTHON_EXE) flow/eco/merge_slice_gds.py --top $< --slice $(REVB_GDS) --out $@

# Own checks of revision B: revision A's recipes with the revision B slice in
# place of the pooled one, and at the top revision A's routed top over it.
# The all-layer form keeps its results in a folder of its own.
REVB_CHECKS = $(REVB)$(if $(filter metal,$(REVB_FORM)),,/all_layer)
REVB_TOP_ODB = build/ppc_top/pnr/results/asap7/ppc_top/base/6_final.odb

# four-state reset on the netlists that the layouts hold
revb_xcheck: $(REVB_DEF)
	$(MAKE) --no-print-directory xcheck LEVEL=$(LEVEL) GATE_SIM=$(REVB_CHECKS)/gate_sim \
	    NETLIST_FOR_SIM=$(if $(filter ppc_slice,$(LEVEL)),$(REVB_ODB),$(REVB_TOP_ODB)) SLICE_NETLIST_FOR_SIM=$(REVB_ODB)

revb_targets: $(REVB_DEF)
	$(MAKE) --no-print-directory targets LEVEL=$(LEVEL) TARGETS_OUT=$(REVB_CHECKS)/targets \
	    TARGETS_SLICE_LAYOUT=$(REVB_DEF) TARGETS_SLICE_ABSTRACT=$(REVB_VIEWS)/ppc_slice.lef

# Flat timing and clock targets. The flat parts take a results folder's
# 6_final.odb, so the ECO's database is linked into one under that name.
REVB_FLAT_SLICE = $(REVB_CHECKS)/flat/slice
REVB_FLAT = FLAT=$(REVB_CHECKS)/flat FLAT_STAGE=final FLAT_SLICE=$(REVB_FLAT_SLICE) FLAT_VIEWS=$(REVB_VIEWS) \
    CLOCK_CHECK_ARGS="--config signoff/ppc_top_revb.toml"

$(REVB_FLAT_SLICE)/6_final.odb: $(REVB_ODB)
	mkdir -p $(@D)
	ln -sfn $(abspath $<) $@

revb_flat_timing: $(REVB_FLAT_SLICE)/6_final.odb
	$(MAKE) --no-print-directory flat_timing $(REVB_FLAT)

revb_clock_targets: $(REVB_FLAT_SLICE)/6_final.odb
	$(MAKE) --no-print-directory clock_targets $(REVB_FLAT)

# static drop of the revision B slice and of the top over it
revb_flat_ir: $(REVB_DEF)
	$(MAKE) --no-print-directory flat_ir IR=$(REVB_CHECKS)/ir IR_SLICE_LAYOUT=$(REVB_DEF) \
	    IR_SLICE_ABSTRACT=$(REVB_VIEWS)/ppc_slice.lef IR_SLICE_VIEWS=$(REVB_VIEWS)
