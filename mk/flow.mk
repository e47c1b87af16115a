YOSYS_ECP5  := $(shell $(YOSYS)-config --datdir 2>/dev/null)/ecp5
CELLS_BB    := $(YOSYS_ECP5)/cells_bb.v
RTL_SOURCES  = rtl/dbf_pkg.sv $(sort $(wildcard rtl/common/*.sv)) \
               $(sort $(wildcard rtl/ctrl/*.sv)) $(sort $(wildcard rtl/link/*.sv)) \
               $(sort $(wildcard rtl/beam/*.sv)) $(sort $(wildcard rtl/lane/*.sv)) \
               $(sort $(wildcard rtl/host/*.sv)) $(sort $(wildcard rtl/capture/*.sv)) \
               $(sort $(wildcard rtl/top/*.sv))
RTL_INCLUDES = $(wildcard rtl/*/*.svh rtl/*/*.mem rtl/*/*.hex)
# i/o register cells that yosys maps to flip-flops packed into the pin's i/o logic
IO_CELLS     = tb/prims/OFS1P3DX.v tb/prims/OFS1P3BX.v tb/prims/IFS1P3DX.v tb/prims/BB.v
LPF          = constraints/pins.lpf constraints/clocks.lpf
FLOORPLAN    = constraints/floorplan.py
DEVICE_FLAGS = --85k --package CABGA554 --speed 7
STAGE        = $(PYTHON) flow/stage.py
# front end and mapping of every synthesis of the design, so that the gate-level netlist is built as the release's
READ_RTL     = read_verilog -lib $(IO_CELLS); read_slang $(CELLS_BB) $(RTL_SOURCES)
SYNTH_ECP5   = synth_ecp5 -nowidelut

SYNTH_DIR = $(BUILD)/synth
PNR_DIR   = $(BUILD)/pnr

.PHONY: pins synth pack pnr pnr-explore bit flow-test
pins:
	$(PYTHON) constraints/pinplan.py --check

# the synthesis stage and the clock frequency check on their own
flow-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider flow/tests/test_synth_stage.py flow/tests/test_check_clocks.py

# the netlist is stripped and checked under a temporary name and renamed into place, all inside the
# stage, so a visit that finds synthesis up to date (every release seed makes one) never writes it
synth: $(SYNTH_DIR)/dbf_top.json
$(SYNTH_DIR)/dbf_top.json: FORCE
	@mkdir -p $(SYNTH_DIR)
	$(STAGE) $(SYNTH_DIR)/synth.stamp --out $@ --in $(RTL_SOURCES) $(RTL_INCLUDES) $(IO_CELLS) -- sh -c ' \
	  $(YOSYS) -q -l $(SYNTH_DIR)/yosys.log -p "$(READ_RTL) --top dbf_top; \
	    $(SYNTH_ECP5) -top dbf_top -json $@.$$$$.tmp; tee -q -o $(SYNTH_DIR)/stat.txt stat" && \
	  $(PYTHON) flow/strip_carry_out.py $@.$$$$.tmp && \
	  $(PYTHON) flow/check_synth.py $(SYNTH_DIR) && \
	  mv $@.$$$$.tmp $@ || { rm -f $@.$$$$.tmp; exit 1; }'

pack: synth pins
	@mkdir -p $(PNR_DIR)
	$(NEXTPNR) $(DEVICE_FLAGS) --json $(SYNTH_DIR)/dbf_top.json $(addprefix --lpf ,$(LPF)) \
	  --pack-only --log $(PNR_DIR)/pack.log
	$(PYTHON) flow/check_pack.py $(PNR_DIR)/pack.log

# release place and route: timing must close on every clock
PNR_FLAGS = $(DEVICE_FLAGS) --json $(SYNTH_DIR)/dbf_top.json $(addprefix --lpf ,$(LPF)) \
  --placer static --seed $(SEED) --pre-place $(FLOORPLAN) --post-route flow/dump_placement.py \
  --report $(PNR_DIR)/seed$(SEED)/report.json --detailed-timing-report \
  --textcfg $(PNR_DIR)/seed$(SEED)/dbf_top.config --log $(PNR_DIR)/seed$(SEED)/nextpnr.log

pnr: synth pins
	@mkdir -p $(PNR_DIR)/seed$(SEED)
	PLACEMENT_OUT=$(PNR_DIR)/seed$(SEED)/placement.json ROUTING_OUT=$(PNR_DIR)/seed$(SEED)/routing.json \
	$(STAGE) $(PNR_DIR)/seed$(SEED)/pnr.stamp --out $(PNR_DIR)/seed$(SEED)/dbf_top.config \
	  --in $(SYNTH_DIR)/dbf_top.json $(LPF) $(FLOORPLAN) -- $(NEXTPNR) $(PNR_FLAGS)

# exploratory run that records timing without stopping at the first failing clock
pnr-explore: synth pins
	@mkdir -p $(PNR_DIR)/seed$(SEED)
	PLACEMENT_OUT=$(PNR_DIR)/seed$(SEED)/placement.json \
	$(STAGE) $(PNR_DIR)/seed$(SEED)/explore.stamp --out $(PNR_DIR)/seed$(SEED)/report.json \
	  --in $(SYNTH_DIR)/dbf_top.json $(LPF) $(FLOORPLAN) -- $(NEXTPNR) $(PNR_FLAGS) --timing-allow-fail
	$(PYTHON) flow/placement_png.py $(PNR_DIR)/seed$(SEED)/placement.json $(PNR_DIR)/seed$(SEED)/placement.png

bit: pnr
	ecppack --compress $(PNR_DIR)/seed$(SEED)/dbf_top.config $(PNR_DIR)/seed$(SEED)/dbf_top.bit

FORCE:
