FLOW := $(BUILD)/flow
FLOW_VARIANT := $(FLOW)/$(VARIANT)
FLOW_SEED := $(FLOW_VARIANT)/seed$(SEED)
FLOW_DEFINE_compute :=
FLOW_DEFINE_service := -DNIC_VARIANT_SERVICE
FLOW_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v
FLOW_SHELL_LIST ?= syn/files_shell.f
FLOW_ENGINE_LIST ?= syn/files_engine.f
FLOW_LISTS = $(FLOW_SHELL_LIST) $(FLOW_ENGINE_LIST) syn/files_top.f
FLOW_SOURCES = $(shell cat $(FLOW_LISTS) 2>/dev/null)
FLOW_DEVICE := --85k --package CABGA554 --speed 7

# Primitives with parameters come from the yosys black-box library through
# slang, and the I/O cells from the simulation library, which slang cannot parse.
# Each SDRAM controller keeps its hierarchy, because a flat shell merges equal
# pin registers of the two channels and one flop cannot fill two I/O cells.
# The link ports, the host port, the clock unit and the register interconnect
# keep theirs too, because logic that synthesis shared between two units far
# apart (register address decode of the clock unit and link port 1) made a
# clk_engine path that crossed the die three times. slang flattens every
# module unless it reads with --keep-hierarchy, so each read keeps all and
# FLOW_KEEP then chooses.
FLOW_READ_CELLS = read_verilog -lib -specify +/lattice/cells_sim_ecp5.v; \
	read_slang -v $(FLOW_CELLS) --empty-blackboxes
FLOW_READ = $(FLOW_READ_CELLS) $(FLOW_DEFINE_$(VARIANT))
FLOW_KEEP = setattr -mod -unset keep_hierarchy; setattr -mod -set keep_hierarchy 1 shell_top* sdram_controller* \
	sdram_byte_lane* link_port* host_port* clock_reset* register_interconnect*


.PHONY: check-shell-hashes test-shell-hashes-negative check-committed-seeds test-committed-seeds-negative print-committed-seed
.PHONY: synth pack pnr pnr-free paired-flops shell-placement floorplan-pictures check-shell-placement test-compare-shell-negative bitstream test-ram-plan-negative check-variant check-file-lists check-pins test-check-pins \
	check-shell-variant-free

check-variant:
	@case "$(VARIANT)" in compute|service) ;; \
	  *) echo "VARIANT must be compute or service, not '$(VARIANT)'"; exit 1 ;; esac

# FILE LISTS
check-file-lists:
	@status=0; \
	for file in $(FLOW_SOURCES); do \
	  [ -f "$$file" ] || { echo "listed but missing: $$file"; status=1; }; \
	done; \
	for file in $$(find rtl -name '*.sv' | sort); do \
	  grep -qxF "$$file" $(FLOW_LISTS) || { echo "not in a file list: $$file"; status=1; }; \
	done; \
	exit $$status

# PINS
check-pins:
	python3 scripts/check_pins.py

test-check-pins:
	scripts/test_check_pins.sh

# SYNTHESIS
# The shell is variant-free and has one netlist. Flattening keeps instance
# paths in the cell names, so the shell names stay stable between runs.
$(FLOW)/shell/shell_top.json: $(FLOW_LISTS) $(shell cat $(FLOW_SHELL_LIST) 2>/dev/null) | check-file-lists
	mkdir -p $(FLOW)/shell
	yosys -q -l $(FLOW)/shell/synth.log -p "$(FLOW_READ_CELLS) --keep-hierarchy -f $(FLOW_SHELL_LIST) --top shell_top; $(FLOW_KEEP); \
	  synth_ecp5 -nowidelut -top shell_top -json $@; tee -q -o $(FLOW)/shell/utilization.txt stat"

