`verilator_config

// the shared package carries constants for every unit
lint_off -rule UNUSEDPARAM -file "*rtl/dbf_pkg.sv"

// black-box declarations of the vendor cells have no bodies
lint_off -file "*/yosys/ecp5/cells_bb.v"

// CFLAG of DELAYF is left open because the tap count is kept in logic
lint_off -rule PINCONNECTEMPTY -file "*rtl/link/dbf_*.sv" -match "*'CFLAG'*"

// ECLK_BEL is read only by the placer, through the BEL attribute
lint_off -rule UNUSEDPARAM -file "*rtl/link/dbf_rx_port.sv" -match "*'ECLK_BEL'*"

// shared cells: the reset synchronizer has a power-up value on purpose, and the
// line context field name is fixed by the package
lint_off -rule PROCASSINIT -file "*rtl/common/dbf_reset_sync.sv"
lint_off -rule SYMRSVDWORD -file "*rtl/dbf_pkg.sv"

// the framer memory holds each word in both halves and reads one of them
lint_off -rule UNUSEDSIGNAL -file "*rtl/link/dbf_out_framer.sv" -match "*'read_data'*"

// the resync request and the clock activity toggle start at 0 from configuration, because the
// osc domain reads them before the proc reset and while the forwarded clock is absent
lint_off -rule PROCASSINIT -file "*rtl/link/dbf_rx_port.sv" -match "*'resync_*'*"
lint_off -rule PROCASSINIT -file "*rtl/link/dbf_rx_port.sv" -match "*'active_toggle'*"
