# Hand-off views of both levels, into build/handoff/REV/LEVEL/

HANDOFF = build/handoff
HANDOFF_SRC = $(HANDOFF)/src
HANDOFF_SRC_REVB = $(HANDOFF)/src_revb
HANDOFF_FROM ?= build
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_CORNERS = slow fast typical
HANDOFF_MODES = func shift

# Sign-off out folders under HANDOFF_FROM whose reports go with the views. The top's
# drop and power may come from a later --only run (HANDOFF_SIGNOFF_TOP_IR).
HANDOFF_SIGNOFF_SLICE ?= signoff/ppc_slice
HANDOFF_SIGNOFF_TOP ?= signoff/ppc_top
HANDOFF_SIGNOFF_TOP_IR ?= $(HANDOFF_SIGNOFF_TOP)

# The timing views and SPEF are the sign-off's parasitics of each corner, from the
# out folder of the run that judged the DEF. The router's own extraction reads a
# long straight wire up to 0.1 ns faster, so the hand-off never falls back on it.
HANDOFF_SPEF_slow = SS
HANDOFF_SPEF_fast = FF
HANDOFF_SPEF_typical = TT
handoff_signoff_spef = $(foreach corner,$(HANDOFF_CORNERS),$(1)/parasitics/$(HANDOFF_SPEF_$(corner)).spef)
handoff_spef_corners = $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_SPEF_$(corner)))

# revision B: the slice's ECO, its record, and the sign-off runs made on it
HANDOFF_REVB_FROM ?= build/ppc_slice_revb_metal
HANDOFF_REVB_ODB ?= $(HANDOFF_REVB_FROM)/ppc_slice_revb.odb
HANDOFF_REVB_DEF ?= $(HANDOFF_REVB_FROM)/ppc_slice_revb.def
HANDOFF_REVB_GDS ?= $(HANDOFF_REVB_FROM)/ppc_slice_revb.gds
HANDOFF_REVB_RECORD ?= runs/slice_revb_metal.rst
HANDOFF_REVB_SIGNOFF_SLICE ?= build/revb/signoff_slice
HANDOFF_REVB_SIGNOFF_TOP ?= build/revb/signoff_top

HANDOFF_KIT_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
HANDOFF_SRAM_EMPTY = --allow-empty fakeram7_128x64 --allow-reason "the kit has a LEF and no GDS of the SRAM"

handoff_views = $(addprefix $(HANDOFF)/$(1)/$(2)/, $(2).odb $(2).def $(2).gds views/$(2).lef \
    $(foreach corner,$(HANDOFF_CORNERS),views/$(2)_$(corner).lib spef/$(2)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),sdc/$(2)_$(mode).sdc) netlist/$(2).v netlist/$(2)_physical.v reports/ORIGINS.tsv)

# Revision B goes with revision A once its ECO has left a routed slice, and
# make handoff_revb stops with a list of whatever it still lacks.
.PHONY: handoff handoff_revb handoff_src handoff_revb_src
handoff: $(call handoff_views,A,ppc_slice) $(call handoff_views,A,ppc_top) \
        $(if $(wildcard $(HANDOFF_REVB_ODB)),handoff_revb)
	@$(if $(wildcard $(HANDOFF_REVB_ODB)),,echo "handoff: revision A only, no ECO of revision B at $(HANDOFF_REVB_ODB)")
handoff_revb: $(call handoff_views,B,ppc_slice) $(call handoff_views,B,ppc_top)

