SDRAM_DIR   = $(BUILD)/sdram
SDRAM_RTL   = rtl/dbf_pkg.sv rtl/common/dbf_sync.sv rtl/ctrl/dbf_regbus_bridge.sv \
              rtl/capture/dbf_sdram_ctrl.sv rtl/capture/dbf_sdram_test.sv rtl/capture/dbf_sdram_core.sv \
              rtl/capture/dbf_sdram_io.sv rtl/capture/dbf_sdram.sv
SDRAM_VLT   = tb/unit/sdram_dev/lint.vlt
SDRAM_CELLS = $(shell $(YOSYS)-config --datdir)/ecp5/cells_bb.v
# I/O register cells that cells_bb.v lacks, read as black boxes for synthesis
SDRAM_IO_CELLS = tb/prims/OFS1P3DX.v tb/prims/OFS1P3BX.v tb/prims/IFS1P3DX.v tb/prims/BB.v
SDRAM_TB    = tb/unit/sdram_dev/tb_sdram_memory.sv tb/unit/sdram_dev/tb_sdram_smoke.sv
SDRAM_SIM   = $(VERILATOR) --binary --timing --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
              tb/prims/models.vlt -Itb/prims -y tb/prims --top-module tb_sdram_smoke -o tb
SDRAM_FREQ ?= 167
VERILATOR  ?= verilator

.PHONY: sdram-lint sdram-prims sdram-smoke sdram-ooc sdram-reset

sdram-lint:
	$(VERILATOR) --lint-only -Wall --timescale 1ps/1ps tb/prims/models.vlt $(SDRAM_VLT) $(SDRAM_CELLS) \
	  -Itb/prims -y tb/prims $(SDRAM_RTL) --top-module dbf_sdram

