VERILATOR ?= verilator
TB_BUILD  := $(BUILD)/tb
TB_PRIMS  := $(sort $(wildcard tb/prims/*.v))
TB_PRIM_TESTS := pll clock_divider delayf ddr ddr1 pdpw16kd dp16kd mult18x18d io_register
TB_VFLAGS := --binary --timing --timescale 1ps/1ps -Wno-PINMISSING -j 2

.PHONY: prims-test prims-mutants tb-links tb-links-mutants tb-short tb-full tb-case reset-tests

# primitive models
$(TB_BUILD)/prims/%/test: tb/prims/tests/%_test.sv $(TB_PRIMS) tb/prims/ebr_cells.vh tb/prims/models.vlt
	@mkdir -p $(@D)
	$(VERILATOR) $(TB_VFLAGS) --Mdir $(@D) --top-module $*_test -o test \
	  tb/prims/models.vlt -Itb/prims -y tb/prims $< > $(@D)/build.log 2>&1 || (cat $(@D)/build.log; false)

prims-test: $(addsuffix /test,$(addprefix $(TB_BUILD)/prims/,$(TB_PRIM_TESTS)))
	@passed=0; failed=0; \
	for t in $(TB_PRIM_TESTS); do \
	  if timeout 120 $(TB_BUILD)/prims/$$t/test > $(TB_BUILD)/prims/$$t/run.log 2>&1 && \
	     grep -q "$${t}_test: passed" $(TB_BUILD)/prims/$$t/run.log; then \
	    passed=$$((passed + 1)); echo "PASS $$t"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$t"; tail -5 $(TB_BUILD)/prims/$$t/run.log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# every planted fault in a model must make its test fail
prims-mutants:
	@passed=0; failed=0; number=0; \
	while IFS='|' read -r file test edit; do \
	  number=$$((number + 1)); dir=$(TB_BUILD)/mutants/$$number; \
	  rm -rf $$dir; mkdir -p $$dir/prims; cp tb/prims/*.v tb/prims/*.vh tb/prims/models.vlt $$dir/prims/; \
	  sed -i "$$edit" $$dir/prims/$$file; \
	  if cmp -s tb/prims/$$file $$dir/prims/$$file; then \
	    failed=$$((failed + 1)); echo "FAIL mutant $$number ($$file): edit did not apply"; continue; \
	  fi; \
	  if ! $(VERILATOR) $(TB_VFLAGS) --Mdir $$dir/obj --top-module $${test}_test -o test \
	       $$dir/prims/models.vlt -I$$dir/prims -y $$dir/prims tb/prims/tests/$${test}_test.sv > $$dir/build.log 2>&1; then \
	    failed=$$((failed + 1)); echo "FAIL mutant $$number ($$file): does not build"; continue; \
	  fi; \
	  if timeout 120 $$dir/obj/test > $$dir/run.log 2>&1 && grep -q "passed" $$dir/run.log; then \
	    failed=$$((failed + 1)); echo "FAIL mutant $$number ($$file) not caught by $$test"; \
	  else \
	    passed=$$((passed + 1)); echo "PASS mutant $$number ($$file) caught by $$test"; \
	  fi; \
	done < tb/prims/tests/mutants.txt; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# top-level testbench
TB_RTL := rtl/dbf_pkg.sv $(sort $(wildcard rtl/common/*.sv)) \
          $(sort $(wildcard rtl/ctrl/*.sv rtl/beam/*.sv rtl/lane/*.sv rtl/link/*.sv rtl/host/*.sv rtl/capture/*.sv)) \
          rtl/top/dbf_clocks.sv rtl/top/dbf_core.sv
TB_LINK_RTL := rtl/dbf_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/link/*.sv)) \
               rtl/top/dbf_clocks.sv
TB_COMMON := tb/top/tb_case_pkg.sv tb/models/sdram_model.sv tb/top/tb_sdram_pins.sv tb/top/tb_trigger.sv tb/top/tb_rx_link.sv tb/top/tb_out_monitor.sv \
             tb/top/tb_eth_pkg.sv tb/top/tb_eth_phy.sv tb/top/tb_eth_host_core.sv tb/top/tb_eth_host.sv
# -fno-life: without it verilator 5.046 drops writes made after a delay inside the host model's tasks.
# The model is compiled with -O2 rather than verilator's -Os, which shortens a top-level case by about a
# quarter; verilator's own -O3 is not used, because with it the board answers no ARP request.
# --no-sched-zero-delay: no delay of the bench or the primitive models is zero at run time, and without
# the option verilator 5.046 schedules the whole design for #0 delays
TB_SIM_FLAGS := $(TB_VFLAGS) -Wno-fatal -fno-life --no-sched-zero-delay -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2" \
                tb/prims/models.vlt tb/models/models.vlt -Itb/prims -y tb/prims
CASE ?= short
TB_CASE_DIR := $(TB_BUILD)/cases/$(CASE)
TB_TIME_LIMIT ?= 3600

$(TB_BUILD)/top/tb_top: $(TB_RTL) $(TB_COMMON) tb/top/tb_top.sv $(TB_PRIMS)
	@mkdir -p $(@D)
	$(VERILATOR) $(TB_SIM_FLAGS) --Mdir $(@D) --top-module tb_top -o tb_top \
	  $(wildcard rtl/*/*.vlt) $(TB_RTL) $(TB_COMMON) tb/top/tb_top.sv > $(@D)/build.log 2>&1 \
	  || (grep -E "^%Error" $(@D)/build.log | head -20; false)

$(TB_BUILD)/links/tb_links: $(TB_LINK_RTL) $(TB_COMMON) tb/top/tb_links.sv $(TB_PRIMS)
	@mkdir -p $(@D)
	$(VERILATOR) $(TB_SIM_FLAGS) --Mdir $(@D) --top-module tb_links -o tb_links \
	  $(TB_LINK_RTL) $(TB_COMMON) tb/top/tb_links.sv > $(@D)/build.log 2>&1 \
	  || (grep -E "^%Error" $(@D)/build.log | head -20; false)

# link ports and output links against the receiver and output-link models, before the full core exists
tb-links: $(TB_BUILD)/links/tb_links
	@rm -rf $(TB_BUILD)/cases/links && mkdir -p $(TB_BUILD)/cases
	$(PYTHON) -m model.gen_case --case short --out $(TB_BUILD)/cases/links
	@timeout 600 $(TB_BUILD)/links/tb_links +case=$(abspath $(TB_BUILD)/cases/links) > $(TB_BUILD)/links/run.log 2>&1; \
	grep -E "^(PASS|FAIL) " $(TB_BUILD)/links/run.log; \
	passed=$$(grep -c "^PASS " $(TB_BUILD)/links/run.log); failed=$$(grep -c "^FAIL " $(TB_BUILD)/links/run.log); \
	grep -q "checks passed" $(TB_BUILD)/links/run.log || { failed=$$((failed + 1)); echo "FAIL run: did not finish"; }; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# the board against a model case: in-bench checks, then the reference model word for word
tb-case: $(TB_BUILD)/top/tb_top
	@rm -rf $(TB_CASE_DIR) && mkdir -p $(TB_BUILD)/cases
	$(PYTHON) -m model.gen_case --case $(CASE) --out $(TB_CASE_DIR)
	@start=$$(date +%s); \
	timeout $(TB_TIME_LIMIT) $(TB_BUILD)/top/tb_top +case=$(abspath $(TB_CASE_DIR)) > $(TB_CASE_DIR)/run.log 2>&1; \
	end=$$(date +%s); \
	grep -E "^(PASS|FAIL) |^tb: " $(TB_CASE_DIR)/run.log | tail -20; \
	echo "tb: wall time $$((end - start)) s"; \
	passed=$$(grep -c "^PASS " $(TB_CASE_DIR)/run.log); failed=$$(grep -c "^FAIL " $(TB_CASE_DIR)/run.log); \
	grep -q "checks passed" $(TB_CASE_DIR)/run.log || { failed=$$((failed + 1)); echo "FAIL run: did not finish"; }; \
	if $(PYTHON) -m model.check_case --case $(TB_CASE_DIR) > $(TB_CASE_DIR)/check.log 2>&1; then \
	  passed=$$((passed + 1)); echo "PASS check_case"; \
	else \
	  failed=$$((failed + 1)); echo "FAIL check_case"; tail -15 $(TB_CASE_DIR)/check.log; \
	fi; \
	if grep -q "^capture_check 1" $(TB_CASE_DIR)/case.cfg; then \
	  if $(PYTHON) -m model.check_capture --case $(TB_CASE_DIR) > $(TB_CASE_DIR)/capture.log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS check_capture"; \
	  else failed=$$((failed + 1)); echo "FAIL check_capture"; tail -15 $(TB_CASE_DIR)/capture.log; fi; \
	fi; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

tb-short:
	$(MAKE) --no-print-directory tb-case CASE=short TB_TIME_LIMIT=1200

tb-full:
	$(MAKE) --no-print-directory tb-case CASE=full TB_TIME_LIMIT=7200

# each planted fault in a copy of the link RTL must fail tb-links
tb-links-mutants: tb-links
	@passed=0; failed=0; number=0; \
	while IFS='|' read -r file edit; do \
	  number=$$((number + 1)); dir=$(TB_BUILD)/link_mutants/$$number; \
	  rm -rf $$dir; mkdir -p $$dir/rtl; cp rtl/link/*.sv $$dir/rtl/; sed -i "$$edit" $$dir/rtl/$$file; \
	  if cmp -s rtl/link/$$file $$dir/rtl/$$file; then \
	    failed=$$((failed + 1)); echo "FAIL mutant $$number ($$file): edit did not apply"; continue; \
	  fi; \
	  if ! $(VERILATOR) $(TB_SIM_FLAGS) --Mdir $$dir/obj --top-module tb_links -o tb_links rtl/dbf_pkg.sv \
	       $(sort $(wildcard rtl/common/*.sv)) $$dir/rtl/*.sv rtl/top/dbf_clocks.sv $(TB_COMMON) tb/top/tb_links.sv \
	       > $$dir/build.log 2>&1; then \
	    failed=$$((failed + 1)); echo "FAIL mutant $$number ($$file): does not build"; continue; \
	  fi; \
	  cp -r $(TB_BUILD)/cases/links $$dir/case; \
	  timeout 600 $$dir/obj/tb_links +case=$$(cd $$dir && pwd)/case > $$dir/run.log 2>&1; \
	  if grep -q "^FAIL " $$dir/run.log || ! grep -q "checks passed" $$dir/run.log; then \
	    passed=$$((passed + 1)); echo "PASS mutant $$number ($$file) caught"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL mutant $$number ($$file) not caught"; \
	  fi; \
	done < tb/top/link_mutants.txt; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# soft reset of one domain at a time, three cases side by side
RESET_CASES := rst_proc_quiet rst_proc rst_rx_midline rst_rx_quiet rst_rx_quiet_ports rst_out_v_midline \
               rst_out_h_quiet rst_out_h_midline rst_sdram_burst rst_service rst_eth_rx rst_sdram_idle

reset-tests: $(TB_BUILD)/top/tb_top
	@mkdir -p $(TB_BUILD)/resets
	@printf '%s\n' $(RESET_CASES) | xargs -P 3 -I{} sh -c \
	  '$(MAKE) --no-print-directory tb-case CASE={} > $(TB_BUILD)/resets/{}.log 2>&1; echo "{} $$?"' \
	  > $(TB_BUILD)/resets/summary.txt; \
	passed=0; failed=0; \
	for c in $(RESET_CASES); do \
	  if grep -q "^$$c 0$$" $(TB_BUILD)/resets/summary.txt; then passed=$$((passed + 1)); echo "PASS $$c"; \
	  else failed=$$((failed + 1)); echo "FAIL $$c"; grep -E "^FAIL" $(TB_BUILD)/resets/$$c.log | head -5; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
