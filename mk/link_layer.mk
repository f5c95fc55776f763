LINKLAYER_BUILD := $(BUILD)/linklayer
LINKLAYER_SOURCES := rtl/common/nic_pkg.sv rtl/shell/link/link_layer_ram.sv rtl/shell/link/link_layer_queue.sv \
	rtl/shell/link/link_layer.sv
LINKLAYER_TB := tb/link/link_layer_pair_tb.sv
LINKLAYER_FMAX_TARGET := 67
LINKLAYER_SEED ?= 1

.PHONY: lint-link-layer sanity-link-layer sanity-link-layer-replay sanity-link-layer-negative ooc-link-layer

# LINT
lint-link-layer:
	@mkdir -p $(LINKLAYER_BUILD)
	verilator --lint-only -Wall mk/link_phy_lint.vlt --top-module link_layer $(LINKLAYER_SOURCES)
	iverilog -g2012 -s link_layer -o $(LINKLAYER_BUILD)/lint.vvp $(LINKLAYER_SOURCES)
	yosys -q -p "read_slang $(LINKLAYER_SOURCES) --top link_layer; hierarchy -check -top link_layer"

# SANITY SIMULATION
$(LINKLAYER_BUILD)/pair.vvp: $(LINKLAYER_SOURCES) $(LINKLAYER_TB)
	@mkdir -p $(LINKLAYER_BUILD)
	iverilog -g2012 -s link_layer_pair_tb -o $@ $(LINKLAYER_SOURCES) $(LINKLAYER_TB)

sanity-link-layer: $(LINKLAYER_BUILD)/pair.vvp
	vvp -n $< | tee $(LINKLAYER_BUILD)/sanity.log
	@grep -q "^[0-9]* passed, 0 failed" $(LINKLAYER_BUILD)/sanity.log

# The same pair with the acknowledgement cases run after the others: an
# acknowledgement that side 0 takes as it is about to replay its oldest frame,
# at the handshake after a retrain and around a replay timeout. It is built
# apart, so that it can run beside sanity-link-layer.
$(LINKLAYER_BUILD)/replay/pair.vvp: $(LINKLAYER_SOURCES) $(LINKLAYER_TB)
	@mkdir -p $(@D)
	iverilog -g2012 -s link_layer_pair_tb -o $@ $(LINKLAYER_SOURCES) $(LINKLAYER_TB)

sanity-link-layer-replay: $(LINKLAYER_BUILD)/replay/pair.vvp
	timeout 600 vvp -n $< +replay > $(LINKLAYER_BUILD)/replay.log 2>&1; status=$$?; \
		grep "^ERROR\|^replay monitor\|passed, .* failed" $(LINKLAYER_BUILD)/replay.log | tail -40; exit $$status
	@grep -q "^replay monitor: [1-9][0-9]* DATA headers timed" $(LINKLAYER_BUILD)/replay.log
	@grep -q "^[0-9]* passed, 0 failed" $(LINKLAYER_BUILD)/replay.log

# The link layer of 1722f3c, before the send position was kept at or past the
# acknowledged sequence, must fail the acknowledgement cases.
LINKLAYER_BEFORE_COMMIT := 1722f3c
LINKLAYER_BEFORE := $(LINKLAYER_BUILD)/before

.PHONY: sanity-link-layer-replay-before

sanity-link-layer-replay-before:
	@mkdir -p $(LINKLAYER_BEFORE)
	git show $(LINKLAYER_BEFORE_COMMIT):rtl/shell/link/link_layer.sv > $(LINKLAYER_BEFORE)/link_layer.sv
	iverilog -g2012 -s link_layer_pair_tb -o $(LINKLAYER_BEFORE)/pair.vvp \
		$(filter-out rtl/shell/link/link_layer.sv,$(LINKLAYER_SOURCES)) $(LINKLAYER_BEFORE)/link_layer.sv $(LINKLAYER_TB)
	! timeout 600 vvp -n $(LINKLAYER_BEFORE)/pair.vvp +replay > $(LINKLAYER_BEFORE)/replay.log 2>&1
	@grep -q "^ERROR .*acknowledgement at the handshake: side 0 sent [1-9][0-9]* DATA frames that side 1 had acknowledged" \
		$(LINKLAYER_BEFORE)/replay.log
	@grep -q "^ERROR .*ACK in effect in the cycle of the choice of the oldest frame, wire stalls 0%: side 0 sent [1-9]" \
		$(LINKLAYER_BEFORE)/replay.log
	@grep -q "^ERROR .*wire stalls 70%: [1-9][0-9]* words of replayed frames differ" $(LINKLAYER_BEFORE)/replay.log
	@grep -h "^replay monitor\|passed, .* failed" $(LINKLAYER_BEFORE)/replay.log

# One frame with a flipped payload bit and a good CRC must make the testbench fail,
# and so must each of three planted faults in a copy of the link layer: no PEER_EPOCH
# for a fresh peer, PEER_EPOCH for a first frame of either epoch, and a new epoch on
# every epoch-0 frame.
LINKLAYER_PLANTED := $(LINKLAYER_BUILD)/planted
LINKLAYER_OTHER_SOURCES := $(filter-out rtl/shell/link/link_layer.sv,$(LINKLAYER_SOURCES))