# The shell must not depend on the variant: synthesized with the service
# define it must give the same netlist.
check-shell-variant-free: $(FLOW)/shell/shell_top.json
	yosys -q -l $(FLOW)/shell/synth_service.log -p "$(FLOW_READ_CELLS) --keep-hierarchy $(FLOW_DEFINE_service) \
	  -f $(FLOW_SHELL_LIST) --top shell_top; $(FLOW_KEEP); \
	  synth_ecp5 -nowidelut -top shell_top -json $(FLOW)/shell/shell_top_service.json"
	cmp $(FLOW)/shell/shell_top.json $(FLOW)/shell/shell_top_service.json

$(FLOW_VARIANT)/engine_top.json: $(FLOW_LISTS) $(shell cat $(FLOW_ENGINE_LIST) 2>/dev/null) | check-variant check-file-lists
	mkdir -p $(FLOW_VARIANT)
	yosys -q -l $(FLOW_VARIANT)/engine_synth.log -p "$(FLOW_READ) -f $(FLOW_ENGINE_LIST) --top engine_top; \
	  synth_ecp5 -nowidelut -top engine_top -json $@; tee -q -o $(FLOW_VARIANT)/engine_utilization.txt stat"

# The chip top keeps shell_top as its own module (keep_hierarchy), so no
# engine constant is optimized into the shell.
$(FLOW_VARIANT)/nic_top_chip.json: $(FLOW_LISTS) $(FLOW_SOURCES) | check-variant check-file-lists
	mkdir -p $(FLOW_VARIANT)
	yosys -q -l $(FLOW_VARIANT)/nic_top_synth.log -p "$(FLOW_READ) --keep-hierarchy \
	  -f $(FLOW_SHELL_LIST) -f $(FLOW_ENGINE_LIST) -f syn/files_top.f --top nic_top; $(FLOW_KEEP); \
	  synth_ecp5 -nowidelut -top nic_top -json $@; tee -q -o $(FLOW_VARIANT)/nic_top_utilization.txt stat"

# The shell synthesized with the chip differs between the variants in its
# generated cell names, so it is replaced by the one shell netlist, and the
# frozen shell placement then names the same cells in both images.
$(FLOW_VARIANT)/nic_top.json: $(FLOW_VARIANT)/nic_top_chip.json $(FLOW)/shell/shell_top.json scripts/merge_shell.py
	python3 scripts/merge_shell.py $< $(FLOW)/shell/shell_top.json $@

# Place and route read a copy in which the flops fed across the shell
# boundary, and those of constraints/paired_flops.txt, take their data on M,
# as nextpnr does for every flop that it does not pair with a LUT, so that
# the pairing cannot differ between the images. Simulation reads
# nic_top.json, because the yosys cell model takes data on DI only.
$(FLOW_VARIANT)/nic_top_pnr.json: $(FLOW_VARIANT)/nic_top.json scripts/boundary_flops.py \
		constraints/shell_placement.csv constraints/paired_flops.txt
	python3 scripts/boundary_flops.py $< $@ constraints/shell_placement.csv constraints/paired_flops.txt

# The free shell run and the pairing comparison read the copy without the
# list.
$(FLOW_VARIANT)/nic_top_free.json: $(FLOW_VARIANT)/nic_top.json scripts/boundary_flops.py
	python3 scripts/boundary_flops.py $< $@ /dev/null /dev/null

# constraints/paired_flops.txt lists the shell flops that the packer pairs
# with their LUT in one image and not in the other.
paired-flops:
	$(MAKE) $(FLOW)/compute/nic_top_free.json VARIANT=compute
	$(MAKE) $(FLOW)/service/nic_top_free.json VARIANT=service
	for variant in compute service; do \
	  nextpnr-ecp5 $(FLOW_DEVICE) --json $(FLOW)/$$variant/nic_top_free.json --lpf constraints/nic.lpf --pack-only \
	    --write $(FLOW)/$$variant/packed_free.json --log $(FLOW)/$$variant/pack_free.log || exit 1; \
	done
	python3 scripts/paired_flops.py $(FLOW)/compute/packed_free.json $(FLOW)/service/packed_free.json \
	  constraints/paired_flops.txt