# Snapshot of revision A's layouts and reports. Revision A's slice is the routed
# slice with its spare pool. The slice flow's congestion reports are those of
# the layout before the pool, whose routing the pool's tie nets left as it was,
# and its abstract is the one that the top was routed to.
HANDOFF_SLICE_RESULTS = ppc_slice_pool
HANDOFF_TOP_RESULTS = ppc_top/pnr/results/asap7/ppc_top/base
HANDOFF_SLICE_FLOW = ppc_slice/pnr/reports/asap7/ppc_slice/base
HANDOFF_TOP_FLOW = ppc_top/pnr/reports/asap7/ppc_top/base
HANDOFF_INPUTS = \
    $(HANDOFF_SLICE_RESULTS)/6_final.odb ppc_slice_pool/ppc_slice_pool.def ppc_slice_pool/ppc_slice_pool.gds \
    ppc_slice/views/ppc_slice.lef ppc_slice_pool/routed_reports/* $(HANDOFF_SLICE_FLOW)/congestion.rpt $(HANDOFF_SLICE_FLOW)/5_global_route.rpt \
    $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_TOP_RESULTS)/6_final.gds ppc_top/ppc_top_final.def \
    ppc_top/routed_reports/* $(HANDOFF_TOP_FLOW)/congestion.rpt $(HANDOFF_TOP_FLOW)/5_global_route.rpt \
    $(HANDOFF_SIGNOFF_SLICE)/report.json $(HANDOFF_SIGNOFF_SLICE)/timing/*/*/*.rpt \
    $(HANDOFF_SIGNOFF_SLICE)/ir/V*.log $(HANDOFF_SIGNOFF_SLICE)/power/power.log \
    $(HANDOFF_SIGNOFF_TOP)/report.json $(HANDOFF_SIGNOFF_TOP)/timing/*/*/*.rpt \
    $(HANDOFF_SIGNOFF_TOP_IR)/report.json $(HANDOFF_SIGNOFF_TOP_IR)/ir/V*.log $(HANDOFF_SIGNOFF_TOP_IR)/power/power.log \
    ir/flat_ir.rst flat/clocks/clock_targets.rpt \
    $(HANDOFF_SPEF_INPUTS)
HANDOFF_SPEF_INPUTS = $(call handoff_signoff_spef,$(HANDOFF_SIGNOFF_SLICE)) $(call handoff_signoff_spef,$(HANDOFF_SIGNOFF_TOP))
HANDOFF_SNAPSHOT = $(HANDOFF_SRC)/snapshot.txt

# Inputs are copied once, before anything is built from them, and again only by
# make handoff_src. The flow reruns a level from an empty results folder, so
# everything is copied at once, and a copy that stops halfway leaves the last
# snapshot in place.
define handoff_copy
	@for input in $(HANDOFF_SPEF_INPUTS); do \
	    if [ ! -s $(HANDOFF_FROM)/$$input ]; then echo "handoff: no sign-off parasitics at $(HANDOFF_FROM)/$$input"; exit 1; fi; \
	done
	rm -rf $(HANDOFF_SRC).new && mkdir -p $(HANDOFF_SRC).new
	cd $(HANDOFF_FROM) && cp -a --parents $(sort $(HANDOFF_INPUTS)) $(abspath $(HANDOFF_SRC)).new
	rm -rf $(HANDOFF_SRC) && mv $(HANDOFF_SRC).new $(HANDOFF_SRC)
	echo "copied from $(HANDOFF_FROM) at $$(date -u +%FT%TZ)" > $(HANDOFF_SNAPSHOT)
endef
handoff_src:
	$(handoff_copy)
$(HANDOFF_SNAPSHOT):
	$(handoff_copy)

# snapshot of revision B's slice
HANDOFF_REVB_INPUTS = $(HANDOFF_REVB_ODB) $(HANDOFF_REVB_DEF) $(HANDOFF_REVB_GDS) $(HANDOFF_REVB_RECORD) \
    $(HANDOFF_REVB_SIGNOFF_SLICE)/report.json $(HANDOFF_REVB_SIGNOFF_SLICE)/timing/*/*/*.rpt \
    $(HANDOFF_REVB_SIGNOFF_SLICE)/ir/V*.log \
    $(HANDOFF_REVB_SIGNOFF_TOP)/report.json $(HANDOFF_REVB_SIGNOFF_TOP)/timing/*/*/*.rpt \
    $(call handoff_signoff_spef,$(HANDOFF_REVB_SIGNOFF_SLICE)) $(call handoff_signoff_spef,$(HANDOFF_REVB_SIGNOFF_TOP))
HANDOFF_REVB_SNAPSHOT = $(HANDOFF_SRC_REVB)/snapshot.txt

define handoff_revb_copy
	@missing=0; for input in $(HANDOFF_REVB_INPUTS); do \
	    if [ ! -e "$$input" ]; then echo "handoff_revb: missing $$input"; missing=1; fi; \
	done; \
	if [ $$missing = 1 ]; then echo "handoff_revb: revision B's ECO and its sign-off runs have not left all their results"; exit 1; fi
	rm -rf $(HANDOFF_SRC_REVB).new && mkdir -p $(HANDOFF_SRC_REVB).new
	cp -a --parents $(sort $(HANDOFF_REVB_INPUTS)) $(HANDOFF_SRC_REVB).new
	rm -rf $(HANDOFF_SRC_REVB) && mv $(HANDOFF_SRC_REVB).new $(HANDOFF_SRC_REVB)
	echo "copied at $$(date -u +%FT%TZ)" > $(HANDOFF_REVB_SNAPSHOT)
endef
handoff_revb_src:
	$(handoff_revb_copy)
$(HANDOFF_REVB_SNAPSHOT):
	$(handoff_revb_copy)

# inputs of each revision, from its snapshot
HANDOFF_SNAPSHOTS_A = $(HANDOFF_SNAPSHOT)
HANDOFF_SNAPSHOTS_B = $(HANDOFF_SNAPSHOT) $(HANDOFF_REVB_SNAPSHOT)
HANDOFF_SLICE_ODB_A = $(HANDOFF_SRC)/$(HANDOFF_SLICE_RESULTS)/6_final.odb
HANDOFF_SLICE_DEF_A = $(HANDOFF_SRC)/ppc_slice_pool/ppc_slice_pool.def
HANDOFF_SLICE_GDS_A = $(HANDOFF_SRC)/ppc_slice_pool/ppc_slice_pool.gds
HANDOFF_SLICE_ODB_B = $(HANDOFF_SRC_REVB)/$(HANDOFF_REVB_ODB)
HANDOFF_SLICE_DEF_B = $(HANDOFF_SRC_REVB)/$(HANDOFF_REVB_DEF)
HANDOFF_SLICE_GDS_B = $(HANDOFF_SRC_REVB)/$(HANDOFF_REVB_GDS)
HANDOFF_TOP_ODB = $(HANDOFF_SRC)/$(HANDOFF_TOP_RESULTS)/6_final.odb
HANDOFF_TOP_DEF = $(HANDOFF_SRC)/ppc_top/ppc_top_final.def
HANDOFF_TOP_GDS = $(HANDOFF_SRC)/$(HANDOFF_TOP_RESULTS)/6_final.gds

$(HANDOFF_SLICE_ODB_A) $(HANDOFF_SLICE_DEF_A) $(HANDOFF_SLICE_GDS_A) \
    $(HANDOFF_TOP_ODB) $(HANDOFF_TOP_DEF) $(HANDOFF_TOP_GDS): $(HANDOFF_SNAPSHOT)
$(HANDOFF_SLICE_ODB_B) $(HANDOFF_SLICE_DEF_B) $(HANDOFF_SLICE_GDS_B): $(HANDOFF_REVB_SNAPSHOT)

# reports of each level, as DEST=SOURCE with a file or a glob for the source
handoff_signoff = signoff/$(3)/report.json=$(1)/$(2)/report.json signoff/$(3)/timing=$(1)/$(2)/timing/*/*/*.rpt
HANDOFF_TOP_LAYOUT_REPORTS = \
    flow/congestion.rpt=$(HANDOFF_SRC)/$(HANDOFF_TOP_FLOW)/congestion.rpt \
    flow/global_route.rpt=$(HANDOFF_SRC)/$(HANDOFF_TOP_FLOW)/5_global_route.rpt
HANDOFF_SLICE_REPORTS_A = \
    $(call handoff_signoff,$(HANDOFF_SRC),$(HANDOFF_SIGNOFF_SLICE),slice) \
    signoff/slice/ir=$(HANDOFF_SRC)/$(HANDOFF_SIGNOFF_SLICE)/ir/V*.log \
    signoff/slice/power.log=$(HANDOFF_SRC)/$(HANDOFF_SIGNOFF_SLICE)/power/power.log \
    flow/timing=$(HANDOFF_SRC)/ppc_slice_pool/routed_reports/* \
    flow/congestion.rpt=$(HANDOFF_SRC)/$(HANDOFF_SLICE_FLOW)/congestion.rpt \
    flow/global_route.rpt=$(HANDOFF_SRC)/$(HANDOFF_SLICE_FLOW)/5_global_route.rpt \
    flat_ir.rst=$(HANDOFF_SRC)/ir/flat_ir.rst
HANDOFF_TOP_REPORTS_A = $(HANDOFF_TOP_LAYOUT_REPORTS) \
    flow/timing=$(HANDOFF_SRC)/ppc_top/routed_reports/* \
    flat_ir.rst=$(HANDOFF_SRC)/ir/flat_ir.rst \
    clock_targets.rpt=$(HANDOFF_SRC)/flat/clocks/clock_targets.rpt \
    $(call handoff_signoff,$(HANDOFF_SRC),$(HANDOFF_SIGNOFF_TOP),top) \
    signoff/top_ir/report.json=$(HANDOFF_SRC)/$(HANDOFF_SIGNOFF_TOP_IR)/report.json \
    signoff/top_ir/ir=$(HANDOFF_SRC)/$(HANDOFF_SIGNOFF_TOP_IR)/ir/V*.log \
    signoff/top_ir/power.log=$(HANDOFF_SRC)/$(HANDOFF_SIGNOFF_TOP_IR)/power/power.log

# Revision B's top is revision A's layout with the new slice in it. It keeps the
# layout's reports of A, and takes its timing from its own sign-off run, because
# every timing of A read revision A's slice views.
HANDOFF_SLICE_REPORTS_B = \
    $(call handoff_signoff,$(HANDOFF_SRC_REVB),$(HANDOFF_REVB_SIGNOFF_SLICE),slice) \
    signoff/slice/ir=$(HANDOFF_SRC_REVB)/$(HANDOFF_REVB_SIGNOFF_SLICE)/ir/V*.log \
    eco_record.rst=$(HANDOFF_SRC_REVB)/$(HANDOFF_REVB_RECORD)
HANDOFF_TOP_REPORTS_B = $(HANDOFF_TOP_LAYOUT_REPORTS) \
    $(call handoff_signoff,$(HANDOFF_SRC_REVB),$(HANDOFF_REVB_SIGNOFF_TOP),top)

HANDOFF_SLICE_SIGNOFF_A = $(HANDOFF_SRC)/$(HANDOFF_SIGNOFF_SLICE)
HANDOFF_TOP_SIGNOFF_A = $(HANDOFF_SRC)/$(HANDOFF_SIGNOFF_TOP) $(HANDOFF_SRC)/$(HANDOFF_SIGNOFF_TOP_IR)
HANDOFF_SLICE_SIGNOFF_B = $(HANDOFF_SRC_REVB)/$(HANDOFF_REVB_SIGNOFF_SLICE)
HANDOFF_TOP_SIGNOFF_B = $(HANDOFF_SRC_REVB)/$(HANDOFF_REVB_SIGNOFF_TOP)
# sign-off runs whose parasitics the views take
HANDOFF_SLICE_TIMING_A = $(HANDOFF_SRC)/$(HANDOFF_SIGNOFF_SLICE)
HANDOFF_TOP_TIMING_A = $(HANDOFF_SRC)/$(HANDOFF_SIGNOFF_TOP)
HANDOFF_SLICE_TIMING_B = $(HANDOFF_SLICE_SIGNOFF_B)
HANDOFF_TOP_TIMING_B = $(HANDOFF_TOP_SIGNOFF_B)
HANDOFF_ORIGINS = --snapshot $(HANDOFF_SRC)=$(HANDOFF_FROM) --snapshot $(HANDOFF_SRC_REVB)=.

.SECONDEXPANSION:

# routed databases and DEF
$(HANDOFF)/%/ppc_slice/ppc_slice.odb: $$(HANDOFF_SLICE_ODB_$$*)
	mkdir -p $(@D) && cp $< $@
$(HANDOFF)/%/ppc_slice/ppc_slice.def: $$(HANDOFF_SLICE_DEF_$$*)
	mkdir -p $(@D) && cp $< $@
$(HANDOFF)/%/ppc_top/ppc_top.odb: $(HANDOFF_TOP_ODB)
	mkdir -p $(@D) && cp $< $@
$(HANDOFF)/%/ppc_top/ppc_top.def: $(HANDOFF_TOP_DEF)
	mkdir -p $(@D) && cp $< $@

# GDS, each cell checked against the GDS that it came from
$(HANDOFF)/%/ppc_slice/ppc_slice.gds: $$(HANDOFF_SLICE_GDS_$$*)
	mkdir -p $(@D) $(HANDOFF)/$*/logs
	$(HANDOFF_PYTHON) flow/common/handoff_gds.py check --gds $< --top ppc_slice \
	    --block fakeram7_128x64 --instances 4 --sources $(HANDOFF_KIT_GDS) $(HANDOFF_SRAM_EMPTY) \
	    > $(HANDOFF)/$*/logs/ppc_slice_gds.log 2>&1 || { cat $(HANDOFF)/$*/logs/ppc_slice_gds.log; exit 1; }
	cp $< $@

