# Team tools: synthesis, place and route, simulation and equivalence

GATESYN = gatesyn
LAYPNR = /usr/local/bin/laypnr
POPPY = poppy
EQCHECK = eqcheck
THREADS = 4
# The layout runs at a fixed count, so that a run repeats exactly.
LAYOUT_THREADS = 8

# $(call synthesize,TOP,OUT_DIR,SDC,PARAMETERS,BLACKBOXES,EXTRA)
synthesize = $(GATESYN) tools/synth.tcl top $(1) out $(2) sdc $(3) \
    threads $(THREADS) lib "$(SLOW_LIBS)" lef "$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef" \
    dont_use "$(DONT_USE)" parameter "$(4)" blackbox "$(5)" $(6) rtl "$(RTL_FILES)" \
    > $(2)/synth.log 2>&1

# OpenROAD-flow-scripts with the team's placer and router in place of openroad
PNR_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(LAYOUT_THREADS) DONT_USE_CELLS="$(DONT_USE)"

# laypnr run on a script of its own: $(call pnr_script,SCRIPT,LOG)
pnr_script = $(LAYPNR) -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1

# simulation and equivalence, for the testbench and sign-off targets
SIMULATE = $(POPPY) sim
EQUIVALENCE = $(EQCHECK) --config

# Gate-level checks. The shift runs in two states from a random start, which
# is ten times faster at the top; the reset check needs all four states.
SIMULATE_TWO_STATE = $(SIMULATE) --threads $(THREADS) --seed 1 --two-state=random:1 -f {files} --top {top} {plusargs}
SIMULATE_FOUR_STATE = $(SIMULATE) --threads $(THREADS) --seed 1 -f {files} --top {top} {plusargs}
LAYOUT_SCRIPT = $(LAYPNR) -no_splash -threads $(THREADS) -exit
