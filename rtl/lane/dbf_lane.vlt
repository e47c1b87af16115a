`verilator_config

// the shared package serves every unit, and this one uses few of its constants
lint_off -rule UNUSEDPARAM -file "*rtl/dbf_pkg.sv"
lint_off -rule SYMRSVDWORD -file "*rtl/dbf_pkg.sv" -match "*'reference'*"

// short delay lines are plain registers without a pointer to reset
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/dbf_lane_delay.sv" -match "*'rst'*"

// bits below the rounding point and the sign guard bits above a range that cannot overflow are dropped
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/dbf_lane_bf2ii.sv" -match "*'diff_*'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/dbf_lane_bf2ii.sv" -match "*'sum_*'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/dbf_lane_cmul.sv" -match "*'exact_*'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/dbf_lane_cmul.sv" -match "*'half_*'*"

// a block is always 256 samples from lf_first, so lf_last is not needed
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/dbf_lane.sv" -match "*'lf_last'*"

// each form of the complex product reads only its own coefficient operands
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/dbf_lane_cmul.sv" -match "*'coef_*'*"