synth: $(FLOW)/shell/shell_top.json $(FLOW_VARIANT)/engine_top.json $(FLOW_VARIANT)/nic_top.json \
		$(FLOW_VARIANT)/nic_top_pnr.json
	grep -E '^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|PDPW16KD|TRELLIS_DPR16X4|CCU2C|EHXPLLL)$$' \
	  $(FLOW_VARIANT)/nic_top_utilization.txt | tail -7

# PACK AND PLACE AND ROUTE
pack: $(FLOW_VARIANT)/nic_top_pnr.json check-pins | check-variant
	nextpnr-ecp5 $(FLOW_DEVICE) --json $< --lpf constraints/nic.lpf --pack-only \
	  --log $(FLOW_VARIANT)/pack.log
	! grep -E 'does not exist in design|Overriding derived constraint' $(FLOW_VARIANT)/pack.log
	grep -A 40 'Device utilisation' $(FLOW_VARIANT)/pack.log | grep -E 'TRELLIS_(SLICE|IO)|DP16KD|EHXPLLL'

# router1 left 185,442 of 216,046 arcs unrouted after 30 minutes on the
# compute image, so router2 is the default.
FLOW_ROUTER ?= router2

# Before the placer runs, scripts/floorplan.py places the block RAMs of the
# shell and the matcher from constraints/ram_plan.csv, locks every shell cell
# to its site in constraints/shell_placement.csv and holds the engine in its
# region of constraints/region_plan.csv (specification, floorplan).
FLOW_FLOORPLAN := scripts/floorplan.py scripts/shell_cells.py constraints/ram_plan.csv constraints/region_plan.csv
# With the shell locked, the same shell paths routed up to 17 MHz apart
# (runs/pnr_frozen_shell.md), so router2 rips up and reroutes nets that
# fail timing.
FLOW_PNR = nextpnr-ecp5 $(FLOW_DEVICE) --json $< --lpf constraints/nic.lpf --pre-place scripts/floorplan.py \
	  --placer static --router $(FLOW_ROUTER) --tmg-ripup --seed $(SEED)

# PNR_SECONDS stops a route that runs longer (0 for no limit).
PNR_SECONDS ?= 0

pnr: $(FLOW_VARIANT)/nic_top_pnr.json check-pins $(FLOW_FLOORPLAN) constraints/shell_placement.csv | check-variant
	mkdir -p $(FLOW_SEED)
	timeout $(PNR_SECONDS) $(FLOW_PNR) --textcfg $(FLOW_SEED)/nic_top.config --report $(FLOW_SEED)/report.json \
	  --write $(FLOW_SEED)/nic_top_routed.json --log $(FLOW_SEED)/pnr.log
	! grep -E 'does not exist in design|Overriding derived constraint' $(FLOW_SEED)/pnr.log
	grep -E 'Max frequency for clock' $(FLOW_SEED)/pnr.log | tail -12

# SHELL PLACEMENT
# The shell is placed once, in a run of one image with each shell unit free
# in its rectangle, and constraints/shell_placement.csv is written from that
# route. Both images are then placed with the shell locked.
FLOW_FREE_SEED := $(FLOW_VARIANT)/free_seed$(SEED)
SHELL_SOURCE_VARIANT := compute
SHELL_SOURCE_SEED := 2

pnr-free: $(FLOW_VARIANT)/nic_top_free.json check-pins $(FLOW_FLOORPLAN) | check-variant
	mkdir -p $(FLOW_FREE_SEED)
	SHELL_PLACEMENT=free $(FLOW_PNR) --report $(FLOW_FREE_SEED)/report.json \
	  --write $(FLOW_FREE_SEED)/nic_top_routed.json --log $(FLOW_FREE_SEED)/pnr.log
	! grep -E 'does not exist in design|Overriding derived constraint' $(FLOW_FREE_SEED)/pnr.log
	grep -E 'Max frequency for clock' $(FLOW_FREE_SEED)/pnr.log | tail -12

