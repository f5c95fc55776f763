CROSSING_CELLS := $(BUILD)/cdc3
CROSSING_CELLS_TABLE := constraints/crossing_cells.csv

# This file is read before flow.mk, so the file lists are named here.
CROSSING_CELLS_LISTS := syn/files_shell.f syn/files_engine.f syn/files_top.f
CROSSING_CELLS_SOURCES := $(shell cat $(CROSSING_CELLS_LISTS) 2>/dev/null)

.PHONY: check-crossing-cells test-crossing-cells-negative

# Flop-level netlist of the chip top, flattened before techmap. slang keeps the
# hierarchy until flatten, so every instance path keeps its module name.
# The reset-crossing check reads the same file and CI runs both checks at
# once, so the netlist is written under a name of its own and then renamed.
$(CROSSING_CELLS)/%/nic_top.json: $(CROSSING_CELLS_LISTS) $(CROSSING_CELLS_SOURCES) | check-file-lists
	@case "$*" in compute|service) ;; *) echo "no variant $*"; exit 1 ;; esac
	mkdir -p $(@D)
	yosys -q -l $(@D)/netlist.$$$$.log -p "$(FLOW_READ_CELLS) --keep-hierarchy $(FLOW_DEFINE_$*) \
	  -f syn/files_shell.f -f syn/files_engine.f -f syn/files_top.f --top nic_top; \
	  setattr -mod -unset keep_hierarchy; hierarchy -top nic_top -purge_lib; \
	  proc; flatten; opt_clean; memory -nomap; opt_clean; write_json $@.$$$$" \
	  && mv $(@D)/netlist.$$$$.log $(@D)/netlist.log && mv $@.$$$$ $@

check-crossing-cells: $(CROSSING_CELLS)/compute/nic_top.json $(CROSSING_CELLS)/service/nic_top.json
	status=0; for variant in compute service; do \
	  python3 scripts/check_crossing_cells.py $(CROSSING_CELLS)/$$variant/nic_top.json $(CROSSING_CELLS_TABLE) \
	    > $(CROSSING_CELLS)/$$variant/crossing_cells.log || status=1; \
	  echo "$$variant:"; grep -v '^ok' $(CROSSING_CELLS)/$$variant/crossing_cells.log; \
	done; exit $$status

# NEGATIVE CASES
$(CROSSING_CELLS)/bad/netlist.json: tests/cases/crossing_cells_bad.sv rtl/common/reset_sync.sv rtl/common/sync_level.sv
	mkdir -p $(@D)
	yosys -q -l $(@D)/netlist.log -p "read_slang --keep-hierarchy rtl/common/reset_sync.sv rtl/common/sync_level.sv \
	  tests/cases/crossing_cells_bad.sv --top crossing_cells_bad; setattr -mod -unset keep_hierarchy; \
	  hierarchy -top crossing_cells_bad; proc; flatten; opt_clean; memory -nomap; opt_clean; write_json $@"

# A crossing FIFO that compares its fetch pointer with the far write pointer
# before that pointer is synchronized, planted in a copy of the compute image.
$(CROSSING_CELLS)/planted/nic_top.json: $(CROSSING_CELLS_LISTS) $(CROSSING_CELLS_SOURCES) | check-file-lists
	mkdir -p $(@D)
	sed 's/(fetch_pointer_gray != read_write_gray_sync\[1\])/(fetch_pointer_gray != write_pointer_gray)/' \
	  rtl/common/cdc_fifo.sv > $(@D)/cdc_fifo.sv
	! cmp -s rtl/common/cdc_fifo.sv $(@D)/cdc_fifo.sv
	sed 's#^rtl/common/cdc_fifo.sv$$#$(@D)/cdc_fifo.sv#' syn/files_shell.f > $(@D)/files_shell.f
	grep -qxF '$(@D)/cdc_fifo.sv' $(@D)/files_shell.f
	yosys -q -l $(@D)/netlist.log -p "$(FLOW_READ_CELLS) --keep-hierarchy \
	  -f $(@D)/files_shell.f -f syn/files_engine.f -f syn/files_top.f --top nic_top; \
	  setattr -mod -unset keep_hierarchy; hierarchy -top nic_top -purge_lib; \
	  proc; flatten; opt_clean; memory -nomap; opt_clean; write_json $@"

