DWELL_DIR     = $(BUILD)/dwell
MURPHI_DIR    = $(DWELL_DIR)/murphi
MURPHI_MODELS = host_channel dwell_distribution dwell_pipeline
RUMUR        ?= rumur
MODEL_CC     ?= cc
MODEL_TIMEOUT ?= 300

.PHONY: model dwell-model dwell-model-mutants
model: dwell-model

dwell-model: $(addprefix $(MURPHI_DIR)/,$(addsuffix .pass,$(MURPHI_MODELS)))

$(MURPHI_DIR)/%.pass: model/murphi/%.m
	@mkdir -p $(MURPHI_DIR)
	$(RUMUR) --threads 2 --deadlock-detection stuck -o $(MURPHI_DIR)/$*.c $<
	$(MODEL_CC) -O2 -mcx16 -o $(MURPHI_DIR)/$* $(MURPHI_DIR)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MURPHI_DIR)/$* > $(MURPHI_DIR)/$*.log 2>&1 \
	  || { tail -40 $(MURPHI_DIR)/$*.log; exit 1; }
	grep -q "No error found" $(MURPHI_DIR)/$*.log
	grep "states, " $(MURPHI_DIR)/$*.log > $@

# every planted fault must be caught by its model
dwell-model-mutants: model/murphi/mutants.tsv $(addprefix model/murphi/,$(addsuffix .m,$(MURPHI_MODELS)))
	@mkdir -p $(MURPHI_DIR)/mutants
	@status=0; while IFS='	' read -r model name script; do \
	  out=$(MURPHI_DIR)/mutants/$$model-$$name; \
	  sed "$$script" model/murphi/$$model.m > $$out.m; \
	  if cmp -s $$out.m model/murphi/$$model.m; then echo "$$model $$name: sed changed nothing"; status=1; continue; fi; \
	  $(RUMUR) --threads 2 --deadlock-detection stuck -o $$out.c $$out.m && \
	  $(MODEL_CC) -O2 -mcx16 -o $$out $$out.c -lpthread || { echo "$$model $$name: build failed"; status=1; continue; }; \
	  timeout $(MODEL_TIMEOUT) $$out > $$out.log 2>&1; rc=$$?; \
	  if [ $$rc -eq 124 ]; then echo "$$model $$name: time-out"; status=1; \
	  elif grep -q "No error found" $$out.log; then echo "$$model $$name: not caught"; status=1; \
	  else echo "$$model $$name: caught, $$(grep -m1 -A2 -E 'error trace for|violated' $$out.log | tail -1 | sed 's/^[[:space:]]*//; s/^[^ ]*: //')"; fi; \
	done < model/murphi/mutants.tsv; exit $$status

VERILATOR ?= verilator
DWELL_RTL = rtl/dbf_pkg.sv rtl/common/dbf_sync.sv rtl/common/dbf_reset_sync.sv \
            rtl/ctrl/dbf_timebase.sv rtl/ctrl/dbf_align_buffer.sv rtl/ctrl/dbf_align_link.sv \
            rtl/ctrl/dbf_align.sv rtl/ctrl/dbf_dwell.sv rtl/ctrl/dbf_return_lane.sv \
            rtl/ctrl/dbf_proc_regs.sv rtl/ctrl/dbf_regbus_bridge.sv \
            rtl/ctrl/dbf_health_record.sv rtl/ctrl/dbf_ctrl.sv
DWELL_VLT = tb/unit/ctrl_dev/lint.vlt

.PHONY: dwell-lint dwell-test dwell-ooc

dwell-lint:
	$(VERILATOR) --lint-only -Wall $(DWELL_VLT) $(DWELL_RTL) --top-module dbf_ctrl

$(DWELL_DIR)/ooc/dbf_ctrl.json: $(DWELL_RTL)
	@mkdir -p $(@D)
	$(YOSYS) -q -l $(DWELL_DIR)/ooc/yosys.log -p "read_slang $(DWELL_RTL) --top dbf_ctrl; \
	  synth_ecp5 -nowidelut -top dbf_ctrl -json $@; tee -q -o $(DWELL_DIR)/ooc/stat.txt stat"

$(DWELL_DIR)/ooc/report.json: $(DWELL_DIR)/ooc/dbf_ctrl.json
	$(NEXTPNR) --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 133 \
	  --seed $(SEED) --json $< --report $@ --log $(DWELL_DIR)/ooc/nextpnr.log

dwell-ooc: $(DWELL_DIR)/ooc/report.json
	$(PYTHON) tb/unit/ctrl_dev/ooc_fmax.py --freq 133 $<

