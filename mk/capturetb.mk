CAPTURETB_DIR    = $(BUILD)/capturetb
CAPTURETB_VLT    = tb/models/models.vlt tb/unit/capture_dev/lint.vlt
CAPTURETB_VFLAGS = --binary --timing --timescale 1ns/1ps -Wall -j $(CAPTURETB_JOBS)
SDRAM_MODEL      = tb/models/sdram_model.sv

.PHONY: sdram-model-lint sdram-model-test sdram-unit sdram-read-window sdram-mutants sdram-memtest-full \
        capture-unit capture-mutants capture-full

# the model and its bench alone, then the other benches with the RTL, failing on a warning in a bench file
sdram-model-lint:
	$(VERILATOR) --lint-only -Wall --timing $(CAPTURETB_VLT) $(SDRAM_MODEL) --top-module sdram_model
	$(VERILATOR) --lint-only -Wall --timing --timescale 1ns/1ps $(CAPTURETB_VLT) $(SDRAM_MODEL) \
	  tb/unit/capture_dev/tb_sdram_model.sv --top-module tb_sdram_model
	@mkdir -p $(CAPTURETB_DIR); for bench in tb_sdram_unit tb_capture_unit; do \
	  full=""; [ $$bench = tb_capture_unit ] && full=-GFULL=1; \
	  $(VERILATOR) --lint-only -Wall -Wno-fatal --timing --timescale 1ns/1ps tb/prims/models.vlt $(CAPTURETB_VLT) \
	    -Itb/prims -y tb/prims $(CAPTURE_UNIT_RTL) $(wildcard rtl/capture/*.sv) tb/unit/capture_dev/$$bench.sv \
	    --top-module $$bench $$full > $(CAPTURETB_DIR)/$$bench.lint 2>&1; \
	  if grep -E '^%(Warning|Error)[^:]*: tb/(models|unit/capture_dev)/' $(CAPTURETB_DIR)/$$bench.lint; then exit 1; fi; \
	  if grep -q '^%Error' $(CAPTURETB_DIR)/$$bench.lint; then grep -m5 '^%Error' $(CAPTURETB_DIR)/$$bench.lint; exit 1; fi; \
	  echo "$$bench: no warning in the bench"; \
	done

# model alone: one legal run with data checks, then one run per check that must fail
SDRAM_MODEL_CASES = t_rcd t_rp t_ras t_ras_max t_rc t_rrd t_wr t_mrd t_rfc t_ccd read_idle write_idle \
                    activate_active refresh_active precharge_auto auto_interrupt missed_refresh \
                    missed_refresh_row init_early init_no_precharge init_no_mode init_one_refresh \
                    mode_latency clock_period setup hold data_setup contention
SDRAM_MODEL_ARGS_t_ras_max          = +sdram_refresh_slack=-1
SDRAM_MODEL_ARGS_t_rc               = +sdram_t_rc=80
SDRAM_MODEL_ARGS_t_ccd              = +sdram_t_ccd=2
SDRAM_MODEL_ARGS_missed_refresh_row = +sdram_refresh_slack=-1 +sdram_t_ref=50000

$(CAPTURETB_DIR)/model/Vtb_sdram_model: $(CAPTURETB_VLT) $(SDRAM_MODEL) tb/unit/capture_dev/tb_sdram_model.sv
	@mkdir -p $(@D)
	$(VERILATOR) $(CAPTURETB_VFLAGS) --top-module tb_sdram_model --Mdir $(@D) $^ > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

sdram-model-test: $(CAPTURETB_DIR)/model/Vtb_sdram_model
	@dir=$(CAPTURETB_DIR)/model; passed=0; failed=0; \
	if timeout 60 $$dir/Vtb_sdram_model +case=legal > $$dir/legal.log 2>&1 && grep -q '^PASS legal' $$dir/legal.log; then \
	  passed=$$((passed + 1)); echo "PASS legal: $$(grep '^model errors' $$dir/legal.log)"; \
	else failed=$$((failed + 1)); echo "FAIL legal"; tail -20 $$dir/legal.log; fi; \
	if timeout 60 $$dir/Vtb_sdram_model +case=legal +sdram_stuck=8492040,5,1 > $$dir/stuck.log 2>&1; \
	   grep -q 'mismatch: bank 1 column 8 word 0 byte 0' $$dir/stuck.log && grep -q '^FAIL legal' $$dir/stuck.log; then \
	  passed=$$((passed + 1)); echo "PASS stuck bit found: $$(grep -m1 mismatch $$dir/stuck.log | sed 's/^ *//')"; \
	else failed=$$((failed + 1)); echo "FAIL stuck bit not found"; tail -5 $$dir/stuck.log; fi; \
	for c in $(SDRAM_MODEL_CASES); do \
	  args=""; \
	  case $$c in t_ras_max) args="$(SDRAM_MODEL_ARGS_t_ras_max)";; t_rc) args="$(SDRAM_MODEL_ARGS_t_rc)";; \
	    t_ccd) args="$(SDRAM_MODEL_ARGS_t_ccd)";; missed_refresh_row) args="$(SDRAM_MODEL_ARGS_missed_refresh_row)";; esac; \
	  timeout 60 $$dir/Vtb_sdram_model +case=$$c $$args > $$dir/$$c.log 2>&1; \
	  if grep -q "^PASS $$c caught" $$dir/$$c.log; then \
	    passed=$$((passed + 1)); echo "PASS $$c: $$(grep -m1 ' error ' $$dir/$$c.log | sed 's/^ *//')"; \
	  else failed=$$((failed + 1)); echo "FAIL $$c"; tail -5 $$dir/$$c.log; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# controller with two memories
CAPTURETB_JOBS     ?= 2
CAPTURETB_SIM_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(CAPTURETB_JOBS) -CFLAGS -O2 tb/prims/models.vlt $(CAPTURETB_VLT) \
                      -Itb/prims -y tb/prims
SDRAM_UNIT_RTL = rtl/dbf_pkg.sv rtl/common/dbf_sync.sv rtl/common/dbf_reset_sync.sv rtl/ctrl/dbf_regbus_bridge.sv
SDRAM_UNIT_TB  = $(SDRAM_MODEL) tb/unit/capture_dev/tb_sdram_unit.sv
# assumed board: 1 ns of clock flight to the memories and 3 ns of data flight back
SDRAM_BOARD    = +clock_flight=1.0 +sdram_t_board=3.0
SDRAM_UNIT_TESTS = sequential:16384: random:40000: write_rate:40000: row_miss:4096: stream:20000: memtest:20000: \
                   memtest:20000:+stuck_word=1A2B3C5+stuck_bit=21 memtest:4096:+stuck_word=0000013+stuck_bit=6

$(CAPTURETB_DIR)/unit/Vtb_sdram_unit: $(CAPTURETB_VLT) $(SDRAM_UNIT_RTL) $(wildcard rtl/capture/dbf_sdram*.sv) $(SDRAM_UNIT_TB)
	@mkdir -p $(@D)
	$(VERILATOR) $(CAPTURETB_SIM_FLAGS) --top-module tb_sdram_unit --Mdir $(@D) \
	  $(SDRAM_UNIT_RTL) $(wildcard rtl/capture/dbf_sdram*.sv) $(SDRAM_UNIT_TB) > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

sdram-unit: $(CAPTURETB_DIR)/unit/Vtb_sdram_unit
	@dir=$(CAPTURETB_DIR)/unit; passed=0; failed=0; number=0; \
	for t in $(SDRAM_UNIT_TESTS); do \
	  name=$${t%%:*}; rest=$${t#*:}; count=$${rest%%:*}; args=$$(echo "$${rest#*:}" | sed 's/+/ +/g'); \
	  number=$$((number + 1)); log=$$dir/run$$number.log; \
	  timeout 900 $$dir/Vtb_sdram_unit +test=$$name +records=$$count $$args $(SDRAM_BOARD) > $$log 2>&1; \
	  if grep -q "^PASS $$name" $$log; then passed=$$((passed + 1)); echo "PASS $$name $$count$$args"; \
	  else failed=$$((failed + 1)); echo "FAIL $$name $$count$$args"; grep -m10 'error' $$log; fi; \
	  grep -E '^(sequential|write rate|read rate|row misses|streaming|records|memory test|planted|longest)' $$log; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# the memory test over all 4,194,304 records, both polarities, about half a second of memory time
sdram-memtest-full: $(CAPTURETB_DIR)/unit/Vtb_sdram_unit
	@start=$$(date +%s); \
	timeout 7200 $(CAPTURETB_DIR)/unit/Vtb_sdram_unit +test=memtest +records=4194304 $(SDRAM_BOARD) \
	  > $(CAPTURETB_DIR)/unit/memtest_full.log 2>&1; \
	echo "wall time $$(( $$(date +%s) - start )) s"; \
	grep -E '^(memory test|records)|error' $(CAPTURETB_DIR)/unit/memtest_full.log | head -20; \
	grep -q '^PASS memtest' $(CAPTURETB_DIR)/unit/memtest_full.log

# read window: the round trip of the board that the read capture tolerates
sdram-read-window: $(CAPTURETB_DIR)/unit/Vtb_sdram_unit
	@dir=$(CAPTURETB_DIR)/unit; \
	for back in 0.0 0.5 1.0 1.5 2.0 2.5 3.0 3.5 4.0 4.5 5.0 5.5 6.0 6.5 7.0 7.5 8.0; do \
	  timeout 60 $$dir/Vtb_sdram_unit +test=sequential +records=256 +clock_flight=1.0 +sdram_t_board=$$back > $$dir/window.log 2>&1; \
	  echo "clock flight 1.0 ns, data flight $$back ns: $$(grep -m1 -oE '^(PASS|FAIL)' $$dir/window.log)"; \
	done

# every planted controller fault must make the model or the data check fail
sdram-mutants: tb/unit/capture_dev/sdram_mutants.tsv $(CAPTURETB_VLT) $(SDRAM_UNIT_RTL) $(SDRAM_UNIT_TB)
	@passed=0; failed=0; \
	while IFS='	' read -r name file edit expect extra; do \
	  dir=$(CAPTURETB_DIR)/mutants/$$name; rm -rf $$dir; mkdir -p $$dir/rtl; \
	  cp rtl/capture/dbf_sdram*.sv $$dir/rtl/; \
	  sed -i "$$edit" $$dir/rtl/$$file; \
	  if cmp -s rtl/capture/$$file $$dir/rtl/$$file; then failed=$$((failed + 1)); echo "FAIL $$name: edit did not apply"; continue; fi; \
	  if ! $(VERILATOR) $(CAPTURETB_SIM_FLAGS) --top-module tb_sdram_unit --Mdir $$dir/obj \
	       $(SDRAM_UNIT_RTL) $$dir/rtl/dbf_sdram*.sv $(SDRAM_UNIT_TB) > $$dir/build.log 2>&1; then \
	    failed=$$((failed + 1)); echo "FAIL $$name: does not build"; continue; fi; \
	  timeout 900 $$dir/obj/Vtb_sdram_unit $$extra +test=mixed +records=3000 $(SDRAM_BOARD) > $$dir/run.log 2>&1; \
	  if grep -q '^PASS' $$dir/run.log; then failed=$$((failed + 1)); echo "FAIL $$name: not caught"; \
	  else \
	    first=$$(grep -m1 -E ' error' $$dir/run.log | sed 's/^ *//'); \
	    case "$$expect" in data) hit=$$(echo "$$first" | grep -c 'error: record');; \
	      *) hit=$$(echo "$$first" | grep -c "error $$expect");; esac; \
	    if [ "$$hit" -ne 0 ]; then passed=$$((passed + 1)); echo "PASS $$name caught: $$first"; \
	    else failed=$$((failed + 1)); echo "FAIL $$name: failed, but not first by $$expect: $$first"; fi; \
	  fi; \
	done < tb/unit/capture_dev/sdram_mutants.tsv; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# capture unit against a write port that behaves as the controller's port
