TESTLINK_BUILD := $(BUILD)/test_link
TESTLINK_PACKAGES := rtl/common/nic_pkg.sv $(sort $(wildcard rtl/shell/link/*_pkg.sv))
TESTLINK_RTL := $(filter-out %_pkg.sv,$(sort $(wildcard rtl/common/*.sv rtl/shell/link/*.sv)))
TESTLINK_PRIMITIVES := $(sort $(wildcard tb/primitives/*.sv))
TESTLINK_TB := tb/link_port/link_wire.sv tb/link_port/link_port_bench.sv
TESTLINK_BINARY := $(TESTLINK_BUILD)/verilator/link_port_bench

# The second short run swaps the clock offsets, so each board is once the faster one.
TESTLINK_SHORT_SWAPPED := traffic,clock_stop,link_local_a,engine_a
TESTLINK_LONG_MESSAGES := 300
TESTLINK_LONG_DAMAGE := 20000
TESTLINK_LONG_SMALL := 5000

.PHONY: test-link test-link-main test-link-swapped test-link-long test-link-negative

# BUILD
$(TESTLINK_BINARY): $(TESTLINK_PACKAGES) $(TESTLINK_RTL) $(TESTLINK_PRIMITIVES) $(TESTLINK_TB)
	@mkdir -p $(TESTLINK_BUILD)
	verilator --binary --timing -j 4 -O2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module link_port_bench --Mdir $(TESTLINK_BUILD)/verilator -o link_port_bench \
		$(TESTLINK_PACKAGES) $(TESTLINK_RTL) $(TESTLINK_PRIMITIVES) $(TESTLINK_TB)

# A copy of the link layer with four planted faults for the negative runs: no PEER_EPOCH
# for a fresh peer, a due ACK sent ahead of a frame written the cycle before, DATA sent
# before the peer's epoch 1 is heard, and no abort bit on the wire. Each sed must change
# its line, and each fault fails a different scenario.
TESTLINK_PLANTED := $(TESTLINK_BUILD)/planted
TESTLINK_PLANTED_BINARY := $(TESTLINK_PLANTED)/verilator/link_port_bench

$(TESTLINK_PLANTED)/link_layer.sv: rtl/shell/link/link_layer.sv
	@mkdir -p $(@D)
	sed 's/if (new_epoch || peer_fresh)/if (new_epoch)/' $< > $@.1
	! cmp -s $< $@.1
	sed 's/((ack_due \&\& !data_unsettled) || repeat_due)/(ack_due || repeat_due)/' $@.1 > $@.2
	! cmp -s $@.1 $@.2
	sed 's/ \&\& peer_epoch != 4.d0 \&\& (!entry_new/ \&\& (!entry_new/' $@.2 > $@.3
	! cmp -s $@.2 $@.3
	sed '/header\[ABORT_BIT\] *= entry_abort;/d' $@.3 > $@
	! cmp -s $@.3 $@

$(TESTLINK_PLANTED_BINARY): $(TESTLINK_PACKAGES) $(TESTLINK_RTL) $(TESTLINK_PRIMITIVES) $(TESTLINK_TB) \
		$(TESTLINK_PLANTED)/link_layer.sv
	verilator --binary --timing -j 4 -O2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module link_port_bench --Mdir $(TESTLINK_PLANTED)/verilator -o link_port_bench \
		$(TESTLINK_PACKAGES) $(filter-out rtl/shell/link/link_layer.sv,$(TESTLINK_RTL)) $(TESTLINK_PLANTED)/link_layer.sv \
		$(TESTLINK_PRIMITIVES) $(TESTLINK_TB)

# SHORT RUNS
# The three parts are separate targets, so make -j2 runs them side by side.
test-link: test-link-negative test-link-main test-link-swapped
	@grep -h "passed, .* failed" $(TESTLINK_BUILD)/short.log $(TESTLINK_BUILD)/short_swapped.log

test-link-main: $(TESTLINK_BINARY)
	$(TESTLINK_BINARY) +ppm_a=160 +ppm_b=-160 +seed=1 +timeout_us=4000 > $(TESTLINK_BUILD)/short.log 2>&1 \
		|| { tail -40 $(TESTLINK_BUILD)/short.log; exit 1; }
	@grep -q "^[1-9][0-9]* passed, 0 failed" $(TESTLINK_BUILD)/short.log

test-link-swapped: $(TESTLINK_BINARY)
	$(TESTLINK_BINARY) +ppm_a=-160 +ppm_b=160 +seed=2 +messages=20 +timeout_us=1500 +tests=$(TESTLINK_SHORT_SWAPPED) \
		> $(TESTLINK_BUILD)/short_swapped.log 2>&1 || { tail -40 $(TESTLINK_BUILD)/short_swapped.log; exit 1; }
	@grep -q "^[1-9][0-9]* passed, 0 failed" $(TESTLINK_BUILD)/short_swapped.log

# A payload bit flipped under a good CRC, credit limits read 4 units low, a time-out and
# the planted link layer must each fail the run, the planted copy once in each scenario
# that its faults break.
test-link-negative: $(TESTLINK_BINARY) $(TESTLINK_PLANTED_BINARY)
	! $(TESTLINK_BINARY) +tests=escape +timeout_us=400 > $(TESTLINK_BUILD)/negative_escape.log 2>&1
	@grep -q "^ERROR .* payload beat .* expected" $(TESTLINK_BUILD)/negative_escape.log
	@grep -q "^[0-9]* passed, [1-9][0-9]* failed" $(TESTLINK_BUILD)/negative_escape.log
	! $(TESTLINK_BINARY) +tests=credit +credit_shift=4 +timeout_us=400 > $(TESTLINK_BUILD)/negative_credit.log 2>&1
	@grep -q "^ERROR .* beyond its credit" $(TESTLINK_BUILD)/negative_credit.log
	! $(TESTLINK_BINARY) +tests=traffic +timeout_us=80 > $(TESTLINK_BUILD)/negative_timeout.log 2>&1
	@grep -q "^ERROR time-out" $(TESTLINK_BUILD)/negative_timeout.log
	@grep -q "^[0-9]* passed, [1-9][0-9]* failed" $(TESTLINK_BUILD)/negative_timeout.log
	! $(TESTLINK_PLANTED_BINARY) +tests=engine_both +timeout_us=600 > $(TESTLINK_BUILD)/negative_epoch.log 2>&1
	@grep -q "^FAIL power-up: one PEER_EPOCH on each port" $(TESTLINK_BUILD)/negative_epoch.log
	@grep -q "^FAIL engine reset of both together: A raises PEER_EPOCH once" $(TESTLINK_BUILD)/negative_epoch.log
	@grep -q "^[0-9]* passed, [1-9][0-9]* failed" $(TESTLINK_BUILD)/negative_epoch.log
	! $(TESTLINK_PLANTED_BINARY) +tests=ack_ahead,abort,epoch_lost +timeout_us=1500 > $(TESTLINK_BUILD)/negative_fixes.log 2>&1
	@grep -q "^FAIL ACK ahead of DATA: no ACK chosen while a written frame had credit" $(TESTLINK_BUILD)/negative_fixes.log
	@grep -q "^FAIL abort: the abort bit is set in 7 frames each way" $(TESTLINK_BUILD)/negative_fixes.log
	@grep -q "aborted but arrived without link_rx_error" $(TESTLINK_BUILD)/negative_fixes.log
	@grep -q "^FAIL reset of B before A hears its epoch 1: A sent the life that it never heard" $(TESTLINK_BUILD)/negative_fixes.log
	@grep -q "^ERROR .* B received message [0-9]* twice" $(TESTLINK_BUILD)/negative_fixes.log
	@grep -q "^[0-9]* passed, [1-9][0-9]* failed" $(TESTLINK_BUILD)/negative_fixes.log

# LONG RUNS
# Every scenario with both clock signs, longer traffic, a damaged DATA frame in fifty and
# enough small messages to wrap the sequence numbers.
test-link-long: $(TESTLINK_BINARY)
	$(TESTLINK_BINARY) +long +ppm_a=160 +ppm_b=-160 +seed=3 +messages=$(TESTLINK_LONG_MESSAGES) +small=$(TESTLINK_LONG_SMALL) \
		+damage=$(TESTLINK_LONG_DAMAGE) +timeout_us=40000 > $(TESTLINK_BUILD)/long.log 2>&1 \
		|| { tail -40 $(TESTLINK_BUILD)/long.log; exit 1; }
	@grep -q "^[1-9][0-9]* passed, 0 failed" $(TESTLINK_BUILD)/long.log
	$(TESTLINK_BINARY) +long +ppm_a=-160 +ppm_b=160 +seed=4 +messages=$(TESTLINK_LONG_MESSAGES) +small=$(TESTLINK_LONG_SMALL) \
		+damage=$(TESTLINK_LONG_DAMAGE) +timeout_us=40000 > $(TESTLINK_BUILD)/long_swapped.log 2>&1 \
		|| { tail -40 $(TESTLINK_BUILD)/long_swapped.log; exit 1; }
	@grep -q "^[1-9][0-9]* passed, 0 failed" $(TESTLINK_BUILD)/long_swapped.log
	@grep -h "passed, .* failed" $(TESTLINK_BUILD)/long.log $(TESTLINK_BUILD)/long_swapped.log

# LINK LAYER BEFORE THE CHANGE
# The link layer of 7a90bd7, the commit before the ACK hold, the epoch-1 wait and the abort
# bit, given the abort input unconnected inside. Each of the three scenarios must fail on it.
TESTLINK_BEFORE_COMMIT := 7a90bd7
TESTLINK_BEFORE := $(TESTLINK_BUILD)/before
TESTLINK_BEFORE_BINARY := $(TESTLINK_BEFORE)/verilator/link_port_bench

.PHONY: test-link-before

$(TESTLINK_BEFORE)/link_layer.sv:
	@mkdir -p $(@D)
	git show $(TESTLINK_BEFORE_COMMIT):rtl/shell/link/link_layer.sv > $@.old
	sed 's/^  input  logic        link_tx_last,$$/&\n  input  logic        link_tx_abort,/' $@.old > $@
	! cmp -s $@.old $@

$(TESTLINK_BEFORE_BINARY): $(TESTLINK_PACKAGES) $(TESTLINK_RTL) $(TESTLINK_PRIMITIVES) $(TESTLINK_TB) \
		$(TESTLINK_BEFORE)/link_layer.sv
	verilator --binary --timing -j 4 -O2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module link_port_bench --Mdir $(TESTLINK_BEFORE)/verilator -o link_port_bench \
		$(TESTLINK_PACKAGES) $(filter-out rtl/shell/link/link_layer.sv,$(TESTLINK_RTL)) $(TESTLINK_BEFORE)/link_layer.sv \
		$(TESTLINK_PRIMITIVES) $(TESTLINK_TB)

test-link-before: $(TESTLINK_BEFORE_BINARY)
	! $(TESTLINK_BEFORE_BINARY) +tests=ack_ahead +timeout_us=1000 > $(TESTLINK_BEFORE)/ack_ahead.log 2>&1
	@grep -q "^FAIL ACK ahead of DATA: no ACK chosen while a written frame had credit" $(TESTLINK_BEFORE)/ack_ahead.log
	! $(TESTLINK_BEFORE_BINARY) +tests=abort +timeout_us=1000 > $(TESTLINK_BEFORE)/abort.log 2>&1
	@grep -q "aborted but arrived without link_rx_error" $(TESTLINK_BEFORE)/abort.log
	! $(TESTLINK_BEFORE_BINARY) +tests=epoch_lost +timeout_us=1000 > $(TESTLINK_BEFORE)/epoch_lost.log 2>&1
	@grep -q "^ERROR .* B received message [0-9]* twice" $(TESTLINK_BEFORE)/epoch_lost.log
	@grep -h "^FAIL\|^ERROR\|ACK ahead of DATA: .*share\|passed, .* failed" $(TESTLINK_BEFORE)/ack_ahead.log \
		$(TESTLINK_BEFORE)/abort.log $(TESTLINK_BEFORE)/epoch_lost.log

# RETRAIN TRIGGERS DURING TRAINING
# A second trigger at one port late in a retrain, after its peer has seen
# eight TS2 blocks and before the port starts frames, and a second forced
# retrain at either port anywhere in the first one's training. The binary is
# built apart, so that these targets can run beside test-link, but not beside
# each other.
TESTLINK_RETRAIN := $(TESTLINK_BUILD)/retrain
TESTLINK_RETRAIN_BINARY := $(TESTLINK_RETRAIN)/verilator/link_port_bench

.PHONY: test-link-retrain test-link-retrain-sweep

$(TESTLINK_RETRAIN_BINARY): $(TESTLINK_PACKAGES) $(TESTLINK_RTL) $(TESTLINK_PRIMITIVES) $(TESTLINK_TB)
	@mkdir -p $(TESTLINK_RETRAIN)
	verilator --binary --timing -j 4 -O2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module link_port_bench --Mdir $(TESTLINK_RETRAIN)/verilator -o link_port_bench \
		$(TESTLINK_PACKAGES) $(TESTLINK_RTL) $(TESTLINK_PRIMITIVES) $(TESTLINK_TB)

test-link-retrain: $(TESTLINK_RETRAIN_BINARY)
	timeout 900 $(TESTLINK_RETRAIN_BINARY) +ppm_a=160 +ppm_b=-160 +seed=1 +tests=retrain_late +timeout_us=20000 \
		> $(TESTLINK_RETRAIN)/late.log 2>&1; status=$$?; \
		grep "^FAIL\|both ports up .* after the last trigger\|^retrain points\|passed, .* failed" $(TESTLINK_RETRAIN)/late.log; \
		exit $$status
	@grep -q "^retrain points: 18 run" $(TESTLINK_RETRAIN)/late.log
	@grep -q "^[1-9][0-9]* passed, 0 failed" $(TESTLINK_RETRAIN)/late.log

test-link-retrain-sweep: $(TESTLINK_RETRAIN_BINARY)
	timeout 900 $(TESTLINK_RETRAIN_BINARY) +ppm_a=-160 +ppm_b=160 +seed=5 +tests=retrain_sweep +timeout_us=40000 \
		> $(TESTLINK_RETRAIN)/sweep.log 2>&1; status=$$?; \
		grep "^FAIL\|both ports up .* after the last trigger\|^retrain points\|passed, .* failed" $(TESTLINK_RETRAIN)/sweep.log; \
		exit $$status
	@grep -q "^retrain points: 24 run" $(TESTLINK_RETRAIN)/sweep.log
	@grep -q "^[1-9][0-9]* passed, 0 failed" $(TESTLINK_RETRAIN)/sweep.log

# The receiver of 1722f3c, before a peer that has not yet run could ask for
# training, must fail the first point of retrain_late.
TESTLINK_RETRAIN_BEFORE := $(TESTLINK_BUILD)/retrain_before
TESTLINK_RETRAIN_BEFORE_BINARY := $(TESTLINK_RETRAIN_BEFORE)/verilator/link_port_bench

.PHONY: test-link-retrain-before

$(TESTLINK_RETRAIN_BEFORE)/link_phy_receive.sv:
	@mkdir -p $(@D)
	git show 1722f3c:rtl/shell/link/link_phy_receive.sv > $@

$(TESTLINK_RETRAIN_BEFORE_BINARY): $(TESTLINK_PACKAGES) $(TESTLINK_RTL) $(TESTLINK_PRIMITIVES) $(TESTLINK_TB) \
		$(TESTLINK_RETRAIN_BEFORE)/link_phy_receive.sv
	verilator --binary --timing -j 4 -O2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module link_port_bench --Mdir $(TESTLINK_RETRAIN_BEFORE)/verilator -o link_port_bench \
		$(TESTLINK_PACKAGES) $(filter-out rtl/shell/link/link_phy_receive.sv,$(TESTLINK_RTL)) \
		$(TESTLINK_RETRAIN_BEFORE)/link_phy_receive.sv $(TESTLINK_PRIMITIVES) $(TESTLINK_TB)

test-link-retrain-before: $(TESTLINK_RETRAIN_BEFORE_BINARY)
	! timeout 600 $(TESTLINK_RETRAIN_BEFORE_BINARY) +ppm_a=160 +ppm_b=-160 +seed=1 +tests=retrain_late +late_points=1 \
		+timeout_us=2000 > $(TESTLINK_RETRAIN_BEFORE)/late.log 2>&1
	@grep -q "^PASS LINK_CONTROL write at A .*: the second trigger resets the port before A starts frames" \
		$(TESTLINK_RETRAIN_BEFORE)/late.log
	@grep -q "^FAIL LINK_CONTROL write at A .*: both ports up within 100 us of the last trigger" \
		$(TESTLINK_RETRAIN_BEFORE)/late.log
	@grep -h "^FAIL\|passed, .* failed" $(TESTLINK_RETRAIN_BEFORE)/late.log

# PEER RETRAIN DURING THE ALIGNMENT SEARCH
# A forced retrain of A, then one of B at every point of A's word alignment and
# deskew search, 0 to 8.8 us after it starts in steps of 0.2 us, which is under
# one 20-cycle shift, and up to 15 more points in the widest gaps left inside
# the search. Each point must bring both ports up within 100 us of B's retrain,
# and at least one point must land inside the search and one after its lock.
TESTLINK_SEARCH := $(TESTLINK_BUILD)/search
TESTLINK_SEARCH_BINARY := $(TESTLINK_SEARCH)/verilator/link_port_bench

.PHONY: test-link-retrain-search test-link-retrain-search-before

$(TESTLINK_SEARCH_BINARY): $(TESTLINK_PACKAGES) $(TESTLINK_RTL) $(TESTLINK_PRIMITIVES) $(TESTLINK_TB)
	@mkdir -p $(TESTLINK_SEARCH)
	verilator --binary --timing -j 2 -O2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module link_port_bench --Mdir $(TESTLINK_SEARCH)/verilator -o link_port_bench \
		$(TESTLINK_PACKAGES) $(TESTLINK_RTL) $(TESTLINK_PRIMITIVES) $(TESTLINK_TB)

test-link-retrain-search: $(TESTLINK_SEARCH_BINARY)
	timeout 600 $(TESTLINK_SEARCH_BINARY) +ppm_a=160 +ppm_b=-160 +seed=7 +tests=retrain_search +timeout_us=20000 \
		> $(TESTLINK_SEARCH)/search.log 2>&1; status=$$?; \
		grep "^FAIL\|^search points\|passed, .* failed" $(TESTLINK_SEARCH)/search.log; \
		exit $$status
	@grep -q "^search points: [1-9][0-9]* run, [1-9][0-9]* inside the search, 0 failed" $(TESTLINK_SEARCH)/search.log
	@grep -q "^[1-9][0-9]* passed, 0 failed" $(TESTLINK_SEARCH)/search.log

# The receiver and lanes of 6ceb604, which lock on lanes that matched in
# different shift trials, must fail a point inside the search among the first
# 20 offsets.
TESTLINK_SEARCH_BEFORE := $(TESTLINK_BUILD)/search_before
TESTLINK_SEARCH_BEFORE_BINARY := $(TESTLINK_SEARCH_BEFORE)/verilator/link_port_bench
TESTLINK_SEARCH_OLD := rtl/shell/link/link_phy_receive.sv rtl/shell/link/link_phy_lane.sv

$(TESTLINK_SEARCH_BEFORE)/link_phy_receive.sv $(TESTLINK_SEARCH_BEFORE)/link_phy_lane.sv:
	@mkdir -p $(@D)
	git show 6ceb604:rtl/shell/link/$(@F) > $@

$(TESTLINK_SEARCH_BEFORE_BINARY): $(TESTLINK_PACKAGES) $(TESTLINK_RTL) $(TESTLINK_PRIMITIVES) $(TESTLINK_TB) \
		$(TESTLINK_SEARCH_BEFORE)/link_phy_receive.sv $(TESTLINK_SEARCH_BEFORE)/link_phy_lane.sv
	verilator --binary --timing -j 2 -O2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module link_port_bench --Mdir $(TESTLINK_SEARCH_BEFORE)/verilator -o link_port_bench \
		$(TESTLINK_PACKAGES) $(filter-out $(TESTLINK_SEARCH_OLD),$(TESTLINK_RTL)) \
		$(TESTLINK_SEARCH_BEFORE)/link_phy_receive.sv $(TESTLINK_SEARCH_BEFORE)/link_phy_lane.sv \
		$(TESTLINK_PRIMITIVES) $(TESTLINK_TB)

test-link-retrain-search-before: $(TESTLINK_SEARCH_BEFORE_BINARY)
	! timeout 600 $(TESTLINK_SEARCH_BEFORE_BINARY) +ppm_a=160 +ppm_b=-160 +seed=7 +tests=retrain_search \
		+search_points=20 +search_budget=20 +timeout_us=20000 > $(TESTLINK_SEARCH_BEFORE)/search.log 2>&1
	@grep -q "^FAIL LINK_CONTROL at A, then at B .* us into the search: both ports up within 100 us of the peer's retrain" \
		$(TESTLINK_SEARCH_BEFORE)/search.log
	@grep -q "^ .* us into its search, inside the search, both ports up late" $(TESTLINK_SEARCH_BEFORE)/search.log
	@grep -h "^FAIL\|^search points\|passed, .* failed" $(TESTLINK_SEARCH_BEFORE)/search.log
