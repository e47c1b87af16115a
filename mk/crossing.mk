RELEASE_BUILT += crossing-report
RELEASE_PLANTED += crossing-selftest

CROSSING_DIR    = $(BUILD)/crossing
CROSSING_TABLE  = constraints/crossings.tsv
CROSSING_SCRIPT = $(PYTHON) flow/crossing_report.py
# a place and route run and its netlist, by default those of this build folder and every release seed
CROSSING_PNR     ?= $(PNR_DIR)
CROSSING_NETLIST ?= $(SYNTH_DIR)/dbf_top.json
CROSSING_SEEDS   ?= $(RELEASE_SEEDS)

.PHONY: crossing-report crossing-selftest

crossing-report:
	@mkdir -p $(CROSSING_DIR)
	@failed=0; for seed in $(CROSSING_SEEDS); do \
	  echo "crossing-report: seed $$seed of $(CROSSING_PNR)"; \
	  $(CROSSING_SCRIPT) $(CROSSING_PNR)/seed$$seed/routing.json --table $(CROSSING_TABLE) \
	    --report-json $(CROSSING_PNR)/seed$$seed/report.json --log $(CROSSING_PNR)/seed$$seed/nextpnr.log \
	    --netlist $(CROSSING_NETLIST) --lpf constraints/clocks.lpf --clocks-sv rtl/top/dbf_clocks.sv \
	    --run "seed $$seed of $(CROSSING_PNR)" \
	    --markdown $(CROSSING_DIR)/seed$$seed.md > $(CROSSING_DIR)/seed$$seed.out 2>&1 || failed=1; \
	  cat $(CROSSING_DIR)/seed$$seed.out; \
	done; test $$failed -eq 0

# planted designs: the correct one must pass, and each fault must fail for its own reason alone
CROSSING_TEST    = flow/tests/crossing
CROSSING_PLANTS  = good unsync logic slow
CROSSING_EXPECT_good   =
CROSSING_EXPECT_unsync = not listed
CROSSING_EXPECT_logic  = logic before the synchronizer
CROSSING_EXPECT_slow   = over the bound
CROSSING_TEST_RTL = rtl/common/dbf_sync.sv rtl/common/dbf_reset_sync.sv $(CROSSING_TEST)/crossing_design.sv

$(CROSSING_DIR)/test/%/routing.json: $(CROSSING_TEST_RTL) $(CROSSING_TEST)/clocks.py flow/dump_placement.py
	@mkdir -p $(@D)
	$(YOSYS) -q -l $(@D)/yosys.log -p "read_slang $(if $(filter-out good,$*),-D PLANT_$(shell echo $* | tr a-z A-Z)) \
	  $(CROSSING_TEST_RTL) --top crossing_design; synth_ecp5 -nowidelut -top crossing_design -json $(@D)/design.json"
	ROUTING_OUT=$@ PLACEMENT_OUT=$(@D)/placement.json $(NEXTPNR) --85k --package CABGA554 --speed 7 \
	  --out-of-context --placer static --seed 1 --threads 1 --json $(@D)/design.json --pre-pack $(CROSSING_TEST)/clocks.py \
	  --post-route flow/dump_placement.py --report $(@D)/report.json --log $(@D)/nextpnr.log > /dev/null

