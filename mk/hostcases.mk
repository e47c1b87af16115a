BIT_TRIGGER_DIR = $(BUILD)/bit_trigger
BIT_TRIGGER_TB = rtl/common/dbf_sync.sv tb/unit/ctrl_dev/tb_bit_trigger.sv

.PHONY: bit-trigger-test host-cases host-cases-planted

$(BIT_TRIGGER_DIR)/%/Vtb_bit_trigger: $(BIT_TRIGGER_DIR)/%/dbf_timebase.sv $(BIT_TRIGGER_TB) tb/unit/ctrl_dev/lint.vlt
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -j 2 --top-module tb_bit_trigger --Mdir $(@D) \
	  tb/unit/ctrl_dev/lint.vlt $< $(BIT_TRIGGER_TB) > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

$(BIT_TRIGGER_DIR)/rtl/dbf_timebase.sv: rtl/ctrl/dbf_timebase.sv
	@mkdir -p $(@D)
	cp $< $@

# planted: the count reloaded a cycle short (internal triggers a sample late), the period a cycle long, and the
# count started by the enabling write instead of the last trigger
$(BIT_TRIGGER_DIR)/shift/dbf_timebase.sv: rtl/ctrl/dbf_timebase.sv
	@mkdir -p $(@D)
	sed 's/if (trig_accept) since_bit <= 32.d2;/if (trig_accept) since_bit <= 32'"'"'d1;/' $< > $@
	! cmp -s $< $@

$(BIT_TRIGGER_DIR)/period/dbf_timebase.sv: rtl/ctrl/dbf_timebase.sv
	@mkdir -p $(@D)
	sed 's/bit_last  <= bit_floor - 32.d2;/bit_last  <= bit_floor - 32'"'"'d1;/' $< > $@
	! cmp -s $< $@

$(BIT_TRIGGER_DIR)/from_write/dbf_timebase.sv: rtl/ctrl/dbf_timebase.sv
	@mkdir -p $(@D)
	sed 's/if (trig_accept) since_bit <= 32.d2;/if (!bit_on) since_bit <= 32'"'"'d1;/' $< > $@
	! cmp -s $< $@

BIT_TRIGGER_PLANTS = shift period from_write

# the internal trigger on the timebase alone, then each planted fault, which must fail
bit-trigger-test: $(BIT_TRIGGER_DIR)/rtl/Vtb_bit_trigger $(addprefix $(BIT_TRIGGER_DIR)/,$(addsuffix /Vtb_bit_trigger,$(BIT_TRIGGER_PLANTS)))
	timeout 300 $(BIT_TRIGGER_DIR)/rtl/Vtb_bit_trigger > $(BIT_TRIGGER_DIR)/rtl/run.log 2>&1 \
	  || { tail -30 $(BIT_TRIGGER_DIR)/rtl/run.log; exit 1; }
	grep '^test ' $(BIT_TRIGGER_DIR)/rtl/run.log
	grep -q '^PASS tb_bit_trigger' $(BIT_TRIGGER_DIR)/rtl/run.log
	@for plant in $(BIT_TRIGGER_PLANTS); do \
	  timeout 300 $(BIT_TRIGGER_DIR)/$$plant/Vtb_bit_trigger > $(BIT_TRIGGER_DIR)/$$plant/run.log 2>&1; \
	  if grep -q '^PASS tb_bit_trigger' $(BIT_TRIGGER_DIR)/$$plant/run.log || ! grep -q '^FAIL tb_bit_trigger' $(BIT_TRIGGER_DIR)/$$plant/run.log; then \
	    echo "planted $$plant: not caught"; exit 1; fi; \
	  echo "planted $$plant: caught, $$(grep -m1 '^error' $(BIT_TRIGGER_DIR)/$$plant/run.log)"; \
	done

# host channel cases through the RGMII pins, side by side, each as tb-case
HOST_CASES = dr18_host_restart dr18_board_restart

host-cases: $(BUILD)/tb/top/tb_top
	@mkdir -p $(TB_BUILD)/host && rm -f $(TB_BUILD)/host/*.rc
	@printf '%s\n' $(HOST_CASES) | xargs -P 2 -I {} sh -c \
	  '$(MAKE) --no-print-directory tb-case CASE={} > $(TB_BUILD)/host/{}.log 2>&1; echo "$$?" > $(TB_BUILD)/host/{}.rc'
	@failed=0; for c in $(HOST_CASES); do \
	  grep -E "^(PASS|FAIL) " $(TB_BUILD)/host/$$c.log | sed "s/^/$$c: /"; \
	  test "$$(cat $(TB_BUILD)/host/$$c.rc 2>/dev/null)" = 0 || failed=$$((failed + 1)); \
	done; echo "$(words $(HOST_CASES)) cases, $$failed failed"; test $$failed -eq 0

# planted faults the cases must catch: the internal trigger's pin reference shifted by 10 ns or at the wrong period
# (latency), and host faults of the host_channel model's counterexamples, each named by the scenario that must fail
BIT_PLANTED_CASES = bit_tone_internal_shifted bit_tone_internal_period
HOST_PLANTS = dr18_host_restart:session:response_without_session dr18_host_restart:restart_wait:restart_without_lifetime \
              dr18_board_restart:refusal_wait:refusal_without_open_lifetime

host-cases-planted: $(BUILD)/tb/top/tb_top
	@mkdir -p $(TB_BUILD)/planted
	@printf '%s\n' $(BIT_PLANTED_CASES) | xargs -P 2 -I {} sh -c \
	  '$(MAKE) --no-print-directory tb-case CASE={} > $(TB_BUILD)/planted/{}.log 2>&1; echo "$$?" > $(TB_BUILD)/planted/{}.rc'
	@printf '%s\n' $(HOST_PLANTS) | xargs -P 2 -I {} sh -c 'set -- $$(echo {} | tr : " "); \
	  dir=$(TB_BUILD)/planted/$$1-$$2; rm -rf $$dir; $(PYTHON) -m model.gen_case --case $$1 --out $$dir > /dev/null && \
	  timeout $(TB_TIME_LIMIT) $(TB_BUILD)/top/tb_top +case=$(abspath $(TB_BUILD))/planted/$$1-$$2 +host_plant=$$2 > $$dir/run.log 2>&1; true'
	@status=0; for c in $(BIT_PLANTED_CASES); do \
	  if [ "$$(cat $(TB_BUILD)/planted/$$c.rc)" = 0 ]; then echo "planted $$c: not caught"; status=1; \
	  elif grep -q "^FAIL latency" $(TB_BUILD)/cases/$$c/run.log; then \
	    echo "planted $$c: caught, $$(grep -m1 '^FAIL latency' $(TB_BUILD)/cases/$$c/run.log)"; \
	  else echo "planted $$c: failed, but not on the latency"; status=1; fi; \
	done; \
	for p in $(HOST_PLANTS); do set -- $$(echo $$p | tr : " "); log=$(TB_BUILD)/planted/$$1-$$2/run.log; \
	  if grep -q "^FAIL $$3:" $$log; then echo "planted $$2 in $$1: caught, $$(grep -m1 "^FAIL $$3:" $$log)"; \
	  else echo "planted $$2 in $$1: not caught by $$3"; status=1; fi; \
	done; exit $$status
