`verilator_config
// shared package constants serve every unit, so one unit never uses all of them
lint_off -rule UNUSEDPARAM -file "*dbf_pkg.sv"
// the line context field "reference" is renamed by verilator in its c++ output, which is harmless
lint_off -rule SYMRSVDWORD -file "*dbf_pkg.sv"