DWELL_TB_DWELL  = rtl/dbf_pkg.sv rtl/ctrl/dbf_dwell.sv rtl/ctrl/dbf_return_lane.sv tb/unit/ctrl_dev/tb_dwell.sv
DWELL_TB_REGBUS = rtl/dbf_pkg.sv rtl/common/dbf_sync.sv rtl/ctrl/dbf_regbus_bridge.sv \
                  rtl/ctrl/dbf_proc_regs.sv tb/unit/ctrl_dev/tb_regbus.sv

$(DWELL_DIR)/sim/tb_dwell/Vtb_dwell: $(DWELL_VLT) $(DWELL_TB_DWELL)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -j 2 --top-module tb_dwell --Mdir $(@D) \
	  $(DWELL_VLT) $(DWELL_TB_DWELL) > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

$(DWELL_DIR)/sim/tb_health_record/Vtb_health_record: $(DWELL_VLT) rtl/dbf_pkg.sv rtl/ctrl/dbf_health_record.sv \
                                                     tb/unit/ctrl_dev/tb_health_record.sv
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -j 2 --top-module tb_health_record --Mdir $(@D) \
	  $^ > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

$(DWELL_DIR)/sim/tb_regbus/Vtb_regbus: $(DWELL_VLT) $(DWELL_TB_REGBUS)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -j 2 --top-module tb_regbus --Mdir $(@D) \
	  $(DWELL_VLT) $(DWELL_TB_REGBUS) > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# tb_health_record again, on a record unit that holds the done bank of the read's own cycle
# rather than the one word 0 came from
$(DWELL_DIR)/sim/held_now/dbf_health_record.sv: rtl/ctrl/dbf_health_record.sv
	@mkdir -p $(@D)
	sed 's/assign held_next = take ? done_last : held_bank;/assign held_next = take ? done_bank : held_bank;/' $< > $@.tmp
	! cmp -s $< $@.tmp
	mv $@.tmp $@

$(DWELL_DIR)/sim/held_now/Vtb_health_record: $(DWELL_VLT) rtl/dbf_pkg.sv $(DWELL_DIR)/sim/held_now/dbf_health_record.sv \
                                             tb/unit/ctrl_dev/tb_health_record.sv
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -j 2 --top-module tb_health_record --Mdir $(@D) \
	  $^ > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# tb_dwell again, on a package that codes the dwell in use as bits [2:0]
$(DWELL_DIR)/sim/low_bits/dbf_pkg.sv: rtl/dbf_pkg.sv
	@mkdir -p $(@D)
	sed -e '/dwell_code(input/,/endfunction/{/dwell_code(input\|endfunction/!d}' \
	    -e '/dwell_code(input/a\    return seq[2:0];' $< > $@.tmp
	! cmp -s $< $@.tmp
	mv $@.tmp $@

$(DWELL_DIR)/sim/low_bits/Vtb_dwell: $(DWELL_VLT) $(DWELL_DIR)/sim/low_bits/dbf_pkg.sv $(filter-out rtl/dbf_pkg.sv,$(DWELL_TB_DWELL))
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -j 2 --top-module tb_dwell --Mdir $(@D) \
	  $^ > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# the planted runs use a receiver that ignores the in-force mark, a choice
