# Equivalence against the RTL: make equiv LEVEL=ppc_slice [NETLIST=path]

EQUIV_DIR = build/equiv
EQUIV_BUDGET = 600
EQUIV_PLACED_ODB = build/$(LEVEL)/pnr/results/asap7/$(LEVEL)/base/3_place.odb
EQUIV_PLACED = $(EQUIV_DIR)/netlists/$(LEVEL)_placed.v
EQUIV_FINAL_ODB = build/$(LEVEL)/pnr/results/asap7/$(LEVEL)/base/6_final.odb
EQUIV_FINAL = $(EQUIV_DIR)/netlists/$(LEVEL)_final.v
EQUIV_STAGES = $(EQUIV_DIR)/stages/$(LEVEL)

# The last netlist of the layout: routed, else placed, else synthesized. The
# Makefile's NETLIST names the synthesized netlist unless the command line sets it.
ifeq ($(origin NETLIST),command line)
EQUIV_NETLIST = $(NETLIST)
else ifneq ($(wildcard $(EQUIV_FINAL_ODB)),)
EQUIV_NETLIST = $(EQUIV_FINAL)
else ifneq ($(wildcard $(EQUIV_PLACED_ODB)),)
EQUIV_NETLIST = $(EQUIV_PLACED)
else
EQUIV_NETLIST = build/$(LEVEL)/synth/$(LEVEL).v
endif

# clocks and scan ports by level
# The top's clock trunk copies clock gates, each copy feeding part of the
# gate's registers.
ifeq ($(LEVEL),ppc_top)
EQUIV_CLOCKS = clk clk_cfg
EQUIV_SCAN_OUTPUTS = scan_out scan_cfg_out
EQUIV_OPTIONS = --cloned-gates
else
EQUIV_CLOCKS = clk
EQUIV_SCAN_OUTPUTS = scan_out
endif
EQUIV_SCAN_CELLS = SDF*

# The routed top is proven in two steps: its placed netlist against the RTL,
# then the routed netlist against the placed one. Against the RTL at once the
# checker found no relation between the registers within 600 s, or 3,000 s on
# top-route-41, since the clock trunk copies clock gates; against the placed
# netlist, whose registers keep their names, it proved top-route-58 equal in
# about a minute.
ifeq ($(LEVEL),ppc_top)
EQUIV_VIA = $(filter $(EQUIV_FINAL),$(EQUIV_NETLIST))
endif
EQUIV_VIA_GOLDEN = $(if $(EQUIV_VIA),$(EQUIV_PLACED))

.PHONY: equiv

# one check of a netlist: $(1) netlist, $(2) reference options
equiv_check = python3 tools/equiv/check.py --top $(LEVEL) --netlist $(1) \
	    --work $(EQUIV_DIR)/$(basename $(notdir $(1))) $(2) \
	    --lib $(SLOW_LIBS) --rtl $(RTL_FILES) \
	    $(addprefix --parameter ,$(SYNTH_PARAMETERS)) $(addprefix --blackbox ,$(SYNTH_BLACKBOXES)) \
	    --clock $(EQUIV_CLOCKS) --scan-cells '$(EQUIV_SCAN_CELLS)' --scan-outputs $(EQUIV_SCAN_OUTPUTS) \
	    --threads $(THREADS) --budget $(EQUIV_BUDGET) --gatesyn $(GATESYN) --eqcheck $(EQCHECK) $(EQUIV_OPTIONS)

# Only the placed netlist and the hints are made here. A synthesized or given
# netlist must exist, so that a check never starts the flow's own synthesis.
equiv: $(filter $(EQUIV_PLACED) $(EQUIV_FINAL),$(EQUIV_NETLIST)) $(EQUIV_VIA_GOLDEN) $(EQUIV_STAGES)/$(LEVEL).v
	@test -f $(EQUIV_NETLIST) || { echo "equiv: no netlist $(EQUIV_NETLIST), run make synth LEVEL=$(LEVEL) first"; exit 1; }
ifneq ($(EQUIV_VIA),)
	$(call equiv_check,$(EQUIV_VIA_GOLDEN),--hints $(EQUIV_STAGES)/st)
	$(call equiv_check,$(EQUIV_NETLIST),--golden $(EQUIV_VIA_GOLDEN))
else
	$(call equiv_check,$(EQUIV_NETLIST),--hints $(EQUIV_STAGES)/st)
endif

# The inner stages of the level's synthesis guide the checker past the scan swap.
# The run is the flow's own, so its netlist must equal build/LEVEL/synth/LEVEL.v.
$(EQUIV_STAGES)/$(LEVEL).v: $(RTL_FILES) $(wildcard constraints/$(LEVEL)_*.sdc) tools/synth.tcl tools/equiv/synth_stages.tcl
	rm -rf $(EQUIV_STAGES)
	mkdir -p $(EQUIV_STAGES)
	$(subst tools/synth.tcl,tools/equiv/synth_stages.tcl stages $(EQUIV_STAGES)/st,$(call synthesize,$(LEVEL),$(EQUIV_STAGES),$(SDC),$(SYNTH_PARAMETERS),$(SYNTH_BLACKBOXES)))
	@cmp -s $@ build/$(LEVEL)/synth/$(LEVEL).v || echo "equiv: the hints come from RTL or settings other than those of build/$(LEVEL)/synth"

$(EQUIV_PLACED): $(EQUIV_PLACED_ODB)
	mkdir -p $(@D)
	PPC_ODB=$< PPC_VERILOG=$@ $(call pnr_script,tools/equiv/write_netlist.tcl,$(@D)/$(LEVEL)_placed.log)

$(EQUIV_FINAL): $(EQUIV_FINAL_ODB)
	mkdir -p $(@D)
	PPC_ODB=$< PPC_VERILOG=$@ $(call pnr_script,tools/equiv/write_netlist.tcl,$(@D)/$(LEVEL)_final.log)
