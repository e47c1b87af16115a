RELEASE_BUILT   += gate-smoke
RELEASE_PLANTED += gate-smoke-planted

GLS_DIR = $(BUILD)/gls

# the bench values of the three host port waits, the only change from the release synthesis
GLS_PARAMS = HOST_LIFETIME_CYCLES=1250 PHY_RESET_CYCLES=125 PHY_WAIT_CYCLES=125

GLS_CASE       ?= gate_smoke
GLS_TIME_LIMIT ?= 1800
GLS_JOBS       ?= 3

.PHONY: gate-netlist gate-smoke gate-smoke-planted

gate-netlist: $(GLS_DIR)/dbf_core.v

# the release synthesis of flow.mk, with dbf_core on top
$(GLS_DIR)/dbf_core.json: $(RTL_SOURCES) $(RTL_INCLUDES) $(IO_CELLS)
	@mkdir -p $(GLS_DIR)
	@start=$$(date +%s); \
	$(YOSYS) -q -l $(GLS_DIR)/yosys.log -p "$(READ_RTL) --top dbf_core $(addprefix -G ,$(GLS_PARAMS)); \
	  $(SYNTH_ECP5) -top dbf_core -json $@.tmp; tee -q -o $(GLS_DIR)/stat.txt stat" \
	  || { rm -f $@.tmp; exit 1; }; \
	echo "gls: dbf_core synthesized in $$(( $$(date +%s) - start )) s"
	$(PYTHON) flow/strip_carry_out.py $@.tmp
	@mv $@.tmp $@

$(GLS_DIR)/dbf_core.v: $(GLS_DIR)/dbf_core.json
	$(YOSYS) -q -p "read_json $<; rename dbf_core dbf_core_netlist; write_verilog -noattr $@"

# the yosys soft cells without the flip-flop and i/o wrappers and the block ram model, which would shadow
# the models in tb/prims, and without the pad model, which tb/gls/cells.v replaces
$(GLS_DIR)/soft_cells.v: $(YOSYS_ECP5)/common_sim.vh $(YOSYS_ECP5)/ccu2c_sim.vh
	@mkdir -p $(@D)
	printf '`define NO_INCLUDES\n' > $@
	sed '/^module TRELLIS_IO(/,/^endmodule/d' $< >> $@
	cat $(YOSYS_ECP5)/ccu2c_sim.vh >> $@
	@grep -q "^module TRELLIS_FF" $@ && ! grep -q "^module TRELLIS_IO" $@

# the top-level bench around the netlist, with the yosys soft cells and the primitive models
GLS_VFLAGS = $(subst -j 2,-j $(GLS_JOBS),$(TB_SIM_FLAGS)) +define+GATE_LEVEL $(addprefix +define+GLS_,$(GLS_PARAMS)) \
             tb/gls/gls.vlt $(GLS_DIR)/soft_cells.v tb/gls/cells.v
GLS_BENCH  = tb/gls/dbf_core.sv rtl/dbf_pkg.sv $(TB_COMMON) tb/top/tb_top.sv

$(GLS_DIR)/%/tb_top: $(GLS_DIR)/%.v $(GLS_DIR)/soft_cells.v tb/gls/cells.v tb/gls/gls.vlt $(GLS_BENCH) $(TB_PRIMS)
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	$(VERILATOR) $(GLS_VFLAGS) --Mdir $(@D) --top-module tb_top -o tb_top $(wildcard rtl/*/*.vlt) $< $(GLS_BENCH) \
	  > $(@D)/build.log 2>&1 \
	  || { grep -E "^%Error" $(@D)/build.log | head -20; exit 1; }; \
	echo "gls: $* bench built in $$(( $$(date +%s) - start )) s"

# one case on a netlist bench, checked in the bench and against the model like tb-case. A time-out or a run
# that stops before the bench summary counts as a failed check, and result.txt records whether the run finished.
define gls_run
	@rm -rf $(2) && mkdir -p $(2)
	$(PYTHON) -m model.gen_case --case $(GLS_CASE) --out $(2)
	@start=$$(date +%s); \
	timeout $(GLS_TIME_LIMIT) $(1) +case=$(abspath $(2)) > $(2)/run.log 2>&1; status=$$?; \
	echo "gls: simulated $$(sed -n 's/^run_until_ps //p' $(2)/case.cfg) ps in $$(( $$(date +%s) - start )) s"; \
	passed=0; failed=0; finished=yes; \
	if [ $$status -eq 124 ]; then failed=1; finished=no; echo "FAIL run: time limit of $(GLS_TIME_LIMIT) s reached"; \
	elif ! grep -q "^tb: [0-9]* checks passed" $(2)/run.log; then \
	  failed=1; finished=no; echo "FAIL run: stopped with status $$status before the summary"; tail -5 $(2)/run.log; \
	fi; \
	grep -q "^gls: netlist of dbf_core" $(2)/run.log || { failed=$$((failed + 1)); echo "FAIL run: not the netlist bench"; }; \
	grep -E "^(PASS|FAIL) |^tb: " $(2)/run.log | tail -20; \
	passed=$$((passed + $$(grep -c "^PASS " $(2)/run.log))); failed=$$((failed + $$(grep -c "^FAIL " $(2)/run.log))); \
	if $(PYTHON) -m model.check_case --case $(2) > $(2)/check.log 2>&1; then \
	  passed=$$((passed + 1)); echo "PASS check_case"; \
	else \
	  failed=$$((failed + 1)); echo "FAIL check_case"; tail -15 $(2)/check.log; \
	fi; \
	echo "$$passed passed, $$failed failed, finished $$finished" | tee $(2)/result.txt
endef

gate-smoke: $(GLS_DIR)/dbf_core/tb_top
	$(call gls_run,$<,$(GLS_DIR)/case)
	@grep -q "^[0-9]* passed, 0 failed, finished yes$$" $(GLS_DIR)/case/result.txt

# one INIT bit flipped in a LUT of the H framer's crc, which the case must catch in a run that reaches its end
$(GLS_DIR)/planted.v: $(GLS_DIR)/dbf_core.json tb/gls/plant_fault.py
	$(PYTHON) tb/gls/plant_fault.py $< $(GLS_DIR)/planted.json
	$(YOSYS) -q -p "read_json $(GLS_DIR)/planted.json; rename dbf_core dbf_core_netlist; write_verilog -noattr $@"

gate-smoke-planted: $(GLS_DIR)/planted/tb_top
	$(call gls_run,$<,$(GLS_DIR)/planted_case)
	@if grep -q "finished yes$$" $(GLS_DIR)/planted_case/result.txt && \
	   ! grep -q " 0 failed," $(GLS_DIR)/planted_case/result.txt; then \
	  echo "gate-smoke-planted: flipped LUT bit caught"; \
	else echo "gate-smoke-planted: flipped LUT bit not caught, or the run did not finish"; false; fi
