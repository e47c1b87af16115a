CAPTURE_DIR   = $(BUILD)/capture
CAPTURE_RTL   = rtl/dbf_pkg.sv rtl/common/dbf_sync.sv rtl/common/dbf_reset_sync.sv rtl/common/dbf_ebr_512x36.sv \
                rtl/capture/dbf_capture_ebr.sv rtl/capture/dbf_capture_fifo.sv rtl/capture/dbf_capture_taps.sv \
                rtl/capture/dbf_capture_writer.sv rtl/capture/dbf_capture.sv
READOUT_RTL   = rtl/dbf_pkg.sv rtl/common/dbf_sync.sv rtl/common/dbf_reset_sync.sv rtl/common/dbf_skid.sv rtl/common/dbf_ebr_512x36.sv \
                rtl/capture/dbf_capture_ebr.sv \
                rtl/capture/dbf_capture_fifo.sv rtl/capture/dbf_readout_reader.sv rtl/capture/dbf_readout.sv
CAPTURE_CELLS = $(shell $(YOSYS)-config --datdir)/ecp5/cells_bb.v
CAPTURE_ALL   = $(CAPTURE_RTL) rtl/common/dbf_skid.sv rtl/capture/dbf_readout_reader.sv rtl/capture/dbf_readout.sv
CAPTURE_VLT   = rtl/capture/dbf_capture.vlt
CAPTURE_SMOKE = tb/unit/capture_smoke/tb_capture_smoke.sv
CAPTURE_CHECK = tb/unit/capture_smoke/check_smoke.py

.PHONY: capture-lint capture-smoke capture-fault capture-ooc

capture-lint:
	$(VERILATOR) --lint-only -Wall $(CAPTURE_VLT) $(CAPTURE_RTL) -v $(CAPTURE_CELLS) --top-module dbf_capture
	$(VERILATOR) --lint-only -Wall $(CAPTURE_VLT) $(READOUT_RTL) -v $(CAPTURE_CELLS) --top-module dbf_readout

