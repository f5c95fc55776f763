`verilator_config

// Each unit uses only some of the shared package constants.
lint_off -rule UNUSEDPARAM -file "*rtl/common/nic_pkg.sv"

// The synthesis tool's ECP5 cell blackboxes have no bodies.
lint_off -file "*/ecp5/cells_bb.v"