# the I/O cell models, then each planted fault of the list must fail the test
sdram-prims: tb/prims/tests/io_register_test.sv tb/unit/sdram_dev/prim_mutants.txt
	@rm -rf $(SDRAM_DIR)/prims && mkdir -p $(SDRAM_DIR)/prims
	$(VERILATOR) --binary --timing --timescale 1ps/1ps -Wno-PINMISSING -j 2 --Mdir $(SDRAM_DIR)/prims/obj \
	  --top-module io_register_test -o test tb/prims/models.vlt -Itb/prims -y tb/prims $< \
	  > $(SDRAM_DIR)/prims/build.log 2>&1 || { tail -20 $(SDRAM_DIR)/prims/build.log; exit 1; }
	timeout 60 $(SDRAM_DIR)/prims/obj/test > $(SDRAM_DIR)/prims/run.log 2>&1 || { tail -20 $(SDRAM_DIR)/prims/run.log; exit 1; }
	grep '^io_register_test: passed' $(SDRAM_DIR)/prims/run.log
	@status=0; number=0; while IFS='|' read -r file edit; do \
	  number=$$((number + 1)); dir=$(SDRAM_DIR)/prims/mutant$$number; mkdir -p $$dir/prims; \
	  cp tb/prims/*.v tb/prims/*.vh tb/prims/models.vlt $$dir/prims/; sed -i "$$edit" $$dir/prims/$$file; \
	  if cmp -s tb/prims/$$file $$dir/prims/$$file; then echo "mutant $$number ($$file): edit did not apply"; status=1; continue; fi; \
	  $(VERILATOR) --binary --timing --timescale 1ps/1ps -Wno-PINMISSING -j 2 --Mdir $$dir/obj --top-module io_register_test \
	    -o test $$dir/prims/models.vlt -I$$dir/prims -y $$dir/prims $< > $$dir/build.log 2>&1 \
	    || { echo "mutant $$number ($$file): does not build"; status=1; continue; }; \
	  if timeout 60 $$dir/obj/test > $$dir/run.log 2>&1 && grep -q 'passed' $$dir/run.log; then \
	    echo "mutant $$number ($$file): not caught"; status=1; \
	  else echo "mutant $$number ($$file): caught, $$(grep -m1 FAIL $$dir/run.log)"; fi; \
	done < tb/unit/sdram_dev/prim_mutants.txt; exit $$status

$(SDRAM_DIR)/sim/smoke/tb: $(SDRAM_RTL) $(SDRAM_TB)
	@mkdir -p $(@D)
	$(SDRAM_SIM) --Mdir $(@D) $(SDRAM_RTL) $(SDRAM_TB) > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# runs that must pass: nominal board round trip and both ends of the budget, and a data
# bit stuck at 1 that the memory test must find at the expected words. Runs
# that must fail: a round trip outside the read window, and each planted RTL
# fault of mutants.tsv
sdram-smoke: $(SDRAM_DIR)/sim/smoke/tb tb/unit/sdram_dev/mutants.tsv sdram-reset
	@status=0; dir=$(SDRAM_DIR)/sim; \
	for run in nominal:+round_ps=4100 fast:+round_ps=2900 slow:+round_ps=5200 stuck:+stuck_bit=5; do \
	  name=$${run%%:*}; args=$${run#*:}; \
	  if timeout 300 $$dir/smoke/tb $$args > $$dir/$$name.log 2>&1 && grep -q '^PASS tb_sdram_smoke' $$dir/$$name.log; then \
	    echo "PASS $$name: $$(grep -m1 '^memory test' $$dir/$$name.log)"; \
	  else echo "FAIL $$name"; tail -10 $$dir/$$name.log; status=1; fi; \
	done; \
	grep -h -E '^(init done|refreshes|longest|sequential|readout)' $$dir/nominal.log; \
	if timeout 300 $$dir/smoke/tb +round_ps=1000 > $$dir/early.log 2>&1 || ! grep -q '^PASS' $$dir/early.log; then \
	  if grep -q '^FAIL tb_sdram_smoke' $$dir/early.log; then echo "PASS read window missed is caught: $$(grep -m1 '^error' $$dir/early.log)"; \
	  else echo "FAIL read window run did not finish"; status=1; fi; \
	else echo "FAIL read window missed is not caught"; status=1; fi; \
	while IFS='	' read -r name file edit; do \
	  mdir=$$dir/mutant/$$name; mkdir -p $$mdir; \
	  sources=""; for f in $(SDRAM_RTL); do \
	    if [ "$$f" = "$$file" ]; then sed "$$edit" $$f > $$mdir/$$(basename $$f); sources="$$sources $$mdir/$$(basename $$f)"; \
	    else sources="$$sources $$f"; fi; done; \
	  if cmp -s $$file $$mdir/$$(basename $$file); then echo "FAIL mutant $$name: edit did not apply"; status=1; continue; fi; \
	  $(SDRAM_SIM) --Mdir $$mdir/obj $$sources $(SDRAM_TB) > $$mdir/build.log 2>&1 \
	    || { echo "FAIL mutant $$name: does not build"; status=1; continue; }; \
	  timeout 300 $$mdir/obj/tb +stuck_bit=5 > $$mdir/stuck.log 2>&1; \
	  timeout 300 $$mdir/obj/tb > $$mdir/run.log 2>&1; \
	  if grep -q '^PASS' $$mdir/run.log && grep -q '^PASS' $$mdir/stuck.log; then echo "FAIL mutant $$name: not caught"; status=1; \
	  elif ! grep -q '^FAIL tb_sdram_smoke' $$mdir/run.log $$mdir/stuck.log; then echo "FAIL mutant $$name: run did not finish"; status=1; \
	  else echo "PASS mutant $$name caught: $$(grep -h -m1 -E '^(memory )?error' $$mdir/run.log $$mdir/stuck.log | head -1)"; fi; \
	done < tb/unit/sdram_dev/mutants.tsv; \
	exit $$status

# core out of context at SDRAM_FREQ, then the whole unit placed on its pins at
# 125 MHz to check that every I/O register lands in the I/O logic. The other
# ports of the unit are placed on free pins by nextpnr, so their paths say
# nothing about the design
$(SDRAM_DIR)/ooc/core.json: $(SDRAM_RTL) $(SDRAM_IO_CELLS)
	@mkdir -p $(@D)
	$(YOSYS) -q -l $(SDRAM_DIR)/ooc/core.yosys.log -p "read_verilog -lib $(SDRAM_IO_CELLS); \
	  read_slang $(SDRAM_CELLS) $(SDRAM_RTL) --top dbf_sdram_core; \
	  synth_ecp5 -nowidelut -top dbf_sdram_core -json $@; tee -q -o $(SDRAM_DIR)/ooc/core.stat.txt stat"

$(SDRAM_DIR)/ooc/core.report.json: $(SDRAM_DIR)/ooc/core.json
	$(NEXTPNR) --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq $(SDRAM_FREQ) \
	  --seed $(SEED) --json $< --report $@ --log $(SDRAM_DIR)/ooc/core.nextpnr.log

$(SDRAM_DIR)/ooc/pins.lpf: constraints/pins.lpf
	@mkdir -p $(@D)
	grep -E '"sdram_' $< > $@
	echo 'FREQUENCY PORT "clk_sdram" 125 MHZ;' >> $@
	echo 'FREQUENCY PORT "sdram_pin_clk" 125 MHZ;' >> $@
	echo 'FREQUENCY PORT "clk_host" 125 MHZ;' >> $@

$(SDRAM_DIR)/ooc/unit.json: $(SDRAM_RTL) $(SDRAM_IO_CELLS)
	@mkdir -p $(@D)
	$(YOSYS) -q -l $(SDRAM_DIR)/ooc/unit.yosys.log -p "read_verilog -lib $(SDRAM_IO_CELLS); \
	  read_slang $(SDRAM_CELLS) $(SDRAM_RTL) --top dbf_sdram; \
	  synth_ecp5 -nowidelut -top dbf_sdram -json $@; tee -q -o $(SDRAM_DIR)/ooc/unit.stat.txt stat"

$(SDRAM_DIR)/ooc/unit.report.json: $(SDRAM_DIR)/ooc/unit.json $(SDRAM_DIR)/ooc/pins.lpf
	$(NEXTPNR) --85k --package CABGA554 --speed 7 --placer static --seed $(SEED) --json $< \
	  --lpf $(SDRAM_DIR)/ooc/pins.lpf --lpf-allow-unconstrained --report $@ --log $(SDRAM_DIR)/ooc/unit.nextpnr.log

sdram-ooc: $(SDRAM_DIR)/ooc/core.report.json $(SDRAM_DIR)/ooc/unit.report.json
	$(PYTHON) tb/unit/sdram_dev/ooc_summary.py --freq $(SDRAM_FREQ) --core $(SDRAM_DIR)/ooc/core.report.json \
	  --core-stat $(SDRAM_DIR)/ooc/core.stat.txt --unit $(SDRAM_DIR)/ooc/unit.report.json \
	  --unit-log $(SDRAM_DIR)/ooc/unit.nextpnr.log --unit-json $(SDRAM_DIR)/ooc/unit.json

# soft reset of the sdram domain against the memory model: idle, in a write burst, in a read burst and
# beside traffic; then each planted fault of reset_mutants.tsv must make the run fail
SDRAM_RESET_SIM = $(VERILATOR) --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O2 tb/prims/models.vlt \
                  tb/models/models.vlt -Itb/prims -y tb/prims --top-module tb_sdram_reset -o tb
SDRAM_RESET_TB  = tb/models/sdram_model.sv tb/unit/sdram_dev/tb_sdram_reset.sv

$(SDRAM_DIR)/reset/tb: $(SDRAM_RTL) $(SDRAM_RESET_TB)
	@mkdir -p $(@D)
	$(SDRAM_RESET_SIM) --Mdir $(@D) $(SDRAM_RTL) $(SDRAM_RESET_TB) > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

sdram-reset: $(SDRAM_DIR)/reset/tb tb/unit/sdram_dev/reset_mutants.tsv
	@status=0; dir=$(SDRAM_DIR)/reset; \
	if timeout 600 $$dir/tb > $$dir/run.log 2>&1 && grep -q '^PASS tb_sdram_reset' $$dir/run.log; then \
	  echo "PASS soft reset"; grep -E '^(init done|idle reset|write reset|read reset|[0-9]+ soft resets|longest)' $$dir/run.log; \
	else echo "FAIL soft reset"; grep -m10 -E 'error|FAIL' $$dir/run.log; status=1; fi; \
	while IFS='	' read -r name file edit; do \
	  mdir=$$dir/mutant/$$name; mkdir -p $$mdir; sources=""; \
	  for f in $(SDRAM_RTL); do \
	    if [ "$$f" = "$$file" ]; then sed "$$edit" $$f > $$mdir/$$(basename $$f); sources="$$sources $$mdir/$$(basename $$f)"; \
	    else sources="$$sources $$f"; fi; done; \
	  if cmp -s $$file $$mdir/$$(basename $$file); then echo "FAIL mutant $$name: edit did not apply"; status=1; continue; fi; \
	  $(SDRAM_RESET_SIM) --Mdir $$mdir/obj $$sources $(SDRAM_RESET_TB) > $$mdir/build.log 2>&1 \
	    || { echo "FAIL mutant $$name: does not build"; status=1; continue; }; \
	  timeout 600 $$mdir/obj/tb > $$mdir/run.log 2>&1; \
	  if grep -q '^PASS' $$mdir/run.log; then echo "FAIL mutant $$name: not caught"; status=1; \
	  elif ! grep -q '^FAIL tb_sdram_reset' $$mdir/run.log; then echo "FAIL mutant $$name: run did not finish"; status=1; \
	  else echo "PASS mutant $$name caught: $$(grep -m1 -E 'error' $$mdir/run.log | sed 's/^ *//')"; fi; \
	done < tb/unit/sdram_dev/reset_mutants.tsv; \
	exit $$status