# The flow's merge reads the kit's GDS and then each slice's, which holds the same
# standard cells again, so those cells come out drawn twice. The slice is merged
# again here, with its cells taken whole from its own GDS.
$(HANDOFF)/%/ppc_top/ppc_top.gds: $(HANDOFF_TOP_GDS) $(HANDOFF)/%/ppc_slice/ppc_slice.gds
	mkdir -p $(@D)
	$(HANDOFF_PYTHON) flow/common/handoff_gds.py merge --gds $(HANDOFF_TOP_GDS) --block ppc_slice \
	    --block-gds $(HANDOFF)/$*/ppc_slice/ppc_slice.gds --out $@.new > $(HANDOFF)/$*/logs/ppc_top_gds.log 2>&1
	$(HANDOFF_PYTHON) flow/common/handoff_gds.py check --gds $@.new --top ppc_top --block ppc_slice --instances 6 \
	    --sources $(HANDOFF)/$*/ppc_slice/ppc_slice.gds $(HANDOFF_KIT_GDS) $(HANDOFF_SRAM_EMPTY) \
	    >> $(HANDOFF)/$*/logs/ppc_top_gds.log 2>&1 || { cat $(HANDOFF)/$*/logs/ppc_top_gds.log; exit 1; }
	mv $@.new $@