$(CAPTURE_DIR)/smoke/Vtb_capture_smoke: $(CAPTURE_ALL) $(CAPTURE_SMOKE) $(wildcard tb/prims/*.v)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal --top-module tb_capture_smoke --Mdir $(@D) \
	  tb/prims/models.vlt -Itb/prims -y tb/prims $(CAPTURE_ALL) $(CAPTURE_SMOKE) > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

# a clean run and a run with the memory stalled long enough to lose records
capture-smoke: $(CAPTURE_DIR)/smoke/Vtb_capture_smoke
	@set -e; for run in clean loss; do \
	  dir=$(CAPTURE_DIR)/smoke/$$run; rm -rf $$dir; mkdir -p $$dir; \
	  plus=; check=; if [ $$run = loss ]; then plus=+loss; check=--loss; fi; \
	  timeout 600 $< +dir=$$dir $$plus > $$dir/sim.log 2>&1 || { tail -20 $$dir/sim.log; exit 1; }; \
	  grep "^tb_capture_smoke:" $$dir/sim.log; \
	  $(PYTHON) $(CAPTURE_CHECK) --dir $$dir $$check; \
	done

# planted faults: each must make the clean or the loss run of the smoke test fail
capture-fault: $(CAPTURE_DIR)/smoke/Vtb_capture_smoke
	@status=0; number=0; \
	while IFS='|' read -r file edit; do \
	  number=$$((number + 1)); dir=$(CAPTURE_DIR)/fault/$$number; \
	  rm -rf $$dir; mkdir -p $$dir/rtl $$dir/run; cp rtl/capture/*.sv $$dir/rtl/; \
	  sed -i "$$edit" $$dir/rtl/$$file; \
	  if cmp -s rtl/capture/$$file $$dir/rtl/$$file; then echo "fault $$number ($$file): edit did not apply"; status=1; continue; fi; \
	  if ! $(VERILATOR) --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal --top-module tb_capture_smoke --Mdir $$dir/obj \
	       tb/prims/models.vlt -Itb/prims -y tb/prims rtl/dbf_pkg.sv rtl/common/dbf_sync.sv rtl/common/dbf_reset_sync.sv \
	       rtl/common/dbf_skid.sv rtl/common/dbf_ebr_512x36.sv $(addprefix $$dir/rtl/,dbf_capture_ebr.sv dbf_capture_fifo.sv dbf_capture_taps.sv dbf_capture_writer.sv dbf_capture.sv \
	         dbf_readout_reader.sv dbf_readout.sv) $(CAPTURE_SMOKE) > $$dir/build.log 2>&1; then \
	    echo "fault $$number ($$file): does not build"; status=1; continue; fi; \
	  mkdir -p $$dir/loss; \
	  if timeout 600 $$dir/obj/Vtb_capture_smoke +dir=$$dir/run > $$dir/sim.log 2>&1 \
	     && $(PYTHON) $(CAPTURE_CHECK) --dir $$dir/run > $$dir/check.log 2>&1 \
	     && timeout 600 $$dir/obj/Vtb_capture_smoke +dir=$$dir/loss +loss > $$dir/loss_sim.log 2>&1 \
	     && $(PYTHON) $(CAPTURE_CHECK) --dir $$dir/loss --loss > $$dir/loss_check.log 2>&1; then \
	    echo "fault $$number ($$file): not caught"; status=1; \
	  else \
	    echo "fault $$number ($$file): caught, $$(cat $$dir/sim.log $$dir/check.log $$dir/loss_sim.log \
	      $$dir/loss_check.log 2>/dev/null | grep -m1 FAIL)"; fi; \
	done < tb/unit/capture_smoke/faults.txt; exit $$status

# out of context: clk_proc at 133 MHz, clk_sdram and clk_host at 167 MHz, about a third over their clocks;
# nextpnr keeps its report on a miss and ooc_check.py judges each clock
$(CAPTURE_DIR)/ooc/%.netlist.json: $(CAPTURE_ALL)
	@mkdir -p $(@D)
	$(YOSYS) -q -l $(CAPTURE_DIR)/ooc/$*.yosys.log -p "read_slang -v $(CAPTURE_CELLS) $(CAPTURE_ALL) --top $*; \
	  synth_ecp5 -nowidelut -top $*; tee -q -o $(CAPTURE_DIR)/ooc/$*.stat.txt stat; write_json $@"

$(CAPTURE_DIR)/ooc/clocks.lpf:
	@mkdir -p $(@D)
	printf 'FREQUENCY NET "clk_proc" 133 MHz;\nFREQUENCY NET "clk_sdram" 167 MHz;\nFREQUENCY NET "clk_host" 167 MHz;\n' > $@

# the static placer does not legalise the EBRs of dbf_capture (two of its six stay overlapped
# for seeds 1 to 4), so that unit is placed with HeAP
CAPTURE_PLACER_dbf_capture = heap
CAPTURE_PLACER_dbf_readout = static

$(CAPTURE_DIR)/ooc/%.report.json: $(CAPTURE_DIR)/ooc/%.netlist.json $(CAPTURE_DIR)/ooc/clocks.lpf
	timeout 1800 $(NEXTPNR) --85k --package CABGA554 --speed 7 --out-of-context --placer $(CAPTURE_PLACER_$*) \
	  --seed $(SEED) --lpf $(CAPTURE_DIR)/ooc/clocks.lpf --lpf-allow-unconstrained --timing-allow-fail \
	  --json $< --report $@.tmp --log $(CAPTURE_DIR)/ooc/$*.nextpnr.log
	mv $@.tmp $@

capture-ooc: $(CAPTURE_DIR)/ooc/dbf_capture.report.json $(CAPTURE_DIR)/ooc/dbf_readout.report.json
	$(PYTHON) tb/unit/capture_smoke/ooc_check.py clk_proc=133 clk_sdram=167 clk_host=167 -- $^

.SECONDARY: $(CAPTURE_DIR)/ooc/dbf_capture.netlist.json $(CAPTURE_DIR)/ooc/dbf_readout.netlist.json
