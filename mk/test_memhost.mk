MEMHOST_BUILD := $(BUILD)/test_memhost
MEMHOST_SDRAM_RTL := rtl/shell/sdram/sdram_pkg.sv rtl/common/reset_sync.sv rtl/common/reset_in_step.sv rtl/common/sync_level.sv \
	rtl/common/cdc_fifo.sv rtl/common/cdc_handshake.sv \
	$(filter-out rtl/shell/sdram/sdram_pkg.sv,$(sort $(wildcard rtl/shell/sdram/*.sv)))
MEMHOST_SDRAM_TB := tb/models/sdram_device.sv tb/sdram/sdram_io_cells.sv tb/primitives/ODDRX1F.sv tb/sdram/sdram_tb.sv
MEMHOST_SEED ?= 1

.PHONY: test-sdram test-sdram-negative test-sdram-icarus test-sdram-model test-host test-host-negative test-host-icarus \
	test-host-timeout-negative

# SDRAM CHANNEL
$(MEMHOST_BUILD)/sdram/sdram_tb: $(MEMHOST_SDRAM_RTL) $(MEMHOST_SDRAM_TB) mk/test_memhost.mk
	@mkdir -p $(MEMHOST_BUILD)/sdram
	verilator --binary --timing -j 2 -O2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module sdram_tb --Mdir $(MEMHOST_BUILD)/sdram -o sdram_tb $(MEMHOST_SDRAM_RTL) $(MEMHOST_SDRAM_TB)

# The board delays are the slow corner of the read budget by default, and the
# second run takes its fast corner.
test-sdram: $(MEMHOST_BUILD)/sdram/sdram_tb
	timeout 80 $< +seed=$(MEMHOST_SEED) > $(MEMHOST_BUILD)/sdram.log 2>&1; status=$$?; \
		grep -v "^read .* lane\|^write .* byte" $(MEMHOST_BUILD)/sdram.log | tail -20; exit $$status
	@grep -q "^[0-9]* passed, 0 failed$$" $(MEMHOST_BUILD)/sdram.log
	timeout 80 $< +seed=$(MEMHOST_SEED) +board_out=4.0 +board_in=1.0 > $(MEMHOST_BUILD)/sdram_fast.log 2>&1; \
		status=$$?; grep -v "^read .* lane\|^write .* byte" $(MEMHOST_BUILD)/sdram_fast.log | tail -20; exit $$status
	@grep -q "^[0-9]* passed, 0 failed$$" $(MEMHOST_BUILD)/sdram_fast.log

# The four-state run also sees unknown DQ bits, undriven write data and two
# drivers on the bus. It takes about 7 minutes, so it stays out of CI.
test-sdram-icarus: $(MEMHOST_SDRAM_RTL) $(MEMHOST_SDRAM_TB)
	@mkdir -p $(MEMHOST_BUILD)/icarus
	iverilog -g2012 -o $(MEMHOST_BUILD)/icarus/sdram_tb.vvp -s sdram_tb $(filter %_pkg.sv,$(MEMHOST_SDRAM_RTL)) \
		$(MEMHOST_SDRAM_TB) $(filter-out %_pkg.sv,$(MEMHOST_SDRAM_RTL)) 2>&1 | grep -v "sorry: constant selects" || true
	timeout 900 vvp -n $(MEMHOST_BUILD)/icarus/sdram_tb.vvp +seed=$(MEMHOST_SEED) > $(MEMHOST_BUILD)/sdram_icarus.log 2>&1; \
		status=$$?; grep -v "^read .* lane\|^write .* byte" $(MEMHOST_BUILD)/sdram_icarus.log | tail -12; exit $$status
	@grep -q "^[0-9]* passed, 0 failed$$" $(MEMHOST_BUILD)/sdram_icarus.log

# Every protocol check of the device model must fire on its own bad case,
# in both simulators.
MEMHOST_MODEL_TB := tb/models/sdram_device.sv tb/sdram/sdram_device_tb.sv

test-sdram-model: $(MEMHOST_MODEL_TB)
	@mkdir -p $(MEMHOST_BUILD)/model
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module sdram_device_tb --Mdir $(MEMHOST_BUILD)/model -o sdram_device_tb $(MEMHOST_MODEL_TB)
	timeout 60 $(MEMHOST_BUILD)/model/sdram_device_tb > $(MEMHOST_BUILD)/sdram_model.log 2>&1
	iverilog -g2012 -o $(MEMHOST_BUILD)/model/sdram_device_tb.vvp -s sdram_device_tb $(MEMHOST_MODEL_TB)
	timeout 60 vvp -n $(MEMHOST_BUILD)/model/sdram_device_tb.vvp > $(MEMHOST_BUILD)/sdram_model_icarus.log 2>&1
	grep "passed," $(MEMHOST_BUILD)/sdram_model.log $(MEMHOST_BUILD)/sdram_model_icarus.log
	@grep -q "^[0-9]* passed, 0 failed$$" $(MEMHOST_BUILD)/sdram_model.log
	@grep -q "^[0-9]* passed, 0 failed$$" $(MEMHOST_BUILD)/sdram_model_icarus.log

# A flipped bit in the device and a stray ACTIVE must both be caught.
test-sdram-negative: $(MEMHOST_BUILD)/sdram/sdram_tb
	! timeout 170 $< +seed=$(MEMHOST_SEED) +corrupt +glitch > $(MEMHOST_BUILD)/sdram_negative.log 2>&1
	grep -q "^[0-9]* passed, [1-9][0-9]* failed" $(MEMHOST_BUILD)/sdram_negative.log
	grep -q "random traffic: [1-9][0-9]* read bytes differ" $(MEMHOST_BUILD)/sdram_negative.log
	grep -q "VIOLATION" $(MEMHOST_BUILD)/sdram_negative.log

# HOST PORT
MEMHOST_HOST_RTL := rtl/common/nic_pkg.sv rtl/shell/host/host_pkg.sv rtl/common/reset_sync.sv rtl/common/reset_in_step.sv \
	rtl/common/sync_level.sv rtl/common/cdc_fifo.sv $(filter-out rtl/shell/host/host_pkg.sv,$(sort $(wildcard rtl/shell/host/*.sv)))
MEMHOST_HOST_TB := tb/models/rgmii_host.sv tb/primitives/IDDRX1F.sv tb/primitives/ODDRX1F.sv tb/host/host_tb.sv

$(MEMHOST_BUILD)/host/host_tb: $(MEMHOST_HOST_RTL) $(MEMHOST_HOST_TB) mk/test_memhost.mk
	@mkdir -p $(MEMHOST_BUILD)/host
	verilator --binary --timing -j 2 -O2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module host_tb --Mdir $(MEMHOST_BUILD)/host -o host_tb $(MEMHOST_HOST_RTL) $(MEMHOST_HOST_TB)

test-host: $(MEMHOST_BUILD)/host/host_tb
	timeout 170 $< +seed=$(MEMHOST_SEED) > $(MEMHOST_BUILD)/host.log 2>&1; status=$$?; cat $(MEMHOST_BUILD)/host.log; exit $$status
	@grep -q "^[0-9]* passed, 0 failed$$" $(MEMHOST_BUILD)/host.log

# The same testbench in the four-state simulator, which also sees unknown
# control outputs.
test-host-icarus: $(MEMHOST_HOST_RTL) $(MEMHOST_HOST_TB)
	@mkdir -p $(MEMHOST_BUILD)/icarus
	iverilog -g2012 -o $(MEMHOST_BUILD)/icarus/host_tb.vvp -s host_tb $(filter %_pkg.sv,$(MEMHOST_HOST_RTL)) \
		$(MEMHOST_HOST_TB) $(filter-out %_pkg.sv,$(MEMHOST_HOST_RTL)) 2>&1 | grep -v "sorry: constant selects" || true
	timeout 170 vvp -n $(MEMHOST_BUILD)/icarus/host_tb.vvp > $(MEMHOST_BUILD)/host_icarus.log 2>&1; status=$$?; \
		tail -8 $(MEMHOST_BUILD)/host_icarus.log; exit $$status
	@grep -q "^[0-9]* passed, 0 failed$$" $(MEMHOST_BUILD)/host_icarus.log

# One flipped bit in the data of a memory read must be caught.
test-host-negative: $(MEMHOST_BUILD)/host/host_tb
	! timeout 170 $< +corrupt > $(MEMHOST_BUILD)/host_negative.log 2>&1
	grep -q "^[0-9]* passed, [1-9][0-9]* failed" $(MEMHOST_BUILD)/host_negative.log
	grep -q "read bytes differ" $(MEMHOST_BUILD)/host_negative.log

# The planted fault keeps the engine channel from abandoning a timed-out
# request, so its remaining beats are never sent and the engine stays stuck.
test-host-timeout-negative: $(MEMHOST_HOST_RTL) $(MEMHOST_HOST_TB)
	@mkdir -p $(MEMHOST_BUILD)/planted
	sed 's/assign abandon       = engine_stage \&\& engine_expired;/assign abandon       = 1'"'"'b0;/' \
		rtl/shell/host/host_executor.sv > $(MEMHOST_BUILD)/planted/host_executor.sv
	! cmp -s rtl/shell/host/host_executor.sv $(MEMHOST_BUILD)/planted/host_executor.sv
	iverilog -g2012 -o $(MEMHOST_BUILD)/planted/host_tb.vvp -s host_tb $(filter %_pkg.sv,$(MEMHOST_HOST_RTL)) \
		$(MEMHOST_HOST_TB) $(filter-out %_pkg.sv rtl/shell/host/host_executor.sv,$(MEMHOST_HOST_RTL)) \
		$(MEMHOST_BUILD)/planted/host_executor.sv 2>&1 | grep -v "sorry: constant selects" || true
	! timeout 170 vvp -n $(MEMHOST_BUILD)/planted/host_tb.vvp +timeouts_only > $(MEMHOST_BUILD)/host_timeout_negative.log 2>&1
	tail -4 $(MEMHOST_BUILD)/host_timeout_negative.log
	grep -q "^[0-9]* passed, [1-9][0-9]* failed" $(MEMHOST_BUILD)/host_timeout_negative.log
	grep -q "stalled write not finished with clear byte enables" $(MEMHOST_BUILD)/host_timeout_negative.log

# LINE COVERAGE
# Only the RTL is instrumented, because Verilator 5.046 fails to compile the
# testbench forks with coverage on.
.PHONY: coverage-memhost

coverage-memhost: $(MEMHOST_SDRAM_RTL) $(MEMHOST_SDRAM_TB) $(MEMHOST_HOST_RTL) $(MEMHOST_HOST_TB)
	@mkdir -p $(MEMHOST_BUILD)/coverage
	printf '`verilator_config\ncoverage_off -file "tb/*"\n' > $(MEMHOST_BUILD)/coverage/testbench.vlt
	verilator --binary --timing -j 2 -O2 --coverage-line --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module sdram_tb --Mdir $(MEMHOST_BUILD)/coverage/sdram -o sdram_tb \
		$(MEMHOST_BUILD)/coverage/testbench.vlt $(MEMHOST_SDRAM_RTL) $(MEMHOST_SDRAM_TB)
	verilator --binary --timing -j 2 -O2 --coverage-line --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module host_tb --Mdir $(MEMHOST_BUILD)/coverage/host -o host_tb \
		$(MEMHOST_BUILD)/coverage/testbench.vlt $(MEMHOST_HOST_RTL) $(MEMHOST_HOST_TB)
	$(MEMHOST_BUILD)/coverage/sdram/sdram_tb +seed=$(MEMHOST_SEED) +verilator+coverage+file+$(MEMHOST_BUILD)/coverage/sdram.dat \
		> $(MEMHOST_BUILD)/coverage/sdram.log 2>&1
	$(MEMHOST_BUILD)/coverage/host/host_tb +seed=$(MEMHOST_SEED) +verilator+coverage+file+$(MEMHOST_BUILD)/coverage/host.dat \
		> $(MEMHOST_BUILD)/coverage/host.log 2>&1
	verilator_coverage --annotate-min 1 --annotate $(MEMHOST_BUILD)/coverage/sdram_annotated $(MEMHOST_BUILD)/coverage/sdram.dat
	verilator_coverage --annotate-min 1 --annotate $(MEMHOST_BUILD)/coverage/host_annotated $(MEMHOST_BUILD)/coverage/host.dat
