# Murphi models of the miss protocol and the slice pipeline, checked with
# Rumur. Every verifier must end with no error and within TIME_LIMIT seconds.

BUILD ?= ../../build/murphi
THREADS ?= 4
TIME_LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16

RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection off --pack-state off

MODELS = ppc_messages ppc_pipeline ppc_pipeline_one_set

.PHONY: all clean $(MODELS)

all: $(MODELS)

$(MODELS): %: $(BUILD)/%.log

$(BUILD):
	mkdir -p $@

# One set of two ways with three lines, so that victim choice sees both an
# invalid and a valid way. A request then has a single line, and the covers
# for two allocations in one cycle cannot be reached. This run is small
# enough for the drain check.
$(BUILD)/ppc_pipeline_one_set.m: ppc_pipeline.m | $(BUILD)
	sed -e 's/^  SETS: 2;/  SETS: 1;/' \
	    -e 's/^  WAYS: 1;/  WAYS: 2;/' \
	    -e 's/^  SET0_LINES: 2;/  SET0_LINES: 3;/' \
	    -e 's/^  SET1_LINES: 1;/  SET1_LINES: 0;/' \
	    -e 's/^  DRAIN_CYCLES: 0;/  DRAIN_CYCLES: 40;/' \
	    -e '/cover "two MSHRs are allocated in one cycle"/d' \
	    -e '/cover "a two-line miss holds with one MSHR free"/d' $< > $@
	grep -q '^  SETS: 1;' $@ && grep -q '^  DRAIN_CYCLES: 40;' $@

$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%
	@echo "checking $*"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $@.part 2>&1; status=$$?; \
	echo "wall time $$(( $$(date +%s) - start )) s" >> $@.part; \
	if [ $$status -eq 124 ]; then \
	  echo "$*: over $(TIME_LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.part; then \
	  grep -v '^	 thread' $@.part | tail -n 60; exit 1; \
	fi; \
	mv $@.part $@; \
	grep -A2 'State Space Explored' $@ | tail -n 1

.PRECIOUS: $(BUILD)/%.m $(BUILD)/%.c $(BUILD)/% $(BUILD)/%.log

clean:
	rm -rf $(BUILD)
