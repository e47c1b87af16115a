ETH_DIR   = $(BUILD)/eth
ETH_RTL   = rtl/common/dbf_sync.sv rtl/common/dbf_reset_sync.sv rtl/common/dbf_skid.sv rtl/common/dbf_ebr_512x36.sv \
            rtl/host/dbf_eth_rgmii_rx.sv rtl/host/dbf_eth_rx_reset.sv rtl/host/dbf_eth_mac_rx.sv \
            rtl/host/dbf_eth_ram.sv rtl/host/dbf_eth_rx_fifo.sv rtl/host/dbf_eth_rx.sv rtl/host/dbf_eth_tx.sv \
            rtl/host/dbf_eth_mac_tx.sv rtl/host/dbf_eth_counters.sv rtl/host/dbf_eth.sv
ETH_VLT   = tb/unit/eth_dev/lint.vlt
ETH_PRIMS = tb/prims/IDDRX1F.v tb/prims/ODDRX1F.v tb/prims/PDPW16KD.v
ETH_CELLS = $(shell $(YOSYS)-config --datdir)/ecp5/cells_bb.v
ETH_SIM   = $(VERILATOR) --binary --timing --timescale 1ps/1ps -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style \
            +incdir+tb/prims +incdir+tb/unit/eth_dev
VERILATOR ?= verilator

.PHONY: eth-lint eth-test eth-counters eth-prims eth-ooc

eth-lint:
	$(VERILATOR) --lint-only -Wall $(ETH_VLT) $(ETH_RTL) $(ETH_CELLS) --top-module dbf_eth

$(ETH_DIR)/sim/tb_eth_loop/tb: tb/unit/eth_dev/tb_eth_loop.sv tb/unit/eth_dev/eth_bench.svh $(ETH_RTL) $(ETH_PRIMS)
	@mkdir -p $(@D)
	$(ETH_SIM) --top-module tb_eth_loop --Mdir $(@D) -o tb $(ETH_PRIMS) $(ETH_RTL) $< \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

$(ETH_DIR)/sim/tb_eth_reject/tb: tb/unit/eth_dev/tb_eth_reject.sv tb/unit/eth_dev/eth_bench.svh $(ETH_RTL) $(ETH_PRIMS)
	@mkdir -p $(@D)
	$(ETH_SIM) --top-module tb_eth_reject --Mdir $(@D) -o tb $(ETH_PRIMS) $(ETH_RTL) $< \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# malformed frames, each of which must move only its own receive counter
eth-reject: $(ETH_DIR)/sim/tb_eth_reject/tb
	timeout 300 $< > $(ETH_DIR)/sim/tb_eth_reject/run.log 2>&1 || { tail -30 $(ETH_DIR)/sim/tb_eth_reject/run.log; exit 1; }
	grep -q '^PASS' $(ETH_DIR)/sim/tb_eth_reject/run.log
	@echo "eth-reject: every malformed frame refused and counted under its own counter"

# the same bench on a transmitter whose udp checksum leaves out the low half of each header word
$(ETH_DIR)/sim/planted/dbf_eth_tx.sv: rtl/host/dbf_eth_tx.sv
	@mkdir -p $(@D)
	sed 's/udp_acc <= udp_acc + 27.(step_word\[31:16\]) + 27.(step_word\[15:0\]);/udp_acc <= udp_acc + step_word[31:16];/' $< > $@.tmp
	! cmp -s $< $@.tmp
	mv $@.tmp $@

$(ETH_DIR)/sim/planted/tb: tb/unit/eth_dev/tb_eth_loop.sv tb/unit/eth_dev/eth_bench.svh $(ETH_DIR)/sim/planted/dbf_eth_tx.sv $(ETH_RTL) $(ETH_PRIMS)
	$(ETH_SIM) --top-module tb_eth_loop --Mdir $(@D)/obj -o ../tb $(ETH_PRIMS) \
	  $(filter-out rtl/host/dbf_eth_tx.sv,$(ETH_RTL)) $(ETH_DIR)/sim/planted/dbf_eth_tx.sv $< \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

eth-test: $(ETH_DIR)/sim/tb_eth_loop/tb $(ETH_DIR)/sim/planted/tb
	timeout 300 $(ETH_DIR)/sim/tb_eth_loop/tb > $(ETH_DIR)/sim/tb_eth_loop/run.log 2>&1 \
	  || { tail -30 $(ETH_DIR)/sim/tb_eth_loop/run.log; exit 1; }
	grep -E '^(udp|arp|echo|line rate|full|soft|speed|drop)' $(ETH_DIR)/sim/tb_eth_loop/run.log
	grep -q '^PASS' $(ETH_DIR)/sim/tb_eth_loop/run.log
	if timeout 300 $(ETH_DIR)/sim/planted/tb > $(ETH_DIR)/sim/planted/run.log 2>&1; then \
	  echo "planted udp checksum fault was not caught"; exit 1; fi
	grep -q '^FAIL' $(ETH_DIR)/sim/planted/run.log
	@echo "planted udp checksum fault caught: $$(grep -m1 '^error' $(ETH_DIR)/sim/planted/run.log)"

# the counter ring against a saturating count, from preset values next to both carries,
# and a copy whose high half is never seen full, which must fail
ETH_COUNTERS_PLANT = s/high_full    <= \&ring\[1\]\[31:16\];/high_full    <= 1'b0;/

