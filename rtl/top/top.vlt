`verilator_config

// unused pll outputs are left open on purpose
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/dbf_clocks.sv"

// sdram clocks wait for the capture controller
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dbf_core.sv" -match "*clk_sdram*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dbf_core.sv" -match "*rst_sdram*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dbf_core.sv" -match "*sdram_pin_clk*"

// the bring-up port ignores the phy interrupt, the transmit clock copy and the padding nibble
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dbf_host_stub.sv"

// the divider reset and delay load are registered here and taken asynchronously by the i/o cell models
lint_off -rule SYNCASYNCNET -file "*rtl/link/dbf_rx_port.sv"

// the behavioural models of the vendor cells are not design code
lint_off -file "*tb/prims/*"
