VERILATOR ?= verilator
TB_BUILD  := $(BUILD)/tb
TB_PRIMS  := $(sort $(wildcard tb/prims/*.v))
TB_PRIM_TESTS := pll clock_divider delayf ddr pdpw16kd dp16kd mult18x18d
TB_VFLAGS := --binary --timing --timescale 1ps/1ps -Wno-PINMISSING -j 2

.PHONY: prims-test prims-mutants tb-short tb-full tb-case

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
