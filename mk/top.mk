LINT_TARGETS = top-lint align-lint beam-lint dwell-lint link-lint lane-lint eth-lint host-lint host-eth-lint \
               sdram-lint capture-lint sdram-model-lint
TEST_TARGETS = model-test model-cases-current prims-test align-test beam-test dwell-test link-test \
               lane-vectors-selftest lane-vectors lane-test lane-faults tb-links \
               eth-test eth-counters eth-reject host-test hosttb-test sdram-smoke capture-smoke capture-fault \
               sdram-model-test sdram-unit capture-unit capture-full
# ci runs its lanes side by side, which share no build products; the top-level cases (tb-short, the design
# review and the capture cases) run as one pool on one testbench build, the longest lane
CI_CHECKS    = pins flow-test $(LINT_TARGETS) model-test model-cases-current prims-test align-test beam-test dwell-test bit-trigger-test
CI_UNITS     = link-test lane-vectors-selftest lane-vectors lane-test lane-faults tb-links
CI_HOST      = eth-test eth-counters eth-reject host-test
CI_HOSTTB    = hosttb-test sdram-smoke
CI_CAPTURE   = sdram-model-test sdram-unit capture-unit capture-full capture-smoke capture-fault
CI_CASES     = tb-top tb-cases
CI_BUILDS    = synth pack
CI_TARGETS   = $(CI_CHECKS) $(CI_UNITS) $(CI_HOST) $(CI_HOSTTB) $(CI_CAPTURE) $(CI_CASES) mutants $(CI_BUILDS)
CI_LANES     = $(CI_CASES) :: mutants :: $(CI_BUILDS) :: $(CI_CHECKS) :: $(CI_UNITS) :: $(CI_HOST) :: $(CI_HOSTTB) :: $(CI_CAPTURE)
DR_CASES     = dr01_misflag dr02_drop dr03_prt_jitter dr07_dwell_change dr08_window_starts \
               dr10_double_edge dr10_missing_trigger dr05_lost_message dr05_late_descriptor \
               dr05_rejoin_boundary dr11_reference_stop dr14_split_switch dr14_lost_prt_message \
               dr14_dwell_code dr15_return_pair dr15_return_stuck dr15_drop_tail dr16_phase_before dr16_phase_at dr16_phase_after \
               dr16_phase_edge dr16_rephase dr16_fixed_phase dr17_long_outage dr17_power_cycle \
               dr16_tick_write dr17_far_dwell bit_ramp bit_tone_internal dr18_host_restart dr18_board_restart

.PHONY: top-lint lint test ci tb-dr

# design review cases side by side, each in its own case folder, sharing one testbench build
tb-dr: $(TB_BUILD)/top/tb_top
	@mkdir -p $(TB_BUILD)/dr && rm -f $(TB_BUILD)/dr/*.rc
	@printf '%s\n' $(DR_CASES) $(CAPTURE_CASES) | xargs -P 12 -I {} sh -c \
	  '$(MAKE) --no-print-directory tb-case CASE={} > $(TB_BUILD)/dr/{}.log 2>&1; echo "$$?" > $(TB_BUILD)/dr/{}.rc'
	@passed=0; failed=0; \
	for c in $(DR_CASES) $(CAPTURE_CASES); do \
	  if [ "$$(cat $(TB_BUILD)/dr/$$c.rc 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); echo "PASS $$c"; \
	  else failed=$$((failed + 1)); echo "FAIL $$c"; grep -E "^FAIL" $(TB_BUILD)/dr/$$c.log | head -5; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
# capture and sdram cases, checked against the model by model.check_capture as well
CAPTURE_CASES = cap_elements cap_beams cap_gates cap_mixed cap_ring_stop cap_memtest


TOP_LINT_DIR = $(BUILD)/lint
top-lint:
	@mkdir -p $(TOP_LINT_DIR)
	verilator --lint-only -Wall --timing --timescale 1ps/1ps -Wno-PINMISSING --top-module dbf_top \
	  tb/prims/models.vlt $(wildcard rtl/*.vlt rtl/*/*.vlt tb/unit/*/lint.vlt) -Itb/prims -y tb/prims \
	  $(RTL_SOURCES) > $(TOP_LINT_DIR)/top.log 2>&1 || (cat $(TOP_LINT_DIR)/top.log | head -60; false)
	@echo "top-lint: dbf_top clean"

lint:
	@flow/run_targets.sh $(LINT_TARGETS)

test:
	@flow/run_targets.sh $(TEST_TARGETS)

ci:
	@flow/run_targets.sh $(CI_LANES)

# release run from a clean checkout: everything in ci, the full-length and protocol runs, every unit out of
# context, place and route on the committed seed and three others, and the bitstream
RELEASE_SEEDS = 1 2 3 4
OOC_TARGETS   = align-ooc beam-ooc dwell-ooc lane-ooc link-ooc eth-ooc host-ooc sdram-ooc capture-ooc
# whole-design checks: a make file that builds one adds its name to RELEASE_BUILT, and the planted run
# that shows the check failing to RELEASE_PLANTED
RELEASE_CHECKS = gate-smoke fourstate-top crossing-report
RELEASE_OPEN   = $(filter-out $(RELEASE_BUILT),$(RELEASE_CHECKS))
# long unit runs and planted faults of the newer units
RELEASE_UNITS = sdram-mutants capture-mutants hosttb-mutants sdram-memtest-full capture-full-memory host-cases-planted

.PHONY: release release-clean pnr-seeds $(RELEASE_OPEN)
release: release-clean
	@flow/run_targets.sh $(CI_TARGETS) model tb-full coverage-all $(OOC_TARGETS) $(RELEASE_UNITS) reset-tests pnr-seeds bit \
	  $(RELEASE_CHECKS) $(RELEASE_PLANTED)

release-clean:
	@test -z "$$(git status --porcelain --untracked-files=no)" || { echo "release: the checkout has changes"; false; }

# the seeds run side by side, because nextpnr places and routes on one core
pnr-seeds: synth pins
	@mkdir -p $(PNR_DIR)
	@for seed in $(RELEASE_SEEDS); do \
	  ( $(MAKE) --no-print-directory pnr SEED=$$seed > $(PNR_DIR)/pnr_seed$$seed.out 2>&1; \
	    echo "$$?" > $(PNR_DIR)/pnr_seed$$seed.rc ) & \
	done; wait
	$(PYTHON) flow/check_seeds.py $(PNR_DIR) $(RELEASE_SEEDS)

# release checks that are not built yet fail rather than pass
$(RELEASE_OPEN):
	@echo "$@: not built yet"; false

# planted faults drawn by flow/mutants.py into tests/mutants/table.tsv; each must make its check fail
.PHONY: mutants
mutants:
	$(PYTHON) flow/mutants.py run --work $(abspath $(BUILD))/mutants
