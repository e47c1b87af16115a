COV_DIR   := $(BUILD)/coverage
COV_TB    := $(COV_DIR)/obj/tb_top
COV_JOBS  ?= 2
COV_LIMIT ?= 90
COV_RULE  ?= merged
# cases that fail their own checks are not counted until they pass, so they are left out by name
COV_OPEN_CASES ?=
COV_CASES ?= $(filter-out $(COV_OPEN_CASES),short $(DR_CASES) $(CAPTURE_CASES) $(RESET_CASES))
COV_MODEL := $(sort $(wildcard model/*.py))
# every rule here is read before tb.mk and the unit make files, so the prerequisites name the source folders
COV_SOURCES := $(wildcard rtl/*.sv rtl/*/*.sv rtl/*/*.vlt tb/prims/*.v tb/prims/*.vh tb/prims/*.vlt tb/models/*.sv \
                 tb/models/*.vlt tb/top/*.sv)

.PHONY: coverage-all coverage-report coverage-annotate

$(COV_TB): $(COV_SOURCES)
	@mkdir -p $(COV_DIR)
	$(VERILATOR) $(TB_SIM_FLAGS) --coverage-line --Mdir $(COV_DIR)/obj --top-module tb_top -o tb_top \
	  $(wildcard rtl/*/*.vlt) $(TB_RTL) $(TB_COMMON) tb/top/tb_top.sv > $(COV_DIR)/build.log 2>&1 \
	  || (grep -E "^%Error" $(COV_DIR)/build.log | head -20; false)

# one case under coverage with the checks of tb-case; the verdict is written even when the case fails
$(COV_DIR)/cases/%/verdict: $(COV_TB) $(COV_MODEL)
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(PYTHON) -m model.gen_case --case $* --out $(@D) > $(@D)/gen.log 2>&1 || { echo "FAIL $* case not generated" > $@; exit 0; }; \
	start=$$(date +%s); \
	timeout $(TB_TIME_LIMIT) $(abspath $(COV_TB)) +case=$(abspath $(@D)) +verilator+coverage+file+$(abspath $(@D))/coverage.dat \
	  > $(@D)/run.log 2>&1; \
	seconds=$$(($$(date +%s) - start)); failed=""; \
	grep -q "checks passed" $(@D)/run.log && ! grep -q "^FAIL " $(@D)/run.log || failed="$$failed bench"; \
	$(PYTHON) -m model.check_case --case $(@D) > $(@D)/check.log 2>&1 || failed="$$failed check_case"; \
	if grep -q "^capture_check 1" $(@D)/case.cfg; then \
	  $(PYTHON) -m model.check_capture --case $(@D) > $(@D)/capture.log 2>&1 || failed="$$failed check_capture"; \
	fi; \
	test -s $(@D)/coverage.dat || failed="$$failed coverage.dat"; \
	if [ -z "$$failed" ]; then echo "PASS $* $$seconds s" > $@; else echo "FAIL $*:$$failed ($$seconds s)" > $@; fi; \
	cat $@

# every case side by side, then the figure; a case that fails or writes no data fails the check
coverage-all: $(COV_TB)
	-@$(MAKE) --no-print-directory -j $(COV_JOBS) -k $(foreach c,$(COV_CASES),$(COV_DIR)/cases/$(c)/verdict) \
	  $(foreach b,$(COV_BENCHES),$(COV_UNIT)/$(b)/verdict)
	@$(MAKE) --no-print-directory coverage-report

coverage-report:
	@cat $(wildcard $(foreach c,$(COV_CASES),$(COV_DIR)/cases/$(c)/verdict) $(foreach b,$(COV_BENCHES),$(COV_UNIT)/$(b)/verdict)) /dev/null
	@rm -f $(COV_DIR)/merged.dat
	-@verilator_coverage --write $(COV_DIR)/merged.dat $(wildcard $(foreach c,$(COV_CASES),$(COV_DIR)/cases/$(c)/coverage.dat) \
	  $(foreach b,$(COV_BENCHES),$(COV_UNIT)/$(b)/*.dat)) > $(COV_DIR)/merge.log 2>&1
	$(PYTHON) flow/coverage_check.py --cases-dir $(COV_DIR)/cases --limit $(COV_LIMIT) --out $(COV_DIR) \
	  --rule $(COV_RULE) --unit $(addprefix $(COV_UNIT)/,$(COV_BENCHES)) -- $(COV_CASES)

# uncovered lines marked in copies of the sources
coverage-annotate:
	@rm -rf $(COV_DIR)/annotate
	verilator_coverage --annotate $(COV_DIR)/annotate --annotate-min 1 $(COV_DIR)/merged.dat

# unit benches under coverage, each with the runs and pass lines of its own test target
COV_UNIT   := $(COV_DIR)/unit
COV_BENCHES = host_core eth_loop host_dev sdram_unit capture_unit align timebase align_rules align_pattern dwell regbus \
              health_record rx_train rx_port eth_reject

# $(1) top module, $(2) options and sources
COV_UNIT_BUILD = rm -rf $(@D) && mkdir -p $(@D) && \
	$(VERILATOR) --binary --timing --coverage-line -Wno-fatal -j $(COV_JOBS) --Mdir $(@D)/obj --top-module $(1) -o bench \
	  $(2) > $(@D)/build.log 2>&1 || { echo "FAIL $(notdir $(@D)): does not build" > $@; cat $@; exit 0; }
# $(1) run name, $(2) arguments, $(3) line that the log must hold
COV_UNIT_RUN = timeout 900 $(@D)/obj/bench $(2) +verilator+coverage+file+$(abspath $(@D))/$(1).dat > $(@D)/$(1).log 2>&1; \
	grep -qE "$(3)" $(@D)/$(1).log && ! grep -q '^FAIL' $(@D)/$(1).log || failed="$$failed $(1)";
COV_UNIT_VERDICT = if [ -z "$$failed" ]; then echo "PASS $(notdir $(@D))" > $@; else echo "FAIL $(notdir $(@D)):$$failed" > $@; fi; cat $@

$(COV_UNIT)/host_core/verdict: $(COV_SOURCES) $(wildcard tb/unit/hostcmd_dev/*)
	@$(call COV_UNIT_BUILD,tb_host_core,--timescale 1ns/1ps tb/prims/models.vlt -Itb/prims -y tb/prims $(HOST_VLT) $(HOST_RTL) $(HOST_TB)); \
	failed=""; $(call COV_UNIT_RUN,run,,^PASS) $(COV_UNIT_VERDICT)

$(COV_UNIT)/eth_loop/verdict: $(COV_SOURCES) $(wildcard tb/unit/eth_dev/*)
	@$(call COV_UNIT_BUILD,tb_eth_loop,--timescale 1ps/1ps -Wno-lint -Wno-style +incdir+tb/prims +incdir+tb/unit/eth_dev $(ETH_PRIMS) $(ETH_RTL) \
	  tb/unit/eth_dev/tb_eth_loop.sv); \
	failed=""; $(call COV_UNIT_RUN,run,,^PASS) $(COV_UNIT_VERDICT)

# frames that every receive check refuses, each counted once under its own counter
$(COV_UNIT)/eth_reject/verdict: $(COV_SOURCES) $(wildcard tb/unit/eth_dev/*)
	@$(call COV_UNIT_BUILD,tb_eth_reject,--timescale 1ps/1ps -Wno-lint -Wno-style +incdir+tb/prims +incdir+tb/unit/eth_dev $(ETH_PRIMS) $(ETH_RTL) \
	  tb/unit/eth_dev/tb_eth_reject.sv); \
	failed=""; $(call COV_UNIT_RUN,run,,^PASS) $(COV_UNIT_VERDICT)

$(COV_UNIT)/host_dev/verdict: $(COV_SOURCES) $(wildcard tb/unit/host_dev/*)
	@$(call COV_UNIT_BUILD,tb_host_dev,--timescale 1ps/1ps -Wno-PINMISSING -fno-life $(HOSTTB_FAST) tb/prims/models.vlt \
	  -Itb/prims -y tb/prims $(HOSTTB_VLT) $(HOSTTB_RTL) $(HOSTTB_BENCH) $(HOSTTB_TB)); \
	failed=""; \
	$(call COV_UNIT_RUN,plus100,+phy_ppm=100 +phy_dump=$(@D)/plus100.frames,passed. 0 failed) \
	$(call COV_UNIT_RUN,minus100,+phy_ppm=-100 +readout_stall=20 +phy_dump=$(@D)/minus100.frames,passed. 0 failed) \
	for run in plus100 minus100; do \
	  $(PYTHON) -m model.host_replay $(@D)/$$run.frames --lifetime-ps $(HOSTTB_LIFETIME_PS) > $(@D)/$$run.replay 2>&1 \
	    || failed="$$failed $$run-replay"; \
	done; \
	$(PYTHON) -m model.host_script write --out $(@D)/script --count 600 > $(@D)/script.gen 2>&1 || failed="$$failed script-write"; \
	$(call COV_UNIT_RUN,script,+host_script +case=$(abspath $(@D))/script +phy_dump=$(@D)/script/frames,^PASS host_script) \
	{ $(PYTHON) -m model.host_script check --case $(@D)/script && \
	  $(PYTHON) -m model.host_replay $(@D)/script/frames --lifetime-ps $(HOSTTB_LIFETIME_PS); } > $(@D)/script.check 2>&1 \
	  || failed="$$failed script-check"; \
	$(COV_UNIT_VERDICT)

$(COV_UNIT)/sdram_unit/verdict: $(COV_SOURCES) $(wildcard tb/unit/capture_dev/*)
	@$(call COV_UNIT_BUILD,tb_sdram_unit,--timescale 1ns/1ps tb/prims/models.vlt $(CAPTURETB_VLT) -Itb/prims -y tb/prims \
	  $(SDRAM_UNIT_RTL) $(wildcard rtl/capture/dbf_sdram*.sv) $(SDRAM_UNIT_TB)); \
	failed=""; number=0; \
	for t in $(SDRAM_UNIT_TESTS); do \
	  name=$${t%%:*}; rest=$${t#*:}; count=$${rest%%:*}; args=$$(echo "$${rest#*:}" | sed 's/+/ +/g'); \
	  number=$$((number + 1)); \
	  $(call COV_UNIT_RUN,run$$number,+test=$$name +records=$$count $$args $(SDRAM_BOARD),^PASS $$name) \
	done; \
	$(COV_UNIT_VERDICT)

$(COV_UNIT)/capture_unit/verdict: $(COV_SOURCES) $(wildcard tb/unit/capture_dev/*)
	@$(call COV_UNIT_BUILD,tb_capture_unit,--timescale 1ns/1ps tb/prims/models.vlt $(CAPTURETB_VLT) -Itb/prims -y tb/prims \
	  $(CAPTURE_UNIT_RTL) $(wildcard rtl/capture/*.sv) tb/unit/capture_dev/tb_capture_unit.sv); \
	failed=""; number=0; \
	for t in $(filter capture:%,$(CAPTURE_UNIT_TESTS)); do \
	  rest=$${t#*:}; name=$${rest%%:*}; args=$$(echo "$${rest#*:}" | sed 's/+/ +/g'); \
	  number=$$((number + 1)); \
	  $(call COV_UNIT_RUN,run$$number,+test=$$name $$args,^PASS $$name) \
	done; \
	$(COV_UNIT_VERDICT)

$(COV_UNIT)/align/verdict: $(COV_SOURCES) $(wildcard tb/unit/align_dev/*)
	@$(call COV_UNIT_BUILD,tb_align,--timescale 1ns/1ps $(ALIGN_VLT) $(ALIGN_RTL) $(ALIGN_TB)); \
	failed=""; $(call COV_UNIT_RUN,run,,^PASS) $(COV_UNIT_VERDICT)

$(COV_UNIT)/timebase/verdict: $(COV_SOURCES) $(wildcard tb/unit/align_dev/*)
	@$(call COV_UNIT_BUILD,tb_timebase,--timescale 1ns/1ps $(ALIGN_VLT) rtl/dbf_pkg.sv rtl/common/dbf_sync.sv \
	  rtl/ctrl/dbf_timebase.sv tb/unit/align_dev/tb_timebase.sv); \
	failed=""; $(call COV_UNIT_RUN,run,,^PASS) $(COV_UNIT_VERDICT)

$(COV_UNIT)/align_rules/verdict: $(COV_SOURCES) $(wildcard tb/unit/align_dev/*)
	@$(call COV_UNIT_BUILD,tb_align_rules,--timescale 1ns/1ps $(ALIGN_VLT) $(ALIGN_RTL) tb/unit/align_dev/tb_align_rules.sv); \
	failed=""; $(call COV_UNIT_RUN,run,,^PASS) $(COV_UNIT_VERDICT)

$(COV_UNIT)/align_pattern/verdict: $(COV_SOURCES) $(wildcard tb/unit/align_dev/*)
	@$(call COV_UNIT_BUILD,tb_align_pattern,--timescale 1ns/1ps $(ALIGN_VLT) $(ALIGN_RTL) tb/unit/align_dev/tb_align_pattern.sv); \
	failed=""; $(call COV_UNIT_RUN,run,,^PASS) $(COV_UNIT_VERDICT)

$(COV_UNIT)/dwell/verdict: $(COV_SOURCES) $(wildcard tb/unit/ctrl_dev/*)
	@$(call COV_UNIT_BUILD,tb_dwell,--timescale 1ns/1ps $(DWELL_VLT) $(DWELL_TB_DWELL)); \
	failed=""; $(call COV_UNIT_RUN,run,,^PASS) $(COV_UNIT_VERDICT)

$(COV_UNIT)/regbus/verdict: $(COV_SOURCES) $(wildcard tb/unit/ctrl_dev/*)
	@$(call COV_UNIT_BUILD,tb_regbus,--timescale 1ns/1ps $(DWELL_VLT) $(DWELL_TB_REGBUS)); \
	failed=""; $(call COV_UNIT_RUN,run,,^PASS) $(COV_UNIT_VERDICT)

$(COV_UNIT)/health_record/verdict: $(COV_SOURCES) $(wildcard tb/unit/ctrl_dev/*)
	@$(call COV_UNIT_BUILD,tb_health_record,--timescale 1ns/1ps $(DWELL_VLT) rtl/dbf_pkg.sv \
	  rtl/ctrl/dbf_health_record.sv tb/unit/ctrl_dev/tb_health_record.sv); \
	failed=""; $(call COV_UNIT_RUN,run,,^PASS) $(COV_UNIT_VERDICT)

$(COV_UNIT)/rx_train/verdict: $(COV_SOURCES) $(wildcard tb/unit/link_dev/*)
	@$(call COV_UNIT_BUILD,tb_rx_train,--timescale 1ps/1ps -Wno-lint -Wno-style +incdir+tb/prims $(LINK_RTL) $(LINK_PRIMS) \
	  tb/unit/link_dev/tb_rx_train.sv); \
	failed=""; \
	$(call COV_UNIT_RUN,resync,+skew0_ps=600 +skew1_ps=-300 +skew2_ps=0 +skew3_ps=900 +insertion_ps=800 +jitter_ps=150 \
	  +resync_frame=300,^PASS) \
	$(call COV_UNIT_RUN,manual,+skew0_ps=-600 +skew1_ps=300 +skew2_ps=0 +skew3_ps=-900 +insertion_ps=400 +jitter_ps=150 \
	  +manual_frame=300,^PASS) \
	$(COV_UNIT_VERDICT)

$(COV_UNIT)/rx_port/verdict: $(COV_SOURCES) $(wildcard tb/unit/link_dev/*)
	@$(call COV_UNIT_BUILD,tb_rx_port,--timescale 1ps/1ps -Wno-lint -Wno-style +incdir+tb/prims $(LINK_RTL) $(LINK_PRIMS) \
	  tb/unit/link_dev/tb_rx_port.sv); \
	failed=""; $(call COV_UNIT_RUN,skew1,+skew_bits=1,^PASS) $(call COV_UNIT_RUN,latency,+pop_always,^PASS) $(COV_UNIT_VERDICT)