# Abstracts and timing views, a session for each corner on that corner's SPEF. The
# slice's come from the flow's own script, and the top's read the slice views of the
# same revision, whose pins must be those that the top was routed to.
handoff_spef = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)/spef/$(2)_$(corner).spef)
$(HANDOFF)/%/ppc_slice/views/ppc_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/%/ppc_slice/views/ppc_slice_$(corner).lib): \
        $(HANDOFF)/%/ppc_slice/ppc_slice.odb $(call handoff_spef,%,ppc_slice)
	mkdir -p $(@D) $(HANDOFF)/$*/logs
	for corner in $(HANDOFF_CORNERS); do \
	    PPC_ODB=$< PPC_SDC=constraints/ppc_slice_func.sdc PPC_CORNER=$$corner PPC_VIEWS_DIR=$(@D) PPC_ROUTED=1 \
	    PPC_SPEF=$(HANDOFF)/$*/ppc_slice/spef/ppc_slice_$$corner.spef \
	    SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" TYPICAL_LIB_FILES="$(TYPICAL_LIBS)" \
	    $(call pnr_script,flow/common/write_views.tcl,$(HANDOFF)/$*/logs/ppc_slice_views_$$corner.log) || exit 1; \
	done

handoff_slice_view = $(HANDOFF)/$(1)/ppc_slice/views/ppc_slice_$(2).lib
$(HANDOFF)/%/ppc_top/views/ppc_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/%/ppc_top/views/ppc_top_$(corner).lib): \
        $(HANDOFF)/%/ppc_top/ppc_top.odb $(call handoff_spef,%,ppc_top) $(HANDOFF)/%/ppc_slice/views/ppc_slice.lef \
        $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_slice_view,%,$(corner)))
	mkdir -p $(@D) $(HANDOFF)/$*/logs
	python3 flow/common/compare_pins.py --macro ppc_slice $(HANDOFF_SRC)/ppc_slice/views/ppc_slice.lef \
	    $(HANDOFF)/$*/ppc_slice/views/ppc_slice.lef
	for corner in $(HANDOFF_CORNERS); do \
	    PPC_ODB=$< PPC_SDC=constraints/ppc_top_func.sdc PPC_CORNER=$$corner PPC_VIEWS_DIR=$(@D) \
	    PPC_REPORTS=$(HANDOFF)/$*/ppc_top/reports PPC_SPEF=$(HANDOFF)/$*/ppc_top/spef/ppc_top_$$corner.spef \
	    SLOW_LIB_FILES="$(SLOW_LIBS) $(call handoff_slice_view,$*,slow)" \
	    FAST_LIB_FILES="$(FAST_LIBS) $(call handoff_slice_view,$*,fast)" \
	    TYPICAL_LIB_FILES="$(TYPICAL_LIBS) $(call handoff_slice_view,$*,typical)" \
	    $(call pnr_script,flow/common/write_top_views.tcl,$(HANDOFF)/$*/logs/ppc_top_views_$$corner.log) || exit 1; \
	done

