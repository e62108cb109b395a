BUILD ?= $(abspath ../../build/model)
THREADS ?= 2
RUMUR ?= rumur
CC = cc
CFLAGS = -O2 -mcx16

# main runs, then runs with one rule taken out that must fail
PROTOCOL_RUNS = protocol_forward protocol_reverse
FAILING_RUNS = protocol_no_handshake protocol_no_quiet protocol_no_reack
PIPELINE_RUNS = pipeline_main pipeline_budget \
                pipeline_no_live_check pipeline_no_l2_hold pipeline_no_held_stamps

protocol_forward_EDIT = s/REV_DEPTH: 2/REV_DEPTH: 1/
protocol_reverse_EDIT = s/FWD_DEPTH: 2/FWD_DEPTH: 1/
protocol_no_handshake_EDIT = s/REV_DEPTH: 2/REV_DEPTH: 1/;s/FWD_DEPTH: 2/FWD_DEPTH: 1/;s/HANDSHAKE: true/HANDSHAKE: false/;s/PREMISES: true/PREMISES: false/
protocol_no_quiet_EDIT = s/REV_DEPTH: 2/REV_DEPTH: 1/;s/FWD_DEPTH: 2/FWD_DEPTH: 1/;s/QUIET: true/QUIET: false/;s/PREMISES: true/PREMISES: false/
protocol_no_reack_EDIT = s/REV_DEPTH: 2/REV_DEPTH: 1/;s/FWD_DEPTH: 2/FWD_DEPTH: 1/;s/REACK: true/REACK: false/
# a fixed budget needs one age past it; budget writes need two, and stay
# within the time limit only with one queue entry, two chunks and four threads
FIXED_BUDGET = s/AGE_HELD: 2/AGE_HELD: 1/
BUDGET_WRITES = s/WRITES: 0/WRITES: 3/;s/QUEUE: 2/QUEUE: 1/;s/CHUNKS: 3/CHUNKS: 2/
$(BUILD)/pipeline_budget.c $(BUILD)/pipeline_no_held_stamps.c: THREADS = 4
pipeline_main_EDIT = $(FIXED_BUDGET)
# a budget applies from the second cycle after its write, so the checks of
# the cycle after it may still use the old one
pipeline_budget_EDIT = $(BUDGET_WRITES);s/SETTLE: false/SETTLE: true/
pipeline_no_live_check_EDIT = $(FIXED_BUDGET);s/LIVE_AT_L1: true/LIVE_AT_L1: false/
pipeline_no_l2_hold_EDIT = $(FIXED_BUDGET);s/HOLD_AT_L2: true/HOLD_AT_L2: false/
pipeline_no_held_stamps_EDIT = $(BUDGET_WRITES);s/SETTLE: false/SETTLE: true/;s/HELD_STAMPS: true/HELD_STAMPS: false/
pipeline_no_live_check_EXPECT = while the resend buffer holds it
pipeline_no_l2_hold_EXPECT = while the resend buffer holds it
pipeline_no_held_stamps_EXPECT = resend of a cell held past every budget
protocol_no_handshake_EXPECT = cell released as acknowledged but not delivered
protocol_no_quiet_EXPECT = cell released as acknowledged but not delivered
protocol_no_reack_EXPECT = every outstanding cell settles

.PHONY: all protocol pipeline clean
.SECONDARY:
all: protocol pipeline

protocol: $(PROTOCOL_RUNS:%=$(BUILD)/%.pass) $(FAILING_RUNS:%=$(BUILD)/%.pass)
pipeline: $(PIPELINE_RUNS:%=$(BUILD)/%.pass)

$(BUILD)/protocol_%.m: llr_protocol.m | $(BUILD)
	sed '$(protocol_$*_EDIT)' $< > $@

$(BUILD)/pipeline_%.m: llr_pipeline.m | $(BUILD)
	sed '$(pipeline_$*_EDIT)' $< > $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

$(BUILD)/%.exe: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.exe run_check.sh
	./run_check.sh $< $(BUILD)/$*.log "$($*_EXPECT)"
	touch $@

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
