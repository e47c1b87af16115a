HOST_DIR  = $(BUILD)/host
HOST_RTL  = rtl/dbf_pkg.sv rtl/common/dbf_sync.sv rtl/common/dbf_reset_sync.sv rtl/common/dbf_skid.sv rtl/common/dbf_ebr_512x36.sv $(sort $(wildcard rtl/host/dbf_host_*.sv))
HOST_ETH  = $(sort $(wildcard rtl/host/dbf_eth*.sv))
HOST_STUB = tb/unit/hostcmd_dev/stub/dbf_eth.sv
HOST_VLT  = tb/unit/hostcmd_dev/lint.vlt
HOST_CELLS = $(shell $(YOSYS)-config --datdir)/ecp5/cells_bb.v
HOST_TB   = tb/unit/hostcmd_dev/tb_host_core.sv
VERILATOR ?= verilator

.PHONY: host-lint host-eth-lint host-test host-ooc

host-lint:
	$(VERILATOR) --lint-only -Wall $(HOST_VLT) $(HOST_RTL) -v $(HOST_CELLS) --top-module dbf_host_core
	$(VERILATOR) --lint-only -Wall $(HOST_VLT) $(HOST_RTL) rtl/host/dbf_host.sv $(HOST_STUB) -v $(HOST_CELLS) \
	  --top-module dbf_host

# the port top on the ethernet layer itself
host-eth-lint:
	$(VERILATOR) --lint-only -Wall $(HOST_VLT) $(wildcard tb/unit/eth_dev/lint.vlt) $(HOST_RTL) $(HOST_ETH) \
	  rtl/host/dbf_host.sv -v $(HOST_CELLS) --top-module dbf_host

$(HOST_DIR)/sim/Vtb_host_core: $(HOST_VLT) $(HOST_RTL) $(HOST_TB) tb/prims/PDPW16KD.v
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -j 2 --top-module tb_host_core --Mdir $(@D) \
	  tb/prims/models.vlt -Itb/prims -y tb/prims $(HOST_VLT) $(HOST_RTL) $(HOST_TB) > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# planted faults in copies of the RTL: a repeat that gets no stored response,
# a repeat executed again, no wait after reset, a master that moves the
# address in the cycle of its request to the host block, one that moves it in
# the cycle of its request to the proc bridge, a service reset that
# does not wait for the health report in the transmitter, and a millisecond
# count that does not restart with each report
HOST_CORE_PLANTS = no_stored_response repeat_executes no_lifetime address_moves bus_address_moves reset_cuts_report \
                   free_running_ms
HOST_PLANT_no_stored_response = s/is_repeat   <= sequence_number == last_executed;/is_repeat   <= 1'b0;/
HOST_PLANT_repeat_executes    = s/is_expected <= sequence_number == session_expected;/is_expected <= sequence_number == session_expected || sequence_number == last_executed;/
HOST_PLANT_no_lifetime        = s/lifetime_wait <= 1'b1;/lifetime_wait <= 1'b0;/
HOST_PLANT_address_moves      = s/state     <= LOCAL;/state     <= LOCAL; held_addr[0] <= !held_addr[0];/
HOST_PLANT_bus_address_moves  = s/state    <= PBUS;/state    <= PBUS; held_addr[0] <= !held_addr[0];/
HOST_FILE_no_stored_response  = dbf_host_command.sv
HOST_FILE_repeat_executes     = dbf_host_command.sv
HOST_FILE_no_lifetime         = dbf_host_command.sv
HOST_PLANT_reset_cuts_report  = s/service_pending \&\& service_hold \&\& !service_busy/service_pending \&\& service_hold/
HOST_FILE_address_moves       = dbf_host_master.sv
HOST_FILE_bus_address_moves   = dbf_host_master.sv
HOST_PLANT_free_running_ms    = s/ || starting ? '0/ ? '0/
HOST_FILE_reset_cuts_report   = dbf_host_core.sv
HOST_FILE_free_running_ms     = dbf_host_health.sv

$(HOST_DIR)/plant/%/Vtb_host_core: $(HOST_VLT) $(HOST_RTL) $(HOST_TB) tb/prims/PDPW16KD.v
	@mkdir -p $(@D)
	sed "$(HOST_PLANT_$*)" rtl/host/$(HOST_FILE_$*) > $(@D)/$(HOST_FILE_$*)
	! cmp -s rtl/host/$(HOST_FILE_$*) $(@D)/$(HOST_FILE_$*)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -j 2 --top-module tb_host_core --Mdir $(@D) \
	  tb/prims/models.vlt -Itb/prims -y tb/prims $(HOST_VLT) \
	  $(filter-out rtl/host/$(HOST_FILE_$*),$(HOST_RTL)) $(@D)/$(HOST_FILE_$*) $(HOST_TB) \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

