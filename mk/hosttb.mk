HOSTTB_DIR  = $(BUILD)/hosttb
HOSTTB_BENCH = tb/top/tb_eth_pkg.sv tb/top/tb_eth_phy.sv tb/top/tb_eth_host_core.sv tb/top/tb_eth_host.sv
HOSTTB_RTL  = rtl/dbf_pkg.sv rtl/common/dbf_sync.sv rtl/common/dbf_reset_sync.sv rtl/common/dbf_skid.sv rtl/common/dbf_ebr_512x36.sv $(sort $(wildcard rtl/host/*.sv))
HOSTTB_TB   = tb/unit/host_dev/tb_host_dev.sv
HOSTTB_VLT  = tb/unit/host_dev/lint.vlt
# -fno-life: Verilator 5.046 loses writes made after a delay inside the bench's tasks without it
HOSTTB_SIM  = $(VERILATOR) --binary --timing --timescale 1ps/1ps -Wno-PINMISSING -fno-life -j 2 $(HOSTTB_FAST)
# the C++ is built without optimization to shorten the build, because the runs are short
HOSTTB_FAST = -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
HOSTTB_LIFETIME_PS = 200000000
VERILATOR ?= verilator

.PHONY: hosttb-model hosttb-self hosttb-test hosttb-mutants

hosttb-model:
	$(PYTHON) -m pytest -q model/tests/test_host_frames.py model/tests/test_host_replay.py

# the host model against the behavioural board, and three faults in that board that must fail
$(HOSTTB_DIR)/self/tb_host_dev: $(HOSTTB_BENCH) $(HOSTTB_TB) tb/unit/host_dev/tb_eth_board.sv $(HOSTTB_VLT)
	@mkdir -p $(@D)
	$(HOSTTB_SIM) -DSELF_TEST --top-module tb_host_dev -o tb_host_dev --Mdir $(@D) $(HOSTTB_VLT) $(HOSTTB_BENCH) \
	  tb/unit/host_dev/tb_eth_board.sv $(HOSTTB_TB) > $(@D)/build.log 2>&1 || { grep -E '^%' $(@D)/build.log | head -20; false; }

$(HOSTTB_DIR)/dut/tb_host_dev: $(HOSTTB_BENCH) $(HOSTTB_TB) $(HOSTTB_RTL) $(HOSTTB_VLT)
	@mkdir -p $(@D)
	$(HOSTTB_SIM) --top-module tb_host_dev -o tb_host_dev --Mdir $(@D) tb/prims/models.vlt -Itb/prims -y tb/prims \
	  $(HOSTTB_VLT) $(HOSTTB_RTL) $(HOSTTB_BENCH) $(HOSTTB_TB) > $(@D)/build.log 2>&1 \
	  || { grep -E '^%' $(@D)/build.log | head -20; false; }

# runs the bench in $(1) at $(2) with options $(3), then the replay of its frames; prints PASS or FAIL lines
HOSTTB_RUN = timeout 900 $(1)/tb_host_dev $(3) +phy_dump=$(1)/$(2).frames > $(1)/$(2).log 2>&1; \
	grep -E '^(PASS|FAIL) |^readout:' $(1)/$(2).log | sed 's/^/$(2): /'; \
	grep -q ' passed, 0 failed' $(1)/$(2).log && ! grep -q '^FAIL' $(1)/$(2).log || failed=$$((failed + 1)); \
	if $(PYTHON) -m model.host_replay $(1)/$(2).frames --lifetime-ps $(HOSTTB_LIFETIME_PS) > $(1)/$(2).replay 2>&1; \
	then echo "PASS $(2) replay: $$(tail -1 $(1)/$(2).replay)"; \
	else failed=$$((failed + 1)); echo "FAIL $(2) replay"; tail -5 $(1)/$(2).replay; fi;

HOSTTB_SCRIPT = rm -rf $(1)/script && $(PYTHON) -m model.host_script write --out $(1)/script --count 600 && \
	timeout 900 $(1)/tb_host_dev +host_script +case=$$(cd $(1)/script && pwd) +phy_dump=$(1)/script/frames \
	  > $(1)/script/run.log 2>&1; grep -E '^(PASS|FAIL) ' $(1)/script/run.log | sed 's/^/script: /'; \
	grep -q '^PASS host_script' $(1)/script/run.log || failed=$$((failed + 1)); \
	if $(PYTHON) -m model.host_script check --case $(1)/script > $(1)/script/check.log 2>&1 && \
	   $(PYTHON) -m model.host_replay $(1)/script/frames --lifetime-ps $(HOSTTB_LIFETIME_PS) >> $(1)/script/check.log 2>&1; \
	then echo "PASS script check_case and replay: $$(tail -1 $(1)/script/check.log)"; \
	else failed=$$((failed + 1)); echo "FAIL script check"; tail -5 $(1)/script/check.log; fi;

hosttb-self: $(HOSTTB_DIR)/self/tb_host_dev
	@failed=0; \
	$(call HOSTTB_RUN,$(HOSTTB_DIR)/self,plus100,+phy_ppm=100) \
	$(call HOSTTB_RUN,$(HOSTTB_DIR)/self,minus100,+phy_ppm=-100) \
	$(call HOSTTB_SCRIPT,$(HOSTTB_DIR)/self) \
	for fault in no_stored bad_checksum wrong_status; do \
	  timeout 300 $(HOSTTB_DIR)/self/tb_host_dev +board_fault=$$fault +limit_us=5000 > $(HOSTTB_DIR)/self/$$fault.log 2>&1; \
	  if grep -q '^FAIL' $(HOSTTB_DIR)/self/$$fault.log; then \
	    echo "PASS board fault $$fault caught: $$(grep -c '^FAIL' $(HOSTTB_DIR)/self/$$fault.log) checks failed"; \
	  else failed=$$((failed + 1)); echo "FAIL board fault $$fault not caught"; fi; \
	done; \
	echo "hosttb-self: $$failed failed"; test $$failed -eq 0

hosttb-test: $(HOSTTB_DIR)/dut/tb_host_dev
	@failed=0; \
	$(call HOSTTB_RUN,$(HOSTTB_DIR)/dut,plus100,+phy_ppm=100) \
	$(call HOSTTB_RUN,$(HOSTTB_DIR)/dut,minus100,+phy_ppm=-100 +readout_stall=20) \
	$(call HOSTTB_SCRIPT,$(HOSTTB_DIR)/dut) \
	echo "hosttb-test: $$failed failed"; test $$failed -eq 0

# each planted fault in a copy of the host port RTL must fail the bench; make -j 2 runs two side by side
HOSTTB_MUTANTS = $(shell seq 1 $$(grep -c . tb/unit/host_dev/mutants.txt))

$(HOSTTB_DIR)/mutants/%/verdict: $(HOSTTB_BENCH) $(HOSTTB_TB) $(HOSTTB_RTL) $(HOSTTB_VLT) tb/unit/host_dev/mutants.txt
	@rm -rf $(@D) && mkdir -p $(@D)/rtl && cp rtl/host/*.sv $(@D)/rtl/
	@line=$$(sed -n '$*p' tb/unit/host_dev/mutants.txt); file=$${line%%|*}; \
	sed -i "$${line#*|}" $(@D)/rtl/$$file; \
	if cmp -s rtl/host/$$file $(@D)/rtl/$$file; then echo "FAIL mutant $* ($$file): edit did not apply" > $@; exit 0; fi; \
	if ! $(VERILATOR) --binary --timing --timescale 1ps/1ps -Wno-PINMISSING -fno-life -j 1 $(HOSTTB_FAST) \
	     --top-module tb_host_dev -o tb_host_dev --Mdir $(@D)/obj tb/prims/models.vlt -Itb/prims -y tb/prims \
	     $(HOSTTB_VLT) rtl/dbf_pkg.sv rtl/common/dbf_sync.sv rtl/common/dbf_reset_sync.sv rtl/common/dbf_skid.sv rtl/common/dbf_ebr_512x36.sv \
	     $(@D)/rtl/*.sv \
	     $(HOSTTB_BENCH) $(HOSTTB_TB) > $(@D)/build.log 2>&1; then \
	  echo "FAIL mutant $* ($$file): does not build" > $@; exit 0; fi; \
	timeout 600 $(@D)/obj/tb_host_dev +limit_us=8000 > $(@D)/run.log 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then echo "FAIL mutant $* ($$file): timed out, undecided" > $@; \
	elif grep -q '^FAIL ' $(@D)/run.log || ! grep -q ' passed, 0 failed' $(@D)/run.log; then \
	  echo "PASS mutant $* ($$file) caught: $$(grep -m1 -E '^(error:|FAIL )' $(@D)/run.log)" > $@; \
	else echo "FAIL mutant $* ($$file) not caught" > $@; fi

hosttb-mutants: $(addprefix $(HOSTTB_DIR)/mutants/,$(addsuffix /verdict,$(HOSTTB_MUTANTS)))
	@cat $^; passed=$$(cat $^ | grep -c '^PASS'); failed=$$(cat $^ | grep -c '^FAIL'); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -eq $(words $(HOSTTB_MUTANTS))
