MEMHOST_BUILD := $(BUILD)/test_memhost
MEMHOST_SDRAM_RTL := rtl/shell/sdram/sdram_pkg.sv rtl/common/reset_sync.sv rtl/common/sync_level.sv \
	rtl/common/cdc_fifo.sv rtl/common/cdc_handshake.sv \
	$(filter-out rtl/shell/sdram/sdram_pkg.sv,$(sort $(wildcard rtl/shell/sdram/*.sv)))
MEMHOST_SDRAM_TB := tb/models/sdram_device.sv tb/sdram/sdram_io_cells.sv tb/primitives/ODDRX1F.sv tb/sdram/sdram_tb.sv
MEMHOST_SEED ?= 1

.PHONY: test-sdram test-sdram-negative test-host test-host-negative

# SDRAM CHANNEL
$(MEMHOST_BUILD)/sdram/sdram_tb: $(MEMHOST_SDRAM_RTL) $(MEMHOST_SDRAM_TB) mk/test_memhost.mk
	@mkdir -p $(MEMHOST_BUILD)/sdram
	verilator --binary --timing -j 2 -O2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module sdram_tb --Mdir $(MEMHOST_BUILD)/sdram -o sdram_tb $(MEMHOST_SDRAM_RTL) $(MEMHOST_SDRAM_TB)

test-sdram: $(MEMHOST_BUILD)/sdram/sdram_tb
	timeout 170 $< +seed=$(MEMHOST_SEED) > $(MEMHOST_BUILD)/sdram.log 2>&1; status=$$?; \
		cat $(MEMHOST_BUILD)/sdram.log; exit $$status
	@grep -q "^[0-9]* passed, 0 failed$$" $(MEMHOST_BUILD)/sdram.log

# A flipped bit in the device and a stray ACTIVE must both be caught.
test-sdram-negative: $(MEMHOST_BUILD)/sdram/sdram_tb
	! timeout 170 $< +seed=$(MEMHOST_SEED) +corrupt +glitch > $(MEMHOST_BUILD)/sdram_negative.log 2>&1
	grep -q "^[0-9]* passed, [1-9][0-9]* failed" $(MEMHOST_BUILD)/sdram_negative.log
	grep -q "random traffic: [1-9][0-9]* read bytes differ" $(MEMHOST_BUILD)/sdram_negative.log
	grep -q "VIOLATION" $(MEMHOST_BUILD)/sdram_negative.log