# constraints of each mode, netlists and parasitics, for both levels
handoff_libs = $(SLOW_LIBS) $(if $(filter ppc_top,$(2)),$(call handoff_slice_view,$(1),slow))
define handoff_level_rules
$(HANDOFF)/%/$(1)/sdc/$(1)_func.sdc $(HANDOFF)/%/$(1)/sdc/$(1)_shift.sdc: \
        $(HANDOFF)/%/$(1)/$(1).odb $(HANDOFF)/%/$(1)/spef/$(1)_slow.spef $(2)
	mkdir -p $$(@D) $(HANDOFF)/$$*/logs
	for mode in $(HANDOFF_MODES); do \
	    PPC_ODB=$$< PPC_LEVEL=$(1) PPC_MODE=$$$$mode PPC_SDC_DIR=$$(@D) PPC_SPEF=$(HANDOFF)/$$*/$(1)/spef/$(1)_slow.spef \
	    SLOW_LIB_FILES="$$(call handoff_libs,$$*,$(1))" \
	    $$(call pnr_script,flow/common/write_mode_views.tcl,$(HANDOFF)/$$*/logs/$(1)_sdc_$$$$mode.log) || exit 1; \
	done

$(HANDOFF)/%/$(1)/netlist/$(1).v $(HANDOFF)/%/$(1)/netlist/$(1)_physical.v: $(HANDOFF)/%/$(1)/$(1).odb $(2)
	mkdir -p $(HANDOFF)/$$*/logs
	PPC_ODB=$$< PPC_LEVEL=$(1) PPC_HANDOFF_DIR=$(HANDOFF)/$$*/$(1) SLOW_LIB_FILES="$$(call handoff_libs,$$*,$(1))" \
	    $$(call pnr_script,flow/common/write_netlist_views.tcl,$(HANDOFF)/$$*/logs/$(1)_netlist.log)