sanity-link-layer-negative: $(LINKLAYER_BUILD)/pair.vvp
	! vvp -n $< +escape > $(LINKLAYER_BUILD)/sanity_negative.log 2>&1
	@grep -q "^[0-9]* passed, [1-9][0-9]* failed" $(LINKLAYER_BUILD)/sanity_negative.log
	@grep -q "ERROR .*bad payload word" $(LINKLAYER_BUILD)/sanity_negative.log
	@mkdir -p $(LINKLAYER_PLANTED)
	sed 's/if (new_epoch || peer_fresh)/if (new_epoch)/' rtl/shell/link/link_layer.sv > $(LINKLAYER_PLANTED)/no_fresh_event.sv
	! cmp -s rtl/shell/link/link_layer.sv $(LINKLAYER_PLANTED)/no_fresh_event.sv
	iverilog -g2012 -s link_layer_pair_tb -o $(LINKLAYER_PLANTED)/no_fresh_event.vvp $(LINKLAYER_OTHER_SOURCES) \
	  $(LINKLAYER_PLANTED)/no_fresh_event.sv $(LINKLAYER_TB)
	! vvp -n $(LINKLAYER_PLANTED)/no_fresh_event.vvp > $(LINKLAYER_PLANTED)/no_fresh_event.log 2>&1
	@grep -q "ERROR .*power-up: PEER_EPOCH 0/0 times" $(LINKLAYER_PLANTED)/no_fresh_event.log
	@grep -q "ERROR .*engine reset of both: side 0 raised PEER_EPOCH 0 times" $(LINKLAYER_PLANTED)/no_fresh_event.log
	sed 's/end_header.epoch == 4.d0 && !peer_heard/!peer_heard/' rtl/shell/link/link_layer.sv \
	  > $(LINKLAYER_PLANTED)/any_first_frame.sv
	! cmp -s rtl/shell/link/link_layer.sv $(LINKLAYER_PLANTED)/any_first_frame.sv
	iverilog -g2012 -s link_layer_pair_tb -o $(LINKLAYER_PLANTED)/any_first_frame.vvp $(LINKLAYER_OTHER_SOURCES) \
	  $(LINKLAYER_PLANTED)/any_first_frame.sv $(LINKLAYER_TB)
	! vvp -n $(LINKLAYER_PLANTED)/any_first_frame.vvp > $(LINKLAYER_PLANTED)/any_first_frame.log 2>&1
	@grep -q "ERROR .*engine reset of side 1: side 1 raised PEER_EPOCH" $(LINKLAYER_PLANTED)/any_first_frame.log
	@grep -q "ERROR .*engine reset of side 0: side 0 raised PEER_EPOCH" $(LINKLAYER_PLANTED)/any_first_frame.log
	@grep -q "ERROR .*before its epoch 1 was heard: side 0 raised PEER_EPOCH" $(LINKLAYER_PLANTED)/any_first_frame.log
	sed 's/ && peer_epoch != 4.d0;/;/' rtl/shell/link/link_layer.sv > $(LINKLAYER_PLANTED)/every_epoch_zero.sv
	! cmp -s rtl/shell/link/link_layer.sv $(LINKLAYER_PLANTED)/every_epoch_zero.sv
	iverilog -g2012 -s link_layer_pair_tb -o $(LINKLAYER_PLANTED)/every_epoch_zero.vvp $(LINKLAYER_OTHER_SOURCES) \
	  $(LINKLAYER_PLANTED)/every_epoch_zero.sv $(LINKLAYER_TB)
	! vvp -n $(LINKLAYER_PLANTED)/every_epoch_zero.vvp > $(LINKLAYER_PLANTED)/every_epoch_zero.log 2>&1
	@grep -q "ERROR .*before its epoch 1 was heard: side 1 raised PEER_EPOCH 2 times" $(LINKLAYER_PLANTED)/every_epoch_zero.log

# OUT OF CONTEXT
# The replay and staging buffers take two blocks each, and the frame tables
# are distributed RAM.
$(LINKLAYER_BUILD)/ooc/link_layer.json: $(LINKLAYER_SOURCES)
	@mkdir -p $(@D)
	yosys -l $(@D)/synth.log -p "read_slang $(LINKLAYER_SOURCES) --top link_layer; \
	  synth_ecp5 -top link_layer; select -assert-count 4 t:DP16KD; select -assert-max 32 t:TRELLIS_DPR16X4; \
	  tee -o $(@D)/utilization.txt stat; write_json $@"

ooc-link-layer: $(LINKLAYER_BUILD)/ooc/link_layer.json
	@mkdir -p $(LINKLAYER_BUILD)/ooc/seed$(LINKLAYER_SEED)
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $< --out-of-context --freq $(LINKLAYER_FMAX_TARGET) \
	  --seed $(LINKLAYER_SEED) --report $(LINKLAYER_BUILD)/ooc/seed$(LINKLAYER_SEED)/report.json \
	  --log $(LINKLAYER_BUILD)/ooc/seed$(LINKLAYER_SEED)/pnr.log
	python3 -c "import json, sys; clocks = json.load(open('$(LINKLAYER_BUILD)/ooc/seed$(LINKLAYER_SEED)/report.json'))['fmax']; \
	  print(clocks); sys.exit(0 if clocks and all(c['achieved'] >= $(LINKLAYER_FMAX_TARGET) for c in clocks.values()) else 1)"