shell-placement:
	$(MAKE) pnr-free VARIANT=$(SHELL_SOURCE_VARIANT) SEED=$(SHELL_SOURCE_SEED)
	python3 scripts/freeze_shell.py $(FLOW)/$(SHELL_SOURCE_VARIANT)/free_seed$(SHELL_SOURCE_SEED)/nic_top_routed.json \
	  "the route of the $(SHELL_SOURCE_VARIANT) image with a free shell, seed $(SHELL_SOURCE_SEED) (make shell-placement at $$(git rev-parse --short HEAD))" \
	  constraints/shell_placement.csv

# The frozen shell placement and the shell netlist that it was written for
# must match the SHA-256 sums of the specification's floorplan section. The
# negative case checks the placement against a spoiled copy of the section.
FLOW_HASHES = "shell placement" constraints/shell_placement.csv "shell netlist" $(FLOW)/shell/shell_top.json

check-shell-hashes: $(FLOW)/shell/shell_top.json
	python3 scripts/check_shell_hashes.py doc/spec/shell.rst $(FLOW_HASHES)

test-shell-hashes-negative:
	mkdir -p $(FLOW)/shell
	python3 -c "import re; text = open('doc/spec/shell.rst').read(); \
	  print(re.sub(r'\`\`([0-9a-f])([0-9a-f]{63})\`\`', \
	  lambda m: '\`\`' + '0123456789abcdef'[(int(m.group(1), 16) + 1) % 16] + m.group(2) + '\`\`', text), end='')" \
	  > $(FLOW)/shell/spec_spoiled.rst
	! cmp -s doc/spec/shell.rst $(FLOW)/shell/spec_spoiled.rst
	! python3 scripts/check_shell_hashes.py $(FLOW)/shell/spec_spoiled.rst "shell placement" constraints/shell_placement.csv
	! python3 scripts/check_shell_hashes.py doc/spec/shell.rst "shell placement" tests/cases/shell_sites_a.json

# The floorplan drawings of the specification come from the two plans.
floorplan-pictures:
	python3 scripts/floorplan_png.py constraints/region_plan.csv constraints/ram_plan.csv compute doc/pictures/floorplan_compute.png
	python3 scripts/floorplan_png.py constraints/region_plan.csv constraints/ram_plan.csv service doc/pictures/floorplan_service.png

# Every shell cell must sit on the same site in the routed images of both
# variants.
check-shell-placement:
	python3 scripts/compare_shell.py $(FLOW)/compute/seed$(SEED)/nic_top_routed.json \
	  $(FLOW)/service/seed$(SEED)/nic_top_routed.json

# The cases move one shell cell, drop one and add one, and each must fail.
test-compare-shell-negative:
	python3 scripts/compare_shell.py tests/cases/shell_sites_a.json tests/cases/shell_sites_a.json
	! python3 scripts/compare_shell.py tests/cases/shell_sites_a.json tests/cases/shell_sites_moved.json
	! python3 scripts/compare_shell.py tests/cases/shell_sites_a.json tests/cases/shell_sites_dropped.json
	! python3 scripts/compare_shell.py tests/cases/shell_sites_a.json tests/cases/shell_sites_unplaced.json

# The RAM plan of tests/cases/ram_plan_bad.csv overfills one row, and the
# pre-place script must refuse it before placement starts.
test-ram-plan-negative: $(FLOW)/compute/nic_top_pnr.json
	! RAM_PLAN=tests/cases/ram_plan_bad.csv timeout 900 nextpnr-ecp5 $(FLOW_DEVICE) --json $< --lpf constraints/nic.lpf \
	  --pre-place scripts/floorplan.py --placer static --no-route > $(FLOW)/compute/ram_plan_bad.log 2>&1
	grep -q "floorplan: sites 0 to 51 of row 82 cannot hold 54" $(FLOW)/compute/ram_plan_bad.log