# ASAP7 has one set of extraction rules, so the three files are the same.
$$(call handoff_spef,%,$(1)): $$$$(HANDOFF_SNAPSHOTS_$$$$*) $(HANDOFF)/%/$(1)/$(1).def
	python3 flow/common/handoff_spef.py --signoff $$(HANDOFF_$(3)_TIMING_$$*) --def $(HANDOFF)/$$*/$(1)/$(1).def \
	    --design $(1) --out $(HANDOFF)/$$*/$(1)/spef $(handoff_spef_corners)
endef
$(eval $(call handoff_level_rules,ppc_slice,,SLICE))
$(eval $(call handoff_level_rules,ppc_top,$(call handoff_slice_view,%,slow),TOP))

# Reports, taken only from sign-off runs that judged the DEF handed off
$(HANDOFF)/%/ppc_slice/reports/ORIGINS.tsv: $$(HANDOFF_SNAPSHOTS_$$*) $(HANDOFF)/%/ppc_slice/ppc_slice.def
	python3 flow/common/collect_reports.py --out $(@D) --def $(HANDOFF)/$*/ppc_slice/ppc_slice.def $(HANDOFF_ORIGINS) \
	    --signoff $(HANDOFF_SLICE_SIGNOFF_$*) -- $(foreach item,$(HANDOFF_SLICE_REPORTS_$*),'$(item)')