# expected a cycle late, a package with the dwell in use as bits [2:0], a
# bridge check that expects a request to survive a proc reset, a
# TICK_CONTROL read expected saturated, a health record expected across a
# lost frame and a record unit that holds the wrong bank on a word 0 read, and
# each must fail. tb_dwell stops at its first failing test in
# these runs
dwell-test: $(DWELL_DIR)/sim/tb_dwell/Vtb_dwell $(DWELL_DIR)/sim/tb_regbus/Vtb_regbus \
            $(DWELL_DIR)/sim/low_bits/Vtb_dwell $(DWELL_DIR)/sim/tb_health_record/Vtb_health_record \
            $(DWELL_DIR)/sim/held_now/Vtb_health_record
	timeout 120 $(DWELL_DIR)/sim/tb_dwell/Vtb_dwell > $(DWELL_DIR)/sim/tb_dwell/run.log 2>&1 \
	  || { tail -30 $(DWELL_DIR)/sim/tb_dwell/run.log; exit 1; }
	grep -E '^(test|prt_repeats|one_prt|sequence_wrap)' $(DWELL_DIR)/sim/tb_dwell/run.log
	grep -q '^PASS' $(DWELL_DIR)/sim/tb_dwell/run.log
	timeout 300 $(DWELL_DIR)/sim/tb_regbus/Vtb_regbus > $(DWELL_DIR)/sim/tb_regbus/run.log 2>&1 \
	  || { tail -30 $(DWELL_DIR)/sim/tb_regbus/run.log; exit 1; }
	grep '^test ' $(DWELL_DIR)/sim/tb_regbus/run.log
	grep -q '^PASS' $(DWELL_DIR)/sim/tb_regbus/run.log
	timeout 60 $(DWELL_DIR)/sim/tb_health_record/Vtb_health_record > $(DWELL_DIR)/sim/tb_health_record/run.log 2>&1 \
	  || { tail -30 $(DWELL_DIR)/sim/tb_health_record/run.log; exit 1; }
	grep '^test ' $(DWELL_DIR)/sim/tb_health_record/run.log
	grep -q '^PASS' $(DWELL_DIR)/sim/tb_health_record/run.log
	timeout 60 $(DWELL_DIR)/sim/tb_health_record/Vtb_health_record +plant=no_gap > $(DWELL_DIR)/sim/tb_health_record/plant.log 2>&1; \
	  grep -q '^error: gap' $(DWELL_DIR)/sim/tb_health_record/plant.log || { echo "planted health record expectation was not caught"; exit 1; }
	@echo "planted health record expectation caught: $$(grep -m1 '^error: gap' $(DWELL_DIR)/sim/tb_health_record/plant.log)"
	timeout 60 $(DWELL_DIR)/sim/held_now/Vtb_health_record > $(DWELL_DIR)/sim/held_now/run.log 2>&1; \
	  grep -q '^error: complete_before_word0_answer' $(DWELL_DIR)/sim/held_now/run.log \
	  || { echo "health record unit holding the wrong bank was not caught"; exit 1; }
	@echo "planted held bank caught: $$(grep -m1 '^error: complete_before_word0_answer' $(DWELL_DIR)/sim/held_now/run.log)"
	if timeout 120 $(DWELL_DIR)/sim/tb_dwell/Vtb_dwell +plant=apply_any +stop > $(DWELL_DIR)/sim/tb_dwell/plant.log 2>&1; then \
	  echo "receiver applying any message was not caught"; exit 1; fi
	grep -q '^FAIL' $(DWELL_DIR)/sim/tb_dwell/plant.log
	@echo "planted receiver caught: $$(grep -m1 '^error' $(DWELL_DIR)/sim/tb_dwell/plant.log)"
	if timeout 120 $(DWELL_DIR)/sim/tb_dwell/Vtb_dwell +plant=choice_at_12001 +stop > $(DWELL_DIR)/sim/tb_dwell/choice.log 2>&1; then \
	  echo "choice expected a cycle late was not caught"; exit 1; fi
	grep -q '^FAIL' $(DWELL_DIR)/sim/tb_dwell/choice.log
	@echo "planted choice caught: $$(grep -m1 '^error' $(DWELL_DIR)/sim/tb_dwell/choice.log)"
	if timeout 120 $(DWELL_DIR)/sim/low_bits/Vtb_dwell +stop > $(DWELL_DIR)/sim/low_bits/run.log 2>&1; then \
	  echo "dwell in use as bits [2:0] was not caught"; exit 1; fi
	grep -qE '^error: (sequence_wrap: numbers|receiver [0-3] live and reports dwell in use)' $(DWELL_DIR)/sim/low_bits/run.log
	@echo "bits [2:0] caught: $$(grep -m1 -E '^error: (sequence_wrap: numbers|receiver [0-3] live and reports)' $(DWELL_DIR)/sim/low_bits/run.log)"
	if timeout 300 $(DWELL_DIR)/sim/tb_regbus/Vtb_regbus +plant=expect_survive > $(DWELL_DIR)/sim/tb_regbus/plant.log 2>&1; then \
	  echo "planted bridge expectation was not caught"; exit 1; fi
	grep -q '^FAIL' $(DWELL_DIR)/sim/tb_regbus/plant.log
	@echo "planted bridge expectation caught: $$(grep -m1 '^error' $(DWELL_DIR)/sim/tb_regbus/plant.log)"
	if timeout 300 $(DWELL_DIR)/sim/tb_regbus/Vtb_regbus +plant=phase_saturated > $(DWELL_DIR)/sim/tb_regbus/phase.log 2>&1; then \
	  echo "planted TICK_CONTROL expectation was not caught"; exit 1; fi
	grep -q '^FAIL' $(DWELL_DIR)/sim/tb_regbus/phase.log
	@echo "planted TICK_CONTROL expectation caught: $$(grep -m1 '^error' $(DWELL_DIR)/sim/tb_regbus/phase.log)"
