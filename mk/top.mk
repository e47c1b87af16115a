LINT_TARGETS = top-lint align-lint beam-lint dwell-lint link-lint lane-lint
TEST_TARGETS = model-test model-cases-current prims-test align-test beam-test dwell-test link-test \
               lane-vectors-selftest lane-vectors tb-links
CI_TARGETS   = pins $(LINT_TARGETS) $(TEST_TARGETS) tb-short synth pack

.PHONY: top-lint lint test ci
TOP_LINT_DIR = $(BUILD)/lint
top-lint:
	@mkdir -p $(TOP_LINT_DIR)
	verilator --lint-only -Wall --timing -Wno-PINMISSING --top-module dbf_top \
	  tb/prims/models.vlt $(wildcard rtl/*.vlt rtl/*/*.vlt) -Itb/prims -y tb/prims \
	  $(RTL_SOURCES) > $(TOP_LINT_DIR)/top.log 2>&1 || (cat $(TOP_LINT_DIR)/top.log | head -60; false)
	@echo "top-lint: dbf_top clean"

lint:
	@flow/run_targets.sh $(LINT_TARGETS)

test:
	@flow/run_targets.sh $(TEST_TARGETS)

ci:
	@flow/run_targets.sh $(CI_TARGETS)
