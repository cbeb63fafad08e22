# Team tool lines of the revision B targets (eco/eco.mk)

# the bench on the patched RTL, with the revision B cases
REVB_SIMULATE = $(SIMULATE) --threads $(THREADS) --timescale 1ns/1ps -D PPC_REVISION_B

# the bench log without the simulator's own messages, whose last line is the verdict
REVB_SIM_LOG_FILTER = grep -v '^poppy: '

# synthesis and equivalence tools of make revb_equiv
REVB_EQUIV_TOOLS = --gatesyn $(GATESYN) --eqcheck $(EQCHECK)

# The layout tool's trials, with which the ECO takes back a batch whose route
# left more violations than before, and its check for opens and dead ends in
# the wiring.
REVB_LAYOUT_TOOL_ENV = PPC_ECO_TRIAL_OPEN=begin_trial PPC_ECO_TRIAL_KEEP="end_trial -keep" \
    PPC_ECO_TRIAL_UNDO="end_trial -undo" PPC_ECO_WIRING_CHECK=check_wiring
