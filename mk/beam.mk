BEAM_DIR    = $(BUILD)/beam
BEAM_RTL    = rtl/dbf_pkg.sv rtl/common/dbf_ebr_512x36.sv rtl/beam/dbf_beam_ebr.sv rtl/beam/dbf_beam_mult.sv rtl/beam/dbf_beam_engine.sv \
              rtl/beam/dbf_beam_transpose.sv rtl/beam/dbf_beam_feed.sv rtl/beam/dbf_beam.sv
BEAM_VLT    = rtl/beam/dbf_beam.vlt
BEAM_CELLS  = $(shell $(YOSYS)-config --datdir)/ecp5/cells_bb.v
BEAM_TB     = tb/unit/beam_dev/tb_beam.sv
BEAM_MODEL  = tb/unit/beam_dev/beam_model.py
BEAM_SEEDS ?= 1 2
VERILATOR  ?= verilator
IVERILOG   ?= iverilog
VVP        ?= vvp

.PHONY: beam-lint beam-test beam-fourstate beam-ooc beam-mutants

beam-lint:
	$(VERILATOR) --lint-only -Wall $(BEAM_VLT) $(BEAM_RTL) -v $(BEAM_CELLS) --top-module dbf_beam

$(BEAM_DIR)/sim/Vtb_beam: $(BEAM_RTL) $(BEAM_TB) $(wildcard tb/prims/*.v)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal --top-module tb_beam --Mdir $(@D) \
	  tb/prims/models.vlt -Itb/prims -y tb/prims $(BEAM_RTL) $(BEAM_TB) > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

# each seed must pass, and the checker must reject a copy with one flipped bit in each output file
beam-test: $(BEAM_DIR)/sim/Vtb_beam beam-fourstate
	@set -e; for seed in $(BEAM_SEEDS); do \
	  run=$(BEAM_DIR)/run$$seed; rm -rf $$run; \
	  $(PYTHON) $(BEAM_MODEL) gen --dir $$run --seed $$seed; \
	  timeout 600 $< +dir=$$run > $$run/sim.log 2>&1 || { tail -20 $$run/sim.log; exit 1; }; \
	  $(PYTHON) $(BEAM_MODEL) check --dir $$run; \
	done
	@set -e; run=$(BEAM_DIR)/run$(firstword $(BEAM_SEEDS)); \
	for file in writes feed; do \
	  bad=$(BEAM_DIR)/bad_$$file; rm -rf $$bad; cp -r $$run $$bad; \
	  $(PYTHON) $(BEAM_MODEL) flip --dir $$bad --file $$file.txt --line 5000; \
	  if $(PYTHON) $(BEAM_MODEL) check --dir $$bad > $$bad/check.log; then \
	    echo "checker passed a corrupted $$file.txt"; exit 1; fi; \
	  echo "corrupted $$file.txt rejected: $$(grep -m1 FAIL $$bad/check.log)"; \
	done

$(BEAM_DIR)/fourstate/tb_beam.vvp: $(BEAM_RTL) $(BEAM_TB) $(wildcard tb/prims/*.v)
	@mkdir -p $(@D)
	$(IVERILOG) -g2012 -o $@ -y tb/prims -Itb/prims $(BEAM_RTL) $(BEAM_TB) > $(@D)/build.log 2>&1 \
	  || { grep -v "sorry: constant selects" $(@D)/build.log; exit 1; }

# four-state run through the first reads of one line, failing on any unknown control output
beam-fourstate: $(BEAM_DIR)/fourstate/tb_beam.vvp
	rm -rf $(BEAM_DIR)/fourstate/run
	$(PYTHON) $(BEAM_MODEL) gen --quick --dir $(BEAM_DIR)/fourstate/run
	timeout 300 $(VVP) -n $< +dir=$(BEAM_DIR)/fourstate/run > $(BEAM_DIR)/fourstate/run.log 2>&1 \
	  || { tail -5 $(BEAM_DIR)/fourstate/run.log; exit 1; }
	grep "^tb_beam:" $(BEAM_DIR)/fourstate/run.log

$(BEAM_DIR)/ooc/dbf_beam.json: $(BEAM_RTL)
	@mkdir -p $(@D)
	$(YOSYS) -q -l $(BEAM_DIR)/ooc/yosys.log -p "read_slang -v $(BEAM_CELLS) $(BEAM_RTL) --top dbf_beam; \
	  synth_ecp5 -nowidelut -top dbf_beam -json $@; tee -q -o $(BEAM_DIR)/ooc/stat.txt stat"

$(BEAM_DIR)/ooc/report.json: $(BEAM_DIR)/ooc/dbf_beam.json
	$(NEXTPNR) --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 133 \
	  --seed $(SEED) --json $< --report $@.tmp --log $(BEAM_DIR)/ooc/nextpnr.log
	mv $@.tmp $@

beam-ooc: $(BEAM_DIR)/ooc/report.json
	$(PYTHON) tb/unit/beam_dev/beam_ooc_check.py $< $(BEAM_DIR)/ooc/stat.txt

# every planted fault in the RTL must make the development test fail
beam-mutants: $(BEAM_DIR)/run$(firstword $(BEAM_SEEDS))/case.json
	@passed=0; failed=0; number=0; \
	while IFS='|' read -r file edit; do \
	  number=$$((number + 1)); dir=$(BEAM_DIR)/mutants/$$number; \
	  rm -rf $$dir; mkdir -p $$dir/rtl; cp rtl/beam/*.sv $$dir/rtl/; \
	  sed -i "$$edit" $$dir/rtl/$$file; \
	  if cmp -s rtl/beam/$$file $$dir/rtl/$$file; then \
	    failed=$$((failed + 1)); echo "FAIL mutant $$number ($$file): edit did not apply"; continue; fi; \
	  if ! $(VERILATOR) --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal --top-module tb_beam --Mdir $$dir/obj \
	       tb/prims/models.vlt -Itb/prims -y tb/prims rtl/dbf_pkg.sv rtl/common/dbf_ebr_512x36.sv $(addprefix $$dir/rtl/,$(notdir $(filter rtl/beam/%,$(BEAM_RTL)))) \
	       $(BEAM_TB) > $$dir/build.log 2>&1; then \
	    failed=$$((failed + 1)); echo "FAIL mutant $$number ($$file): does not build"; continue; fi; \
	  cp -r $(BEAM_DIR)/run$(firstword $(BEAM_SEEDS)) $$dir/run; rm -f $$dir/run/writes.txt $$dir/run/feed.txt; \
	  timeout 600 $$dir/obj/Vtb_beam +dir=$$dir/run > $$dir/sim.log 2>&1; \
	  if $(PYTHON) $(BEAM_MODEL) check --dir $$dir/run > $$dir/check.log 2>&1; then \
	    failed=$$((failed + 1)); echo "FAIL mutant $$number ($$file) not caught"; \
	  else \
	    passed=$$((passed + 1)); echo "PASS mutant $$number ($$file) caught: $$(tail -1 $$dir/check.log)"; fi; \
	done < tb/unit/beam_dev/mutants.txt; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