host-test: $(HOST_DIR)/sim/Vtb_host_core $(addprefix $(HOST_DIR)/plant/,$(addsuffix /Vtb_host_core,$(HOST_CORE_PLANTS)))
	timeout 300 $(HOST_DIR)/sim/Vtb_host_core > $(HOST_DIR)/sim/run.log 2>&1 || { tail -30 $(HOST_DIR)/sim/run.log; exit 1; }
	grep '^test ' $(HOST_DIR)/sim/run.log
	grep -q '^PASS' $(HOST_DIR)/sim/run.log
	@for plant in $(HOST_CORE_PLANTS); do \
	  timeout 300 $(HOST_DIR)/plant/$$plant/Vtb_host_core > $(HOST_DIR)/plant/$$plant/run.log 2>&1; \
	  grep -q '^FAIL' $(HOST_DIR)/plant/$$plant/run.log || { echo "planted $$plant was not caught"; exit 1; }; \
	  echo "planted $$plant caught: $$(grep -m1 '^error' $(HOST_DIR)/plant/$$plant/run.log)"; \
	done

# out of context a third above the 125 MHz host clock: the core alone, and the
# whole port in a harness with its pins placed, because the RGMII cells need them.
# the report is written even when timing fails, and ooc_fmax.py passes or fails the run
HOST_OOC_FREQ = 167

$(HOST_DIR)/ooc/dbf_host_core.netlist.json: $(HOST_RTL)
	@mkdir -p $(@D)
	$(YOSYS) -q -l $(HOST_DIR)/ooc/dbf_host_core.yosys.log -p "read_slang $(HOST_CELLS) $(HOST_RTL) --top dbf_host_core; \
	  synth_ecp5 -nowidelut -top dbf_host_core -json $@; tee -q -o $(HOST_DIR)/ooc/dbf_host_core.stat.txt stat"

$(HOST_DIR)/ooc/dbf_host_core.report.json: $(HOST_DIR)/ooc/dbf_host_core.netlist.json tb/unit/hostcmd_dev/worst_endpoints.py
	ENDPOINT_OUT=$(HOST_DIR)/ooc/dbf_host_core.endpoints.txt \
	$(NEXTPNR) --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq $(HOST_OOC_FREQ) \
	  --timing-allow-fail --seed $(SEED) --json $< --report $@ --log $(HOST_DIR)/ooc/dbf_host_core.nextpnr.log \
	  --post-route tb/unit/hostcmd_dev/worst_endpoints.py

$(HOST_DIR)/ooc/dbf_host_ooc.netlist.json: $(HOST_RTL) $(HOST_ETH) rtl/host/dbf_host.sv tb/unit/hostcmd_dev/dbf_host_ooc.sv
	@mkdir -p $(@D)
	$(YOSYS) -q -l $(HOST_DIR)/ooc/dbf_host_ooc.yosys.log -p "read_slang $(HOST_CELLS) $(HOST_RTL) $(HOST_ETH) \
	  rtl/host/dbf_host.sv tb/unit/hostcmd_dev/dbf_host_ooc.sv --top dbf_host_ooc; \
	  synth_ecp5 -nowidelut -top dbf_host_ooc -json $@; tee -q -o $(HOST_DIR)/ooc/dbf_host_ooc.stat.txt stat"

$(HOST_DIR)/ooc/dbf_host_ooc.report.json: $(HOST_DIR)/ooc/dbf_host_ooc.netlist.json tb/unit/hostcmd_dev/host_ooc.lpf \
  tb/unit/hostcmd_dev/worst_endpoints.py
	ENDPOINT_OUT=$(HOST_DIR)/ooc/dbf_host_ooc.endpoints.txt \
	$(NEXTPNR) --85k --package CABGA554 --speed 7 --placer static --lpf tb/unit/hostcmd_dev/host_ooc.lpf \
	  --timing-allow-fail --seed $(SEED) --json $< --report $@ --log $(HOST_DIR)/ooc/dbf_host_ooc.nextpnr.log \
	  --post-route tb/unit/hostcmd_dev/worst_endpoints.py

host-ooc: $(HOST_DIR)/ooc/dbf_host_core.report.json $(HOST_DIR)/ooc/dbf_host_ooc.report.json
	cat $(HOST_DIR)/ooc/dbf_host_core.endpoints.txt $(HOST_DIR)/ooc/dbf_host_ooc.endpoints.txt
	$(PYTHON) tb/unit/ctrl_dev/ooc_fmax.py --freq $(HOST_OOC_FREQ) $(HOST_DIR)/ooc/dbf_host_core.report.json
	$(PYTHON) tb/unit/ctrl_dev/ooc_fmax.py --freq $(HOST_OOC_FREQ) $(HOST_DIR)/ooc/dbf_host_ooc.report.json