# every bench configuration elaborates the controller, the memories and the readout
CAPTURE_UNIT_RTL = rtl/dbf_pkg.sv rtl/common/dbf_sync.sv rtl/common/dbf_reset_sync.sv rtl/common/dbf_skid.sv rtl/common/dbf_ebr_512x36.sv rtl/ctrl/dbf_regbus_bridge.sv \
                   $(SDRAM_MODEL)
CAPTURE_UNIT_TESTS = capture:one_shot: capture:one_shot:+length=1 capture:one_shot:+length=100+compressed_taps \
                     capture:one_shot:+sample_taps capture:stop_dwell: capture:trigger: capture:loss:+stall=12 \
                     capture:one_shot:+length=0 capture:one_shot:+length=2000+sample_taps capture:disarm: \
                     capture_small:ring_wrap: capture_small:full:

$(CAPTURETB_DIR)/capture/Vtb_capture_unit: $(CAPTURETB_VLT) $(CAPTURE_UNIT_RTL) $(wildcard rtl/capture/*.sv) \
                                           tb/unit/capture_dev/tb_capture_unit.sv
	@mkdir -p $(@D)
	$(VERILATOR) $(CAPTURETB_SIM_FLAGS) --top-module tb_capture_unit --Mdir $(@D) \
	  $(CAPTURE_UNIT_RTL) $(wildcard rtl/capture/*.sv) tb/unit/capture_dev/tb_capture_unit.sv \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

capture-unit: $(CAPTURETB_DIR)/capture/Vtb_capture_unit $(CAPTURETB_DIR)/capture_small/Vtb_capture_unit
	@passed=0; failed=0; number=0; \
	for t in $(CAPTURE_UNIT_TESTS); do \
	  bench=$${t%%:*}; rest=$${t#*:}; name=$${rest%%:*}; args=$$(echo "$${rest#*:}" | sed 's/+/ +/g'); \
	  number=$$((number + 1)); log=$(CAPTURETB_DIR)/$$bench/run$$number.log; \
	  timeout 600 $(CAPTURETB_DIR)/$$bench/Vtb_capture_unit +test=$$name $$args > $$log 2>&1; \
	  if grep -q "^PASS $$name" $$log; then passed=$$((passed + 1)); echo "PASS $$bench $$name$$args"; \
	  else failed=$$((failed + 1)); echo "FAIL $$bench $$name$$args"; grep -m10 'error' $$log; fi; \
	  grep -E '^(CAPTURE_STATUS|lines)' $$log; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# the same bench over a memory of 6,000 records, to wrap and fill it
$(CAPTURETB_DIR)/capture_small/Vtb_capture_unit: $(CAPTURETB_VLT) $(CAPTURE_UNIT_RTL) $(wildcard rtl/capture/*.sv) \
                                                 tb/unit/capture_dev/tb_capture_unit.sv
	@mkdir -p $(@D)
	$(VERILATOR) $(CAPTURETB_SIM_FLAGS) --top-module tb_capture_unit -GMEMORY_RECORDS=6000 --Mdir $(@D) \
	  $(CAPTURE_UNIT_RTL) $(wildcard rtl/capture/*.sv) tb/unit/capture_dev/tb_capture_unit.sv \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# capture, SDRAM controller, two memories and readout together. CAPTURE_FULL_RECORDS sets the memory
# the capture uses: 20,000 records (16 lines, about a minute) by default, 4194304 for the whole memory
CAPTURE_FULL_RECORDS ?= 20000
CAPTURE_FULL_DIR = $(CAPTURETB_DIR)/capture_full_$(CAPTURE_FULL_RECORDS)
CAPTURE_FULL_RTL = rtl/dbf_pkg.sv rtl/common/dbf_sync.sv rtl/common/dbf_reset_sync.sv rtl/common/dbf_skid.sv rtl/common/dbf_ebr_512x36.sv rtl/ctrl/dbf_regbus_bridge.sv \
                   $(wildcard rtl/capture/*.sv)

$(CAPTURE_FULL_DIR)/Vtb_capture_unit: $(CAPTURETB_VLT) $(CAPTURE_FULL_RTL) $(SDRAM_MODEL) tb/unit/capture_dev/tb_capture_unit.sv
	@mkdir -p $(@D)
	$(VERILATOR) $(CAPTURETB_SIM_FLAGS) --top-module tb_capture_unit -GMEMORY_RECORDS=$(CAPTURE_FULL_RECORDS) -GFULL=1 \
	  --Mdir $(@D) $(CAPTURE_FULL_RTL) $(SDRAM_MODEL) tb/unit/capture_dev/tb_capture_unit.sv \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

capture-full: $(CAPTURE_FULL_DIR)/Vtb_capture_unit
	@start=$$(date +%s); \
	timeout 14400 $(CAPTURE_FULL_DIR)/Vtb_capture_unit +test=full_memory > $(CAPTURE_FULL_DIR)/run.log 2>&1; \
	echo "wall time $$(( $$(date +%s) - start )) s"; \
	grep -E '^(CAPTURE_STATUS|lines|[0-9]+ datagrams)|capture stopped' $(CAPTURE_FULL_DIR)/run.log; \
	grep -m10 'error' $(CAPTURE_FULL_DIR)/run.log; \
	grep -q '^PASS full_memory' $(CAPTURE_FULL_DIR)/run.log

# every planted capture fault must make a capture check fail
capture-mutants: tb/unit/capture_dev/capture_mutants.tsv $(CAPTURETB_VLT) $(CAPTURE_UNIT_RTL) tb/unit/capture_dev/tb_capture_unit.sv
	@passed=0; failed=0; \
	while IFS='	' read -r name edit bench args; do \
	  dir=$(CAPTURETB_DIR)/capture_mutants/$$name; rm -rf $$dir; mkdir -p $$dir/rtl; \
	  cp rtl/capture/*.sv $$dir/rtl/; \
	  sed -i "$$edit" $$dir/rtl/dbf_capture.sv; \
	  if cmp -s rtl/capture/dbf_capture.sv $$dir/rtl/dbf_capture.sv; then failed=$$((failed + 1)); echo "FAIL $$name: edit did not apply"; continue; fi; \
	  size=""; [ "$$bench" = capture_small ] && size="-GMEMORY_RECORDS=6000"; \
	  if ! $(VERILATOR) $(CAPTURETB_SIM_FLAGS) --top-module tb_capture_unit $$size --Mdir $$dir/obj \
	       $(CAPTURE_UNIT_RTL) $$dir/rtl/*.sv tb/unit/capture_dev/tb_capture_unit.sv > $$dir/build.log 2>&1; then \
	    failed=$$((failed + 1)); echo "FAIL $$name: does not build"; continue; fi; \
	  timeout 600 $$dir/obj/Vtb_capture_unit $$args > $$dir/run.log 2>&1; \
	  if grep -q '^PASS' $$dir/run.log; then failed=$$((failed + 1)); echo "FAIL $$name: not caught"; \
	  else passed=$$((passed + 1)); echo "PASS $$name caught: $$(grep -m1 ' error' $$dir/run.log | sed 's/^ *//')"; fi; \
	done < tb/unit/capture_dev/capture_mutants.tsv; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# release: the capture fills the whole memory and wraps, every record checked through readout
.PHONY: capture-full-memory
capture-full-memory:
	$(MAKE) --no-print-directory capture-full CAPTURE_FULL_RECORDS=4194304