$(HANDOFF)/%/ppc_top/reports/ORIGINS.tsv: $$(HANDOFF_SNAPSHOTS_$$*) $(HANDOFF)/%/ppc_top/ppc_top.def
	python3 flow/common/collect_reports.py --out $(@D) --def $(HANDOFF)/$*/ppc_top/ppc_top.def $(HANDOFF_ORIGINS) \
	    --signoff $(HANDOFF_TOP_SIGNOFF_$*) -- $(foreach item,$(HANDOFF_TOP_REPORTS_$*),'$(item)')

# Worst port paths of one revision's timing views, each timed alone in a wrapper at
# every corner, beside the sign-off's and those of the routed level on its SPEF.
# The sign-off's paths are read from its out folders, which must have judged the
# DEF handed off.
HANDOFF_PORTS_REV ?= A
HANDOFF_PORTS ?= $(HANDOFF)/$(HANDOFF_PORTS_REV)/ports
HANDOFF_PORTS_SIGNOFF_A = $(HANDOFF_FROM)/$(HANDOFF_SIGNOFF_SLICE) $(HANDOFF_FROM)/$(HANDOFF_SIGNOFF_TOP)
HANDOFF_PORTS_SIGNOFF_B = $(HANDOFF_REVB_SIGNOFF_SLICE) $(HANDOFF_REVB_SIGNOFF_TOP)
# kit libraries of each corner, with a revision's slice views for the top
handoff_ports_libs = SLOW_LIB_FILES="$(SLOW_LIBS) $(if $(1),$(call handoff_slice_view,$(1),slow))" \
    FAST_LIB_FILES="$(FAST_LIBS) $(if $(1),$(call handoff_slice_view,$(1),fast))" \
    TYPICAL_LIB_FILES="$(TYPICAL_LIBS) $(if $(1),$(call handoff_slice_view,$(1),typical))"
.PHONY: handoff_ports
handoff_ports: $(call handoff_views,$(HANDOFF_PORTS_REV),ppc_slice) $(call handoff_views,$(HANDOFF_PORTS_REV),ppc_top)
	$(call handoff_ports_libs) python3 flow/common/view_ports.py --level ppc_slice \
	    --handoff $(HANDOFF)/$(HANDOFF_PORTS_REV)/ppc_slice --signoff $(word 1,$(HANDOFF_PORTS_SIGNOFF_$(HANDOFF_PORTS_REV))) \
	    --out $(HANDOFF_PORTS) --tool "$(LAYOUT_SCRIPT)"
	$(call handoff_ports_libs,$(HANDOFF_PORTS_REV)) python3 flow/common/view_ports.py --level ppc_top \
	    --handoff $(HANDOFF)/$(HANDOFF_PORTS_REV)/ppc_top --signoff $(word 2,$(HANDOFF_PORTS_SIGNOFF_$(HANDOFF_PORTS_REV))) \
	    --out $(HANDOFF_PORTS) --tool "$(LAYOUT_SCRIPT)"
