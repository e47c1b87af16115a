`verilator_config

// parameter strings of the vendor cells are compared against literals of other lengths
lint_off -rule WIDTH -file "*/prims/*"
lint_off -rule WIDTHEXPAND -file "*/prims/*"
lint_off -rule WIDTHTRUNC -file "*/prims/*"

// delays computed at run time may be zero
lint_off -rule ZERODLY -file "*/prims/DELAYF.v"
lint_off -rule ZERODLY -file "*/prims/EHXPLLL.v"

// every vendor parameter and pin is declared, used or not
lint_off -rule UNUSEDPARAM -file "*/prims/*"
lint_off -rule UNUSEDSIGNAL -file "*/prims/*"
lint_off -rule DECLFILENAME -file "*/prims/*"
