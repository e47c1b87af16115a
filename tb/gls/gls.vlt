`verilator_config

// the written netlist and the yosys cell library are not design code
lint_off -file "*/gls/*.v"
lint_off -rule SPECIFYIGN -file "*/gls/soft_cells.v"
lint_off -rule INITIALDLY -file "*/gls/soft_cells.v"

// strip_carry_out.py leaves the carry outputs that drive nothing on x, which the netlist writes as 1'hx
lint_off -rule PORTSHORT -file "*/gls/*.v"