# Every flow target of an image must take by default the seed that the
# release judges as committed. The negative case gives a fixed seed that no
# release judges, so it differs from every committed seed.
check-committed-seeds:
	for variant in compute service; do \
	  committed=$$($(MAKE) -s print-committed-seed VARIANT=$$variant); \
	  routed=$$($(MAKE) -s -n pnr VARIANT=$$variant | grep -o -- '--seed [0-9]*' | head -1 | cut -d' ' -f2); \
	  packed=$$($(MAKE) -s -n bitstream VARIANT=$$variant | grep -o 'seed[0-9]*/nic_top.bit' | head -1 | tr -dc 0-9); \
	  echo "$$variant: committed seed '$$committed', pnr seed '$$routed', bitstream seed '$$packed'"; \
	  [ -n "$$committed" ] && [ "$$routed" = "$$committed" ] && [ "$$packed" = "$$committed" ] || exit 1; \
	done

test-committed-seeds-negative:
	! $(MAKE) -s check-committed-seeds SEED=9

print-committed-seed: | check-variant
	@echo $(RELEASE_SEED_$(VARIANT))

# The bitstream packs the configuration of an existing route of this seed.
bitstream: | check-variant
	test -f $(FLOW_SEED)/nic_top.config || { echo "no route of $(VARIANT) seed $(SEED)"; exit 1; }
	ecppack --input $(FLOW_SEED)/nic_top.config --bit $(FLOW_SEED)/nic_top.bit

# CROSSING AND SHELL TESTBENCHES
INFRA_TB := $(BUILD)/infra/tb
INFRA_RATIOS := 8.0:20.0:1 20.0:8.0:2 20.0:6.667:3 13.333:13.333:4

.PHONY: test-infra test-infra-negative

