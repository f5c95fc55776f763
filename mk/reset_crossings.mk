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
	grep -qE '^ok   waived step_data -> waived_copy, .*table line 5$$' $(RESET_CROSSINGS)/bad/check.log
	grep -qF 'FAIL stale table line 6' $(RESET_CROSSINGS)/bad/check.log
	grep -qF 'not checked: 1 register pair into flops without a reset' $(RESET_CROSSINGS)/bad/check.log
	! python3 scripts/check_reset_crossings.py $(RESET_CROSSINGS)/bad/missing.json tests/cases/reset_crossings_bad.csv \
	  > $(RESET_CROSSINGS)/bad/missing.log
	grep -F 'FAIL missing' $(RESET_CROSSINGS)/bad/missing.log
	sed 's/^waiver,step_data,waived_copy,/waiver,step_data,,/' tests/cases/reset_crossings_bad.csv \
	  > $(RESET_CROSSINGS)/bad/no_destination.csv
	! python3 scripts/check_reset_crossings.py $< $(RESET_CROSSINGS)/bad/no_destination.csv \
	  > $(RESET_CROSSINGS)/bad/no_destination.log
	grep -F 'a destination is required for a waiver' $(RESET_CROSSINGS)/bad/no_destination.log
	sed 's/^domain,step_data,/domian,step_data,/' tests/cases/reset_crossings_bad.csv > $(RESET_CROSSINGS)/bad/unknown_kind.csv
	! python3 scripts/check_reset_crossings.py $< $(RESET_CROSSINGS)/bad/unknown_kind.csv > $(RESET_CROSSINGS)/bad/unknown_kind.log
	grep -F "unknown kind 'domian'" $(RESET_CROSSINGS)/bad/unknown_kind.log
	sed 's/^board,bare_copy,/board,bare_copy[,/' tests/cases/reset_crossings_bad.csv > $(RESET_CROSSINGS)/bad/bad_pattern.csv
	! python3 scripts/check_reset_crossings.py $< $(RESET_CROSSINGS)/bad/bad_pattern.csv > $(RESET_CROSSINGS)/bad/bad_pattern.log
	grep -F 'bad pattern' $(RESET_CROSSINGS)/bad/bad_pattern.log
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
	echo "asynchronous cause, unguarded, inverted and waived hand-offs, stale row, missing netlist, bad rows, an unknown cell and the planted master caught"

# BEFORE THE IN-STEP HOST RESET
# The compute image of the last commit whose soft host reset asserted
# asynchronously to clk_engine must fail on the hand-off into the master.
RESET_CROSSINGS_BEFORE := 0976610

$(RESET_CROSSINGS)/before/nic_top.json:
	rm -rf $(@D)/tree
	mkdir -p $(@D)/tree
	git archive $(RESET_CROSSINGS_BEFORE) rtl syn | tar -x -C $(@D)/tree
	cd $(@D)/tree && yosys -q -l ../netlist.log -p "$(FLOW_READ_CELLS) --keep-hierarchy \
	  -f syn/files_shell.f -f syn/files_engine.f -f syn/files_top.f --top nic_top; \
	  setattr -mod -unset keep_hierarchy; hierarchy -top nic_top -purge_lib; \
	  proc; flatten; opt_clean; memory -nomap; opt_clean; write_json ../nic_top.json"

check-reset-crossings-before: $(RESET_CROSSINGS)/before/nic_top.json
	! python3 scripts/check_reset_crossings.py $< $(RESET_CROSSINGS_TABLE) > $(RESET_CROSSINGS)/before/check.log
	grep -E '^(scope|FAIL unguarded shell.host.u_executor)' $(RESET_CROSSINGS)/before/check.log
	grep -qF 'scope: shell.clocks.soft_hold[1] (in step with clk_reference)' $(RESET_CROSSINGS)/before/check.log
	grep -qF 'FAIL unguarded shell.host.u_executor.state -> shell.host.u_channel.master_request, cause shell.clocks.soft_hold[1] (asynchronous to clk_engine)' \
	  $(RESET_CROSSINGS)/before/check.log
	grep -qF 'FAIL unguarded shell.host.u_executor.state -> shell.host.u_channel.host_request_valid, cause shell.clocks.soft_hold[1] (asynchronous to clk_engine)' \
	  $(RESET_CROSSINGS)/before/check.log
	tail -1 $(RESET_CROSSINGS)/before/check.log