test-crossing-cells-negative: $(CROSSING_CELLS)/bad/netlist.json $(CROSSING_CELLS)/planted/nic_top.json
	! python3 scripts/check_crossing_cells.py $< tests/cases/crossing_cells_bad.csv > $(CROSSING_CELLS)/bad/check.log
	cat $(CROSSING_CELLS)/bad/check.log
	grep -qF 'FAIL unlisted crossing flag_a (clk_a) -> bare_b (clk_b)' $(CROSSING_CELLS)/bad/check.log
	grep -qF 'ok   synchronizer flag_a (clk_a) -> good_sync.metastable (clk_b)' $(CROSSING_CELLS)/bad/check.log
	grep -qE 'FAIL synchronizer flag_a \(clk_a\) -> mixed_sync.metastable \(clk_b\).*has logic' $(CROSSING_CELLS)/bad/check.log
	grep -qE 'FAIL synchronizer flag_a \(clk_a\) -> early_stages \(clk_b\).*before a second stage' $(CROSSING_CELLS)/bad/check.log
	grep -qF 'FAIL stale table line 4' $(CROSSING_CELLS)/bad/check.log
	grep -qE 'FAIL ram .*unsynchronized_memory.*no synchronizer from clk_a to clk_b' $(CROSSING_CELLS)/bad/check.log
	! python3 scripts/check_crossing_cells.py $(CROSSING_CELLS)/bad/missing.json tests/cases/crossing_cells_bad.csv \
	  > $(CROSSING_CELLS)/bad/missing.log
	grep -F 'FAIL missing' $(CROSSING_CELLS)/bad/missing.log
	sed 's/^synchronizer,sync_level,\.\*/synchroniser,sync_level,.*/' tests/cases/crossing_cells_bad.csv \
	  > $(CROSSING_CELLS)/bad/unknown_kind.csv
	! python3 scripts/check_crossing_cells.py $< $(CROSSING_CELLS)/bad/unknown_kind.csv > $(CROSSING_CELLS)/bad/unknown_kind.log
	grep -F "unknown kind 'synchroniser'" $(CROSSING_CELLS)/bad/unknown_kind.log
	sed 's/,stages,/,stages[,/' tests/cases/crossing_cells_bad.csv > $(CROSSING_CELLS)/bad/bad_pattern.csv
	! python3 scripts/check_crossing_cells.py $< $(CROSSING_CELLS)/bad/bad_pattern.csv > $(CROSSING_CELLS)/bad/bad_pattern.log
	grep -F 'bad pattern' $(CROSSING_CELLS)/bad/bad_pattern.log
	sed '0,/"type": "\$$aldff"/s//"type": "FD1S3AX"/' $< > $(CROSSING_CELLS)/bad/unknown_cell.json
	! python3 scripts/check_crossing_cells.py $(CROSSING_CELLS)/bad/unknown_cell.json tests/cases/crossing_cells_bad.csv \
	  > $(CROSSING_CELLS)/bad/unknown_cell.log
	grep -F 'of type FD1S3AX has no entry' $(CROSSING_CELLS)/bad/unknown_cell.log
	! python3 scripts/check_crossing_cells.py $(CROSSING_CELLS)/planted/nic_top.json $(CROSSING_CELLS_TABLE) \
	  > $(CROSSING_CELLS)/planted/check.log
	grep -F 'FAIL unlisted crossing shell.link0.phy.receive_fifo.write_pointer_gray' $(CROSSING_CELLS)/planted/check.log \
	  | grep -qF -- '-> shell.link0.phy.receive_fifo.fetch_differs (clk_engine)'
	echo "bare crossing, logic into a synchronizer, early use of a first stage, stale row, missing netlist, bad rows, an unknown black box and the planted FIFO caught"
