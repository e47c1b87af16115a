MODEL_DIR = $(BUILD)/model

.PHONY: model-test model-cases model-cases-current lane-vectors lane-vectors-selftest

# pytest exits 5 when it collects nothing, which fails the target like any other error
model-test:
	@mkdir -p $(MODEL_DIR)
	$(PYTHON) -m pytest -q -p no:cacheprovider model/tests --junitxml=$(MODEL_DIR)/pytest.xml

# top-level cases: the short one is committed, the rest are written on demand
model-cases:
	$(PYTHON) -m model.gen_case --case all --out $(MODEL_DIR)/cases

model-cases-current:
	@rm -rf $(MODEL_DIR)/short-check
	$(PYTHON) -m model.gen_case --case short --out $(MODEL_DIR)/short-check
	diff -r -q tests/cases/short $(MODEL_DIR)/short-check

# compression lane against the model, word for word
VERILATOR        ?= verilator
MODEL_LANE_DIR    = $(MODEL_DIR)/lane
MODEL_LANE_RTL    = $(sort $(wildcard rtl/lane/*.sv))
MODEL_LANE_VFLAGS = --binary --timing --timescale 1ps/1ps -Wno-fatal -j 2 --top-module tb_lane -o tb_lane \
                    tb/prims/models.vlt -Itb/prims -y tb/prims rtl/dbf_pkg.sv $(sort $(wildcard rtl/common/*.sv))

lane-vectors:
	@test -n "$(MODEL_LANE_RTL)" || (echo "lane-vectors: rtl/lane has no sources"; false)
	@mkdir -p $(MODEL_LANE_DIR)
	$(PYTHON) -m model.lane_vectors --out $(MODEL_LANE_DIR)/vectors
	$(VERILATOR) $(MODEL_LANE_VFLAGS) --Mdir $(MODEL_LANE_DIR)/obj $(MODEL_LANE_RTL) tb/unit/lane/tb_lane.sv > $(MODEL_LANE_DIR)/build.log 2>&1 \
	  || (tail -30 $(MODEL_LANE_DIR)/build.log; false)
	rm -f $(MODEL_LANE_DIR)/vectors/fb_seen.txt
	timeout 900 $(MODEL_LANE_DIR)/obj/tb_lane +vectors=$(MODEL_LANE_DIR)/vectors
	$(PYTHON) -m model.lane_vectors --out $(MODEL_LANE_DIR)/vectors --compare

# the harness must pass a faithful replay and fail a replay with one flipped bit
lane-vectors-selftest:
	@mkdir -p $(MODEL_LANE_DIR)
	$(PYTHON) -m model.lane_vectors --out $(MODEL_LANE_DIR)/selftest
	$(VERILATOR) $(MODEL_LANE_VFLAGS) --Mdir $(MODEL_LANE_DIR)/replay +define+LANE_UNDER_TEST=lane_replay \
	  tb/unit/lane/lane_replay.sv tb/unit/lane/tb_lane.sv > $(MODEL_LANE_DIR)/replay.log 2>&1 \
	  || (tail -30 $(MODEL_LANE_DIR)/replay.log; false)
	rm -f $(MODEL_LANE_DIR)/selftest/fb_seen.txt
	timeout 300 $(MODEL_LANE_DIR)/replay/tb_lane +vectors=$(MODEL_LANE_DIR)/selftest
	$(PYTHON) -m model.lane_vectors --out $(MODEL_LANE_DIR)/selftest --compare
	rm -f $(MODEL_LANE_DIR)/selftest/fb_seen.txt
	timeout 300 $(MODEL_LANE_DIR)/replay/tb_lane +vectors=$(MODEL_LANE_DIR)/selftest +corrupt=20000
	@if $(PYTHON) -m model.lane_vectors --out $(MODEL_LANE_DIR)/selftest --compare; then \
	  echo "lane-vectors-selftest: a corrupted word was not caught"; false; \
	else echo "lane-vectors-selftest: corrupted word caught"; fi
