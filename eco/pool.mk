# Spare pool of revision A for a metal-only revision B, on revision A's routed
# slice. Everything goes to build/ppc_slice_pool/.

POOL = build/ppc_slice_pool
POOL_START ?= build/ppc_slice/pnr/results/asap7/ppc_slice/base/6_final.odb
POOL_ODB = $(POOL)/6_final.odb
POOL_LAYOUT = $(POOL)/ppc_slice_pool
POOL_REPORTS = $(POOL)/routed_reports

# A spare takes a tie cell at most this far away (um) that ties fewer spares
# than the fanout, else a tie of its own.
POOL_TIE_REACH ?= 8
POOL_TIE_FANOUT ?= 6

# Cells of the step paths that the pool gives the fast flavour, by instance
# name, so that a step mask meets setup. None is needed: the cross step has
# about 50 ps in revision A and its mask costs about 25. Names come from one
# synthesis and must be found again after any change of the netlist.
POOL_FAST_CELLS ?=

# Gates whose spares sit at the middle of the registers that their loads
# feed, and not amid their inputs: the two stage R enables of the sixteen
# right column selects, whose long wires ran along an SRAM's pin edge
# (slice-revb-metal-1)
POOL_AT_LOADS ?= right_used_a right_unused_a

POOL_LAYOUT_ENV = PPC_POOL_AT_LOADS="$(POOL_AT_LOADS)" PLATFORM_DIR=$(PLATFORM_DIR) PPC_POOL_DIR=$(POOL) PPC_POOL_ODB=$(POOL_ODB) PPC_POOL_START=$(POOL)/start/6_final.odb \
    PPC_POOL_TIE_REACH=$(POOL_TIE_REACH) PPC_POOL_TIE_FANOUT=$(POOL_TIE_FANOUT) \
    PPC_POOL_FAST_CELLS="$(POOL_FAST_CELLS)" PPC_POOL_SDC=constraints/ppc_slice_func.sdc PPC_SCAN_FREE=1 \
    SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" \
    MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M5 MIN_CLK_ROUTING_LAYER=M4 $(REVB_LAYOUT_TOOL_ENV) \
    FILL_CELLS="$(foreach vt,L SL,$(addsuffix _ASAP7_75t_$(vt),FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10))"

.PHONY: spare_pool spare_pool_report spare_pool_check spare_pool_views spare_pool_top

# abstract and one timing view a corner of a slice layout, each corner in a
# session of its own: $(call slice_views,ODB,VIEWS,LOG_DIR)
slice_views = for corner in slow fast typical; do \
	    PPC_ODB=$(1) PPC_SDC=constraints/ppc_slice_func.sdc PPC_CORNER=$$corner PPC_VIEWS_DIR=$(2) PPC_ROUTED=1 \
	    SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" TYPICAL_LIB_FILES="$(TYPICAL_LIBS)" \
	    $(call pnr_script,flow/common/write_views.tcl,$(3)/views_$$corner.log) || exit 1; \
	done

spare_pool: $(POOL_LAYOUT).def

$(POOL_ODB): $(POOL_START) eco/pool.mk flow/eco/spare_pool.tcl flow/eco/eco_route.tcl flow/eco/eco_anchor.tcl flow/eco/revb_logic.tcl flow/eco/eco_cells.tcl
	rm -rf $(POOL)/start $(POOL)/reports
	mkdir -p $(POOL)/start $(POOL)/reports
	cp $(POOL_START) $(POOL)/start/6_final.odb
	$(POOL_LAYOUT_ENV) $(call pnr_script,flow/eco/spare_pool.tcl,$(POOL)/pool.log)
	cat $(POOL)/reports/pool_summary.txt

$(POOL_LAYOUT).def: $(POOL_ODB)
	PPC_ODB=$< PPC_VERILOG=$(POOL_LAYOUT).v $(call pnr_script,tools/equiv/write_netlist.tcl,$(POOL)/write_netlist.log)
	PPC_ODB=$< PPC_GDS=$(POOL_LAYOUT).gds PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call pnr_script,flow/eco/write_gds.tcl,$(POOL)/write_gds.log)
	PPC_ODB=$< PPC_DEF=$@ $(call pnr_script,flow/common/write_def.tcl,$(POOL)/write_def.log)

# timing on extracted wires and the router's violations, judged as for revision A
spare_pool_report: $(POOL_ODB)
	PPC_ODB=$< PPC_SDC=constraints/ppc_slice_func.sdc PPC_REPORTS=$(POOL_REPORTS) PPC_ROUTED=1 PPC_SCAN_FREE=1 \
	    SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" \
	    $(call pnr_script,flow/common/report_timing.tcl,$(POOL)/routed_report.log)
	echo "router violations $$(grep -c '^violation type' $(POOL)/reports/route_drc.rpt)" >> $(POOL_REPORTS)/summary.txt
	cat $(POOL_REPORTS)/summary.txt
	python3 flow/check_slack.py ppc_slice --stage routed --summary $(POOL_REPORTS)/summary.txt

# the pool's report against the table in the specification
spare_pool_check: $(POOL_ODB)
	python3 flow/check_pool.py --spec doc/specification.rst --report $(POOL)/reports/pool.txt

# views of the slice with its pool, for the top's sign-off
POOL_VIEWS = $(POOL)/views
spare_pool_views: $(POOL_LAYOUT).def
	mkdir -p $(POOL_VIEWS)
	$(call slice_views,$(POOL_ODB),$(POOL_VIEWS),$(POOL))
	cp $(POOL_LAYOUT).gds $(POOL_VIEWS)/ppc_slice.gds

# Revision A's routed top over the slice with its pool: the top's GDS with the
# pooled slice in place of the slice that it was routed with. The top's DEF
# stays as routed, because the slice keeps its outline, pins and abstract.
POOL_TOP_GDS = $(POOL)/ppc_top_pool.gds
spare_pool_top: $(POOL_TOP_GDS)

$(POOL_TOP_GDS): build/ppc_top/ppc_top_final.gds $(POOL_LAYOUT).def
	$(PYTHON_EXE) flow/eco/merge_slice_gds.py --top build/ppc_top/ppc_top_final.gds --slice $(POOL_LAYOUT).gds --out $@
