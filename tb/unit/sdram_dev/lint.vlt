`verilator_config
// shared package constants serve every unit, so one unit never uses all of them
lint_off -rule UNUSEDPARAM -file "*dbf_pkg.sv"
lint_off -rule SYMRSVDWORD -file "*dbf_pkg.sv"

// black-box declarations of the vendor cells have no bodies
lint_off -file "*/yosys/ecp5/cells_bb.v"

// the sdram range has no host-domain registers, so the bridge's local port stays idle
lint_off -rule UNUSEDSIGNAL -file "*rtl/capture/dbf_sdram_core.sv" -match "*'local_*'*"

// register writes carry fields in their low bits only
lint_off -rule UNUSEDSIGNAL -file "*rtl/capture/dbf_sdram_test.sv" -match "*'reg_wdata'*"

// the power reset and the registered domain reset are set from configuration
lint_off -rule PROCASSINIT -file "*rtl/capture/dbf_sdram_core.sv" -match "*'power_sync'*"
lint_off -rule PROCASSINIT -file "*rtl/capture/dbf_sdram_ctrl.sv" -match "*'halt'*"
