BUILD ?= $(abspath ../../build/model)
THREADS ?= 2
RUMUR ?= rumur
CC = cc
CFLAGS = -O2 -mcx16

# protocol runs: main model at two lane depths, then the cases that must fail
PROTOCOL_RUNS = protocol_forward protocol_reverse
FAILING_RUNS = protocol_no_handshake protocol_no_quiet protocol_no_reack
PIPELINE_RUNS = pipeline

protocol_forward_EDIT = s/REV_DEPTH: 2/REV_DEPTH: 1/
protocol_reverse_EDIT = s/FWD_DEPTH: 2/FWD_DEPTH: 1/
protocol_no_handshake_EDIT = s/REV_DEPTH: 2/REV_DEPTH: 1/;s/FWD_DEPTH: 2/FWD_DEPTH: 1/;s/HANDSHAKE: true/HANDSHAKE: false/;s/PREMISES: true/PREMISES: false/
protocol_no_quiet_EDIT = s/REV_DEPTH: 2/REV_DEPTH: 1/;s/FWD_DEPTH: 2/FWD_DEPTH: 1/;s/QUIET: true/QUIET: false/;s/PREMISES: true/PREMISES: false/
protocol_no_reack_EDIT = s/REV_DEPTH: 2/REV_DEPTH: 1/;s/FWD_DEPTH: 2/FWD_DEPTH: 1/;s/REACK: true/REACK: false/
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

$(BUILD)/pipeline.m: llr_pipeline.m | $(BUILD)
	cp $< $@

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
