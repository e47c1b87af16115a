`verilator_config

// the shared package serves every unit, and this one uses few of its constants
lint_off -rule UNUSEDPARAM -file "*rtl/dbf_pkg.sv"

// the black-box declarations of the vendor cells have no bodies
lint_off -file "*/yosys/ecp5/cells_bb.v"

// both polarizations are built alike, and POL only names the instance
lint_off -rule UNUSEDPARAM -file "*rtl/beam/dbf_beam.sv" -match "*'POL'*"

// the lane feed needs only the reference from the line context
lint_off -rule UNUSEDSIGNAL -file "*rtl/beam/dbf_beam.sv" -match "*'line_ctx'*"

// the fourth EBR byte lane is written as zero and never read
lint_off -rule UNUSEDSIGNAL -file "*rtl/beam/dbf_beam_ebr.sv" -match "*'read_word'*"

// the line context field name is fixed by the shared package
lint_off -rule SYMRSVDWORD -file "*rtl/dbf_pkg.sv" -match "*'reference'*"

// the cascade and bypass outputs of the multiplier are left open on purpose
lint_off -rule PINCONNECTEMPTY -file "*rtl/beam/dbf_beam_mult.sv"