test-infra: test-infra-negative
	mkdir -p $(INFRA_TB)
	set -e; for ratio in $(INFRA_RATIOS); do \
	  set -- $$(echo $$ratio | tr ':' ' '); \
	  iverilog -g2012 -o $(INFRA_TB)/fifo_$$3.vvp -P cdc_fifo_reset_tb.WRITE_PERIOD=$$1 \
	    -P cdc_fifo_reset_tb.READ_PERIOD=$$2 -P cdc_fifo_reset_tb.SEED=$$3 \
	    tb/common/cdc_fifo_reset_tb.sv rtl/common/cdc_fifo.sv rtl/common/reset_sync.sv; \
	  vvp -n $(INFRA_TB)/fifo_$$3.vvp > $(INFRA_TB)/fifo_$$3.log || { tail -20 $(INFRA_TB)/fifo_$$3.log; exit 1; }; \
	  grep passed $(INFRA_TB)/fifo_$$3.log; \
	  iverilog -g2012 -o $(INFRA_TB)/handshake_$$3.vvp -P cdc_handshake_tb.SOURCE_PERIOD=$$1 \
	    -P cdc_handshake_tb.DESTINATION_PERIOD=$$2 -P cdc_handshake_tb.SEED=$$3 \
	    tb/common/cdc_handshake_tb.sv rtl/common/cdc_handshake.sv rtl/common/reset_sync.sv; \
	  vvp -n $(INFRA_TB)/handshake_$$3.vvp > $(INFRA_TB)/handshake_$$3.log || { tail -20 $(INFRA_TB)/handshake_$$3.log; exit 1; }; \
	  grep passed $(INFRA_TB)/handshake_$$3.log; \
	  iverilog -g2012 -o $(INFRA_TB)/pulse_$$3.vvp -P sync_pulse_tb.SOURCE_PERIOD=$$1 \
	    -P sync_pulse_tb.DESTINATION_PERIOD=$$2 tb/common/sync_pulse_tb.sv rtl/common/sync_pulse.sv \
	    rtl/common/reset_sync.sv; \
	  vvp -n $(INFRA_TB)/pulse_$$3.vvp > $(INFRA_TB)/pulse_$$3.log || { tail -20 $(INFRA_TB)/pulse_$$3.log; exit 1; }; \
	  grep passed $(INFRA_TB)/pulse_$$3.log; \
	done
	iverilog -g2012 -o $(INFRA_TB)/clock_reset.vvp rtl/common/nic_pkg.sv rtl/common/reset_sync.sv \
	  rtl/common/reset_in_step.sv rtl/common/sync_level.sv rtl/common/cdc_handshake.sv rtl/shell/clock_reset.sv tb/primitives/EHXPLLL.sv \
	  tb/common/clock_reset_tb.sv
	vvp -n $(INFRA_TB)/clock_reset.vvp > $(INFRA_TB)/clock_reset.log || { tail -20 $(INFRA_TB)/clock_reset.log; exit 1; }
	grep passed $(INFRA_TB)/clock_reset.log
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module clock_reset_tb \
	  --Mdir $(INFRA_TB)/clock_reset_verilator -o clock_reset_tb rtl/common/nic_pkg.sv \
	  rtl/common/reset_sync.sv rtl/common/reset_in_step.sv rtl/common/sync_level.sv rtl/common/cdc_handshake.sv rtl/shell/clock_reset.sv \
	  tb/primitives/EHXPLLL.sv tb/common/clock_reset_tb.sv > $(INFRA_TB)/clock_reset_build.log 2>&1
	$(INFRA_TB)/clock_reset_verilator/clock_reset_tb > $(INFRA_TB)/clock_reset_verilator.log \
	  || { tail -20 $(INFRA_TB)/clock_reset_verilator.log; exit 1; }
	grep passed $(INFRA_TB)/clock_reset_verilator.log
	iverilog -g2012 -o $(INFRA_TB)/interconnect.vvp rtl/shell/register_interconnect.sv \
	  tb/common/register_interconnect_tb.sv
	vvp -n $(INFRA_TB)/interconnect.vvp > $(INFRA_TB)/interconnect.log || { tail -20 $(INFRA_TB)/interconnect.log; exit 1; }
	grep passed $(INFRA_TB)/interconnect.log
	iverilog -g2012 -s boundary_slice_tb -o $(INFRA_TB)/boundary_slice.vvp rtl/common/nic_pkg.sv \
	  rtl/shell/shell_top.sv tb/common/boundary_slice_tb.sv
	vvp -n $(INFRA_TB)/boundary_slice.vvp > $(INFRA_TB)/boundary_slice.log || { tail -20 $(INFRA_TB)/boundary_slice.log; exit 1; }
	grep passed $(INFRA_TB)/boundary_slice.log

# A FIFO whose pointer follows the domain reset, the fault the unit reset
# exists to prevent, must fail the unit-reset testbench.
test-infra-negative:
	mkdir -p $(INFRA_TB)
	sed 's/if (write_next_state == CLEAR \&\& write_state != CLEAR) begin/if (write_next_state == CLEAR || write_reset) begin/' \
	  rtl/common/cdc_fifo.sv > $(INFRA_TB)/cdc_fifo_planted.sv
	! cmp -s rtl/common/cdc_fifo.sv $(INFRA_TB)/cdc_fifo_planted.sv
	iverilog -g2012 -o $(INFRA_TB)/fifo_planted.vvp tb/common/cdc_fifo_reset_tb.sv \
	  $(INFRA_TB)/cdc_fifo_planted.sv rtl/common/reset_sync.sv
	if vvp -n $(INFRA_TB)/fifo_planted.vvp > $(INFRA_TB)/fifo_planted.log; then \
	  echo "the unit-reset testbench passed a FIFO whose pointer follows its domain reset"; exit 1; \
	else grep -E 'passed' $(INFRA_TB)/fifo_planted.log; echo "planted FIFO fault caught"; fi