$(ETH_DIR)/counters/%/tb: tb/unit/eth_dev/tb_eth_counters.sv rtl/host/dbf_eth_counters.sv
	@mkdir -p $(@D)
	if [ $* = planted ]; then sed "$(ETH_COUNTERS_PLANT)" rtl/host/dbf_eth_counters.sv > $(@D)/dbf_eth_counters.sv; \
	  ! cmp -s rtl/host/dbf_eth_counters.sv $(@D)/dbf_eth_counters.sv; \
	else cp rtl/host/dbf_eth_counters.sv $(@D)/dbf_eth_counters.sv; fi
	$(ETH_SIM) --top-module tb_eth_counters --Mdir $(@D)/obj -o ../tb $(@D)/dbf_eth_counters.sv $< \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

eth-counters: $(ETH_DIR)/counters/unit/tb $(ETH_DIR)/counters/planted/tb
	timeout 120 $(ETH_DIR)/counters/unit/tb > $(ETH_DIR)/counters/unit/run.log 2>&1 \
	  || { tail -30 $(ETH_DIR)/counters/unit/run.log; exit 1; }
	grep -q '^PASS' $(ETH_DIR)/counters/unit/run.log
	timeout 120 $(ETH_DIR)/counters/planted/tb > $(ETH_DIR)/counters/planted/run.log 2>&1 || true
	grep -q '^FAIL' $(ETH_DIR)/counters/planted/run.log
	@echo "counters pass; planted high-half fault caught: $$(grep -m1 '^error' $(ETH_DIR)/counters/planted/run.log)"

# the new primitive models and a swapped-edge copy of each, which must fail
ETH_PRIM_SIM = $(VERILATOR) --binary --timing --timescale 1ps/1ps -Wno-PINMISSING -j 2

eth-prims: tb/prims/tests/ddr1_test.sv $(ETH_PRIMS)
	@mkdir -p $(ETH_DIR)/prims
	$(ETH_PRIM_SIM) --Mdir $(ETH_DIR)/prims/ddr1 --top-module ddr1_test -o test tb/prims/models.vlt \
	  -Itb/prims -y tb/prims $< > $(ETH_DIR)/prims/build.log 2>&1 || { tail -30 $(ETH_DIR)/prims/build.log; exit 1; }
	timeout 120 $(ETH_DIR)/prims/ddr1/test > $(ETH_DIR)/prims/run.log 2>&1
	grep 'ddr1_test: passed' $(ETH_DIR)/prims/run.log
	@for edit in 'ODDRX1F.v|s/out    <= D0;/out    <= D1;/' 'IDDRX1F.v|s/q0 <= rise;/q0 <= fall;/'; do \
	  file=$${edit%%|*}; dir=$(ETH_DIR)/prims/$${file%.v}; rm -rf $$dir; mkdir -p $$dir/prims; \
	  cp tb/prims/*.v tb/prims/*.vh tb/prims/models.vlt $$dir/prims/; sed -i "$${edit#*|}" $$dir/prims/$$file; \
	  if cmp -s tb/prims/$$file $$dir/prims/$$file; then echo "$$file: edit did not apply"; exit 1; fi; \
	  $(ETH_PRIM_SIM) --Mdir $$dir/obj --top-module ddr1_test -o test $$dir/prims/models.vlt -I$$dir/prims \
	    -y $$dir/prims $< > $$dir/build.log 2>&1 || { echo "$$file: planted copy does not build"; exit 1; }; \
	  if timeout 120 $$dir/obj/test > $$dir/run.log 2>&1 && grep -q passed $$dir/run.log; then \
	    echo "$$file: planted edge swap not caught"; exit 1; fi; \
	  echo "$$file: planted edge swap caught"; \
	done

# dbf_eth alone for the resource figures, and a harness with the rgmii pins at their sites for timing;
# the report is written even when timing fails, and ooc_check.py passes or fails the run
$(ETH_DIR)/ooc/dbf_eth.stat.txt: $(ETH_RTL)
	@mkdir -p $(@D)
	$(YOSYS) -q -l $(ETH_DIR)/ooc/unit.yosys.log -p "read_slang $(ETH_CELLS) $(ETH_RTL) --top dbf_eth; \
	  synth_ecp5 -nowidelut -top dbf_eth; tee -q -o $@ stat"

$(ETH_DIR)/ooc/dbf_eth_ooc.json: tb/unit/eth_dev/dbf_eth_ooc.sv $(ETH_RTL)
	@mkdir -p $(@D)
	$(YOSYS) -q -l $(ETH_DIR)/ooc/yosys.log -p "read_slang $(ETH_CELLS) $(ETH_RTL) $< --top dbf_eth_ooc; \
	  synth_ecp5 -nowidelut -top dbf_eth_ooc -json $@"

$(ETH_DIR)/ooc/report.json: $(ETH_DIR)/ooc/dbf_eth_ooc.json tb/unit/eth_dev/eth_ooc.lpf tb/unit/hostcmd_dev/worst_endpoints.py
	ENDPOINT_OUT=$(ETH_DIR)/ooc/endpoints.txt \
	$(NEXTPNR) --85k --package CABGA554 --speed 7 --placer static --seed $(SEED) --json $< \
	  --lpf tb/unit/eth_dev/eth_ooc.lpf --timing-allow-fail --report $@ --log $(ETH_DIR)/ooc/nextpnr.log \
	  --post-route tb/unit/hostcmd_dev/worst_endpoints.py

eth-ooc: $(ETH_DIR)/ooc/report.json $(ETH_DIR)/ooc/dbf_eth.stat.txt
	cat $(ETH_DIR)/ooc/endpoints.txt
	$(PYTHON) tb/unit/eth_dev/ooc_check.py --freq 167 --clock clk_host --clock rgmii_rxc \
	  --stat $(ETH_DIR)/ooc/dbf_eth.stat.txt $<