crossing-selftest: $(foreach plant,$(CROSSING_PLANTS),$(CROSSING_DIR)/test/$(plant)/routing.json)
	$(PYTHON) -m pytest -q -p no:cacheprovider flow/tests/test_crossing_report.py
	@failed=0; \
	for plant in $(CROSSING_PLANTS); do \
	  out=$(CROSSING_DIR)/test/$$plant/report.out; \
	  $(CROSSING_SCRIPT) $(CROSSING_DIR)/test/$$plant/routing.json --table $(CROSSING_TEST)/crossings.tsv \
	    --report-json $(CROSSING_DIR)/test/$$plant/report.json --log $(CROSSING_DIR)/test/$$plant/nextpnr.log \
	    --markdown $(CROSSING_DIR)/test/$$plant/report.md > $$out 2>&1; \
	  status=$$?; \
	  case $$plant in \
	    good)   expect="$(CROSSING_EXPECT_good)";; \
	    unsync) expect="$(CROSSING_EXPECT_unsync)";; \
	    logic)  expect="$(CROSSING_EXPECT_logic)";; \
	    slow)   expect="$(CROSSING_EXPECT_slow)";; \
	  esac; \
	  grep -E "^FAIL |crossing-report: FAIL" $$out > $$out.fail; \
	  if [ -n "$$expect" ]; then other=$$(grep -v "^FAIL $$expect" $$out.fail | head -1); \
	  else other=$$(head -1 $$out.fail); fi; \
	  if [ -z "$$expect" ] && [ $$status -eq 0 ] && [ -z "$$other" ]; then echo "PASS $$plant passes"; \
	  elif [ -n "$$expect" ] && [ $$status -eq 1 ] && [ -z "$$other" ] && grep -q "^FAIL $$expect" $$out; then \
	    echo "PASS $$plant fails: $$(grep -m1 "^FAIL $$expect" $$out)"; \
	  else echo "FAIL $$plant (status $$status)"; cat $$out; failed=1; fi; \
	done; \
	printf 'group\tmethod\tfrom\n' > $(CROSSING_DIR)/test/short.tsv; \
	if $(CROSSING_SCRIPT) $(CROSSING_DIR)/test/good/routing.json --table $(CROSSING_DIR)/test/short.tsv \
	  --markdown $(CROSSING_DIR)/test/short.md > $(CROSSING_DIR)/test/short.out 2>&1 \
	  || ! grep -q "header must begin" $(CROSSING_DIR)/test/short.out; then \
	  echo "FAIL a table with a short header"; cat $(CROSSING_DIR)/test/short.out; failed=1; \
	else echo "PASS a table with a short header fails: $$(cat $(CROSSING_DIR)/test/short.out)"; fi; \
	sed 's/request to request_sync.meta/request to absent.meta/' $(CROSSING_TEST)/crossings.tsv > $(CROSSING_DIR)/test/unpaired.tsv; \
	if $(CROSSING_SCRIPT) $(CROSSING_DIR)/test/good/routing.json --table $(CROSSING_DIR)/test/unpaired.tsv \
	  --report-json $(CROSSING_DIR)/test/good/report.json --log $(CROSSING_DIR)/test/good/nextpnr.log \
	  --markdown $(CROSSING_DIR)/test/unpaired.md > $(CROSSING_DIR)/test/unpaired.out 2>&1 \
	  || ! grep -q "^FAIL request path not found" $(CROSSING_DIR)/test/unpaired.out \
	  || grep -E "^FAIL |crossing-report: FAIL" $(CROSSING_DIR)/test/unpaired.out | grep -qv "^FAIL request path not found"; then \
	  echo "FAIL a held word without its request"; cat $(CROSSING_DIR)/test/unpaired.out; failed=1; \
	else echo "PASS a held word without its request fails: $$(grep -m1 "^FAIL request" $(CROSSING_DIR)/test/unpaired.out)"; fi; \
	if $(CROSSING_SCRIPT) $(CROSSING_DIR)/test/absent/routing.json --table $(CROSSING_TEST)/crossings.tsv \
	  --markdown $(CROSSING_DIR)/test/absent.md > $(CROSSING_DIR)/test/absent.out 2>&1 \
	  || ! grep -q "routing.json: missing" $(CROSSING_DIR)/test/absent.out; then \
	  echo "FAIL a missing routed dump"; cat $(CROSSING_DIR)/test/absent.out; failed=1; \
	else echo "PASS a missing routed dump fails: $$(cat $(CROSSING_DIR)/test/absent.out)"; fi; \
	test $$failed -eq 0
