RESET_CROSSINGS := $(BUILD)/reset_crossings
RESET_CROSSINGS_TABLE := constraints/reset_crossings.csv

.PHONY: check-reset-crossings test-reset-crossings-negative check-reset-crossings-before

# The check reads the flop-level netlists that check-crossing-cells reads.
check-reset-crossings: $(CROSSING_CELLS)/compute/nic_top.json $(CROSSING_CELLS)/service/nic_top.json
	mkdir -p $(RESET_CROSSINGS)/compute $(RESET_CROSSINGS)/service
	status=0; for variant in compute service; do \
	  python3 scripts/check_reset_crossings.py $(CROSSING_CELLS)/$$variant/nic_top.json $(RESET_CROSSINGS_TABLE) \
	    > $(RESET_CROSSINGS)/$$variant/check.log || status=1; \
	  echo "$$variant:"; grep -v '^ok' $(RESET_CROSSINGS)/$$variant/check.log; \
	  grep -qF 'ok   guarded shell.host.u_executor.state -> shell.host.u_channel.master_request,' \
	    $(RESET_CROSSINGS)/$$variant/check.log || status=1; \
	  grep -qF 'ok   guarded shell.host.u_executor.state -> shell.host.u_channel.host_request_valid,' \
	    $(RESET_CROSSINGS)/$$variant/check.log || status=1; \
	  grep -qE '^reset crossings: [1-9][0-9]* guarded, [0-9]+ waived, 0 failed' \
	    $(RESET_CROSSINGS)/$$variant/check.log || status=1; \
	done; exit $$status

# NEGATIVE CASES
$(RESET_CROSSINGS)/bad/netlist.json: tests/cases/reset_crossings_bad.sv rtl/common/reset_sync.sv
	mkdir -p $(@D)
	yosys -q -l $(@D)/netlist.log -p "read_slang --keep-hierarchy rtl/common/reset_sync.sv \
	  tests/cases/reset_crossings_bad.sv --top reset_crossings_bad; setattr -mod -unset keep_hierarchy; \
	  hierarchy -top reset_crossings_bad; proc; flatten; opt_clean; memory -nomap; opt_clean; write_json $@"

# The register bus master loads a new access without looking at the host
# reset, planted in a copy of the compute image.
$(RESET_CROSSINGS)/planted/nic_top.json: $(CROSSING_CELLS_LISTS) $(CROSSING_CELLS_SOURCES) | check-file-lists
	mkdir -p $(@D)
	sed 's/(!master_request && command_valid && !host_in_reset)/(!master_request \&\& command_valid)/' \
	  rtl/shell/host/host_engine_channel.sv > $(@D)/host_engine_channel.sv
	! cmp -s rtl/shell/host/host_engine_channel.sv $(@D)/host_engine_channel.sv
	sed 's#^rtl/shell/host/host_engine_channel.sv$$#$(@D)/host_engine_channel.sv#' syn/files_shell.f > $(@D)/files_shell.f
	grep -qxF '$(@D)/host_engine_channel.sv' $(@D)/files_shell.f
	yosys -q -l $(@D)/netlist.log -p "$(FLOW_READ_CELLS) --keep-hierarchy \
	  -f $(@D)/files_shell.f -f syn/files_engine.f -f syn/files_top.f --top nic_top; \
	  setattr -mod -unset keep_hierarchy; hierarchy -top nic_top -purge_lib; \
	  proc; flatten; opt_clean; memory -nomap; opt_clean; write_json $@"

