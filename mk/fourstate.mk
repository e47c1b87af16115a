RELEASE_BUILT += fourstate-top

FOURSTATE_DIR   = $(BUILD)/fourstate
FOURSTATE_TB    = tb/fourstate/tb_fourstate_link.sv tb/fourstate/tb_fourstate.sv
FOURSTATE_LIST  = tb/fourstate/control_signals.txt
FOURSTATE_CELLS = tb/fourstate/bwmux.v
FOURSTATE_RUN  ?= 60000
IVERILOG       ?= iverilog
VVP            ?= vvp

# host port waits shortened as in the top-level testbench, so that the PHY
# reset ends and the management interface runs within the run
FOURSTATE_PARAMS = -G HOST_LIFETIME_CYCLES=1250 -G PHY_RESET_CYCLES=125 -G PHY_WAIT_CYCLES=125

# planted fault: the PHY reset pin register loses its reset
FOURSTATE_PLANT_FILE = rtl/host/dbf_host_mdio.sv
FOURSTATE_PLANT_SED  = /phy_reset_n <= 1'b0;/d
FOURSTATE_PLANT_RUN ?= 5000

.PHONY: fourstate-top
.PRECIOUS: $(FOURSTATE_DIR)/%/dbf_core.v $(FOURSTATE_DIR)/%/tb.vvp

# icarus rejects several constructs of the RTL (unpacked array parameters, structure
# array members, generate indices in port expressions), so it runs the netlist that the
# synthesis front end elaborates, before any optimization
$(FOURSTATE_DIR)/%/dbf_core.v: $(RTL_SOURCES) $(IO_CELLS)
	@mkdir -p $(@D)
	@rm -rf $(@D)/rtl && mkdir -p $(@D)/rtl && cp --parents $(RTL_SOURCES) $(@D)/rtl
	@if [ "$*" = planted ]; then \
	  sed -i "$(FOURSTATE_PLANT_SED)" $(@D)/rtl/$(FOURSTATE_PLANT_FILE); \
	  if cmp -s $(@D)/rtl/$(FOURSTATE_PLANT_FILE) $(FOURSTATE_PLANT_FILE); then echo "fourstate: sed changed nothing"; exit 1; fi; \
	fi
	@echo "yosys: elaborating dbf_core ($*) into $@"
	@$(YOSYS) -q -l $(@D)/yosys.log -p "read_verilog -lib $(IO_CELLS); \
	  read_slang $(CELLS_BB) $(addprefix $(@D)/rtl/,$(RTL_SOURCES)) --top dbf_core $(FOURSTATE_PARAMS); \
	  hierarchy -top dbf_core; proc; memory_collect; opt_clean; write_verilog -noattr $@"

$(FOURSTATE_DIR)/%/tb.vvp: $(FOURSTATE_DIR)/%/dbf_core.v $(FOURSTATE_TB) $(FOURSTATE_LIST) $(FOURSTATE_CELLS) \
                           tb/fourstate/gen_probes.py $(wildcard tb/prims/*.v)
	$(PYTHON) tb/fourstate/gen_probes.py --list $(FOURSTATE_LIST) --netlist $< --out $(@D)/probes.svh
	$(IVERILOG) -g2012 -o $@ -s tb_fourstate -I$(@D) -y tb/prims -Itb/prims $(FOURSTATE_CELLS) $< \
	  $(FOURSTATE_TB) > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }
	@! grep -i "warning" $(@D)/build.log || { echo "fourstate: icarus warnings"; exit 1; }

# idle run after reset with one trigger pulse, and the planted run, which must fail on the
# PHY reset pin that the idle run leaves clean
fourstate-top: $(FOURSTATE_DIR)/clean/tb.vvp $(FOURSTATE_DIR)/planted/tb.vvp
	timeout 900 $(VVP) -n $< +run_ns=$(FOURSTATE_RUN) > $(FOURSTATE_DIR)/clean/run.log 2>&1 \
	  || { tail -30 $(FOURSTATE_DIR)/clean/run.log; exit 1; }
	timeout 600 $(VVP) -n $(FOURSTATE_DIR)/planted/tb.vvp +run_ns=$(FOURSTATE_PLANT_RUN) > $(FOURSTATE_DIR)/planted/run.log 2>&1 \
	  || { tail -30 $(FOURSTATE_DIR)/planted/run.log; exit 1; }
	@grep -q '^FAIL .*pins phy_reset_n ' $(FOURSTATE_DIR)/planted/run.log \
	  && ! grep -q '^PASS' $(FOURSTATE_DIR)/planted/run.log \
	  && ! grep -q '^FAIL .*pins phy_reset_n ' $(FOURSTATE_DIR)/clean/run.log \
	  || { echo "planted PHY reset fault was not caught"; exit 1; }
	@echo "planted PHY reset fault caught: $$(grep -m1 '^FAIL .*pins phy_reset_n ' $(FOURSTATE_DIR)/planted/run.log)"
	@sed -n '/^domain/,$$p' $(FOURSTATE_DIR)/clean/run.log
	@grep -q '^PASS' $(FOURSTATE_DIR)/clean/run.log && ! grep -q '^FAIL' $(FOURSTATE_DIR)/clean/run.log \
	  || { grep -m 20 '^FAIL' $(FOURSTATE_DIR)/clean/run.log; exit 1; }