test-reset-crossings-negative: $(RESET_CROSSINGS)/bad/netlist.json $(RESET_CROSSINGS)/planted/nic_top.json
	! python3 scripts/check_reset_crossings.py $< tests/cases/reset_crossings_bad.csv > $(RESET_CROSSINGS)/bad/check.log
	cat $(RESET_CROSSINGS)/bad/check.log
	grep -qF 'FAIL unguarded soft_data -> bare_copy, cause soft_request (asynchronous to clk)' $(RESET_CROSSINGS)/bad/check.log
	grep -qF 'ok   guarded step_data -> guarded_copy, cause step_stages[1] (in step with clk)' $(RESET_CROSSINGS)/bad/check.log
	grep -qF 'FAIL unguarded step_data -> open_copy, cause step_stages[1] (in step with clk)' $(RESET_CROSSINGS)/bad/check.log
	grep -qF 'ok   guarded step_data -> case_copy,' $(RESET_CROSSINGS)/bad/check.log
	grep -qF 'FAIL unguarded step_data -> inverted_copy,' $(RESET_CROSSINGS)/bad/check.log
	grep -qF 'FAIL unguarded second_data -> second_copy, cause second_request (asynchronous to clk)' $(RESET_CROSSINGS)/bad/check.log
	grep -qF 'ok   guarded second_step_data -> second_step_copy, cause second_step_stages[1] (in step with clk)' \
	  $(RESET_CROSSINGS)/bad/check.log
	grep -qE '^ok   waived step_data -> waived_copy, .*table line 3$$' $(RESET_CROSSINGS)/bad/check.log
	grep -qE '^ok   waived left_side.stopped -> left_side.pointer, .*table line 5$$' $(RESET_CROSSINGS)/bad/check.log
	grep -qE '^ok   waived right_side.stopped -> right_side.pointer, .*table line 5$$' $(RESET_CROSSINGS)/bad/check.log
	grep -qF 'FAIL unguarded left_side.stopped -> right_side.pointer, cause soft_request' $(RESET_CROSSINGS)/bad/check.log
	grep -qF 'FAIL stale table line 4' $(RESET_CROSSINGS)/bad/check.log
	grep -qF 'not checked: 1 register pair into flops without a reset' $(RESET_CROSSINGS)/bad/check.log
	grep -qF 'ok   guarded copied_data -> held_copy, cause step_stages[1] (in step with clk)' $(RESET_CROSSINGS)/bad/check.log
	grep -qF 'FAIL unguarded copied_data -> copy_gated_copy, cause step_stages[1] (in step with clk)' $(RESET_CROSSINGS)/bad/check.log
	grep -qF 'reset crossings: 4 guarded, 3 waived, 9 failed, 0 out of scope' $(RESET_CROSSINGS)/bad/check.log
	! python3 scripts/check_reset_crossings.py $(RESET_CROSSINGS)/bad/missing.json tests/cases/reset_crossings_bad.csv \
	  > $(RESET_CROSSINGS)/bad/missing.log
	grep -F 'FAIL missing' $(RESET_CROSSINGS)/bad/missing.log
	sed 's/^waiver,step_data,waived_copy,/waiver,step_data,,/' tests/cases/reset_crossings_bad.csv \
	  > $(RESET_CROSSINGS)/bad/no_destination.csv
	! python3 scripts/check_reset_crossings.py $< $(RESET_CROSSINGS)/bad/no_destination.csv \
	  > $(RESET_CROSSINGS)/bad/no_destination.log
	grep -F 'a destination is required for a waiver' $(RESET_CROSSINGS)/bad/no_destination.log
	sed 's/^waiver,step_data,/domain,step_data,/' tests/cases/reset_crossings_bad.csv > $(RESET_CROSSINGS)/bad/unknown_kind.csv
	! python3 scripts/check_reset_crossings.py $< $(RESET_CROSSINGS)/bad/unknown_kind.csv > $(RESET_CROSSINGS)/bad/unknown_kind.log
	grep -F "unknown kind 'domain'" $(RESET_CROSSINGS)/bad/unknown_kind.log
	sed 's/^board,bare_copy,/board,bare_copy[,/' tests/cases/reset_crossings_bad.csv > $(RESET_CROSSINGS)/bad/bad_pattern.csv
	! python3 scripts/check_reset_crossings.py $< $(RESET_CROSSINGS)/bad/bad_pattern.csv > $(RESET_CROSSINGS)/bad/bad_pattern.log
	grep -F 'bad pattern' $(RESET_CROSSINGS)/bad/bad_pattern.log
	sed 's/\\1\\.pointer,/\\2.pointer,/' tests/cases/reset_crossings_bad.csv > $(RESET_CROSSINGS)/bad/bad_reference.csv
	! cmp -s tests/cases/reset_crossings_bad.csv $(RESET_CROSSINGS)/bad/bad_reference.csv
	! python3 scripts/check_reset_crossings.py $< $(RESET_CROSSINGS)/bad/bad_reference.csv > $(RESET_CROSSINGS)/bad/bad_reference.log
	grep -F 'destination refers to group 2, and the pattern has 1' $(RESET_CROSSINGS)/bad/bad_reference.log
	sed 's/^board,bare_copy,/board,bare_cpy,/' tests/cases/reset_crossings_bad.csv > $(RESET_CROSSINGS)/bad/no_board.csv
	! python3 scripts/check_reset_crossings.py $< $(RESET_CROSSINGS)/bad/no_board.csv > $(RESET_CROSSINGS)/bad/no_board.log
	grep -F 'board pattern bare_cpy matches no flop' $(RESET_CROSSINGS)/bad/no_board.log
	sed '0,/"type": "\$$logic_or"/s//"type": "$$alu"/' $< > $(RESET_CROSSINGS)/bad/unknown_cell.json
	! cmp -s $< $(RESET_CROSSINGS)/bad/unknown_cell.json
	! python3 scripts/check_reset_crossings.py $(RESET_CROSSINGS)/bad/unknown_cell.json tests/cases/reset_crossings_bad.csv \
	  > $(RESET_CROSSINGS)/bad/unknown_cell.log
	grep -F 'of type $$alu is not known' $(RESET_CROSSINGS)/bad/unknown_cell.log
	! python3 scripts/check_reset_crossings.py $(RESET_CROSSINGS)/planted/nic_top.json $(RESET_CROSSINGS_TABLE) \
	  > $(RESET_CROSSINGS)/planted/check.log
	grep -F 'FAIL unguarded shell.host.u_executor.state -> shell.host.u_channel.master_request,' \
	  $(RESET_CROSSINGS)/planted/check.log
	echo "asynchronous causes, a second domain, a local reset copy, unguarded, inverted and waived hand-offs, a hand-off between two sides, stale row, missing netlist, bad rows, an unknown cell and the planted master caught"

# BEFORE THE MENDS
# 0976610 is the last commit whose soft host reset asserted asynchronously to
# clk_engine, and 6ceb604 the released RTL, in which only the host reset was
# in step. The compute image of each must fail.
$(RESET_CROSSINGS)/before/%/nic_top.json:
	rm -rf $(@D)/tree
	mkdir -p $(@D)/tree
	git archive $* rtl syn | tar -x -C $(@D)/tree
	cd $(@D)/tree && yosys -q -l ../netlist.log -p "$(FLOW_READ_CELLS) --keep-hierarchy \
	  -f syn/files_shell.f -f syn/files_engine.f -f syn/files_top.f --top nic_top; \
	  setattr -mod -unset keep_hierarchy; hierarchy -top nic_top -purge_lib; \
	  proc; flatten; opt_clean; memory -nomap; opt_clean; write_json ../nic_top.json"

check-reset-crossings-before: $(RESET_CROSSINGS)/before/0976610/nic_top.json $(RESET_CROSSINGS)/before/6ceb604/nic_top.json
	! python3 scripts/check_reset_crossings.py $< $(RESET_CROSSINGS_TABLE) > $(RESET_CROSSINGS)/before/0976610/check.log
	grep -E '^(scope: shell.clocks.soft_hold\[1\]|FAIL unguarded shell.host.u_executor.state -> shell.host.u_channel)' \
	  $(RESET_CROSSINGS)/before/0976610/check.log
	grep -qF 'scope: shell.clocks.soft_hold[1] (in step with clk_reference)' $(RESET_CROSSINGS)/before/0976610/check.log
	grep -qF 'FAIL unguarded shell.host.u_executor.state -> shell.host.u_channel.master_request, cause shell.clocks.soft_hold[1] (asynchronous to clk_engine)' \
	  $(RESET_CROSSINGS)/before/0976610/check.log
	grep -qF 'FAIL unguarded shell.host.u_executor.state -> shell.host.u_channel.host_request_valid, cause shell.clocks.soft_hold[1] (asynchronous to clk_engine)' \
	  $(RESET_CROSSINGS)/before/0976610/check.log
	tail -1 $(RESET_CROSSINGS)/before/0976610/check.log
	! python3 scripts/check_reset_crossings.py $(word 2,$^) $(RESET_CROSSINGS_TABLE) > $(RESET_CROSSINGS)/before/6ceb604/check.log
	grep -E '^(scope|reset crossings)' $(RESET_CROSSINGS)/before/6ceb604/check.log
	grep -qF 'FAIL unguarded shell.clocks.engine_reset_sync.stages -> shell.host.u_executor.state, cause shell.clocks.soft_hold[0] (asynchronous to clk_engine)' \
	  $(RESET_CROSSINGS)/before/6ceb604/check.log
	grep -qF 'FAIL unguarded shell.clocks.engine_reset_sync.stages -> shell.link0.register_read_data, cause shell.clocks.soft_hold[0] (asynchronous to clk_engine)' \
	  $(RESET_CROSSINGS)/before/6ceb604/check.log
	grep -qF 'FAIL unguarded shell.memory_a.read_buffer.entry_valid -> shell.memory_a.read_data_fifo.write_pointer, cause shell.clocks.soft_hold[2] (asynchronous to shell.clk_memory)' \
	  $(RESET_CROSSINGS)/before/6ceb604/check.log
	grep -qF 'FAIL unguarded shell.host.u_mac_rx.entry_valid -> shell.host.u_rx_crossing.write_pointer, cause shell.clocks.soft_hold[3] (asynchronous to rgmii_rx_clock)' \
	  $(RESET_CROSSINGS)/before/6ceb604/check.log
	grep -qF 'FAIL unguarded shell.host.u_mac_tx.room -> shell.host.u_tx_crossing.read_pointer, cause shell.clocks.soft_hold[4] (asynchronous to shell.clk_memory)' \
	  $(RESET_CROSSINGS)/before/6ceb604/check.log
	grep -qF 'FAIL unguarded shell.link0.phy.deframe.frame_valid -> shell.link0.phy.receive_fifo.write_pointer, cause shell.clocks.soft_hold[6] (asynchronous to shell.link0.phy.clk_link_local)' \
	  $(RESET_CROSSINGS)/before/6ceb604/check.log
	grep -qF 'FAIL unguarded shell.link1.phy.transmit.buffer_running -> shell.link1.phy.transmit_fifo.fetch_pointer, cause shell.link1.phy.retrain_reset (asynchronous to shell.link1.phy.clk_link_local)' \
	  $(RESET_CROSSINGS)/before/6ceb604/check.log
	grep -qF 'ok   waived shell.memory_b.read_data_fifo.write_state_low -> shell.memory_b.read_data_fifo.write_pointer, cause shell.clocks.soft_hold[2] (asynchronous to shell.clk_memory)' \
	  $(RESET_CROSSINGS)/before/6ceb604/check.log
