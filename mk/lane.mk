LANE_DIR   = $(BUILD)/lane
LANE_RTL   = rtl/dbf_pkg.sv rtl/lane/dbf_lane_pkg.sv rtl/lane/dbf_lane_twiddle_pkg.sv \
             rtl/lane/dbf_lane_delay.sv rtl/lane/dbf_lane_track.sv rtl/lane/dbf_lane_bf2i.sv \
             rtl/lane/dbf_lane_bf2ii.sv rtl/lane/dbf_lane_cmul.sv rtl/lane/dbf_lane_twiddle.sv \
             rtl/lane/dbf_lane_fft.sv rtl/lane/dbf_lane_filter.sv rtl/lane/dbf_lane_framer.sv \
             rtl/lane/dbf_lane.sv
LANE_FFT   = $(filter-out rtl/dbf_pkg.sv rtl/lane/dbf_lane_filter.sv rtl/lane/dbf_lane_framer.sv \
             rtl/lane/dbf_lane.sv,$(LANE_RTL))
LANE_VLT   = rtl/lane/dbf_lane.vlt
LANE_DEV   = tb/unit/lane_dev
LANE_SEEDS ?= 1 2
VERILATOR ?= verilator

.PHONY: lane-lint lane-test lane-twiddle lane-ooc lane-faults lane-gls

lane-lint:
	$(VERILATOR) --lint-only -Wall $(LANE_VLT) $(LANE_RTL) --top-module dbf_lane

# the committed table must be what the generator writes today, and Yosys must
# load the same words into the coefficient memories
lane-twiddle:
	@mkdir -p $(LANE_DIR)
	$(PYTHON) rtl/lane/gen_twiddle.py --out $(LANE_DIR)/dbf_lane_twiddle_pkg.sv
	diff -q rtl/lane/dbf_lane_twiddle_pkg.sv $(LANE_DIR)/dbf_lane_twiddle_pkg.sv
	$(PYTHON) $(LANE_DEV)/twiddle_rom_check.py --yosys $(YOSYS)

$(LANE_DIR)/fft/Vfft_tb: $(LANE_FFT) $(LANE_DEV)/fft_tb.sv
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal -j 2 --top-module fft_tb --Mdir $(@D) \
	  $(LANE_FFT) $(LANE_DEV)/fft_tb.sv > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

$(LANE_DIR)/dev/Vlane_tb: $(LANE_RTL) $(LANE_DEV)/lane_tb.sv
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal -j 2 --top-module lane_tb --Mdir $(@D) \
	  $(LANE_RTL) $(LANE_DEV)/lane_tb.sv > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

lane-test: lane-twiddle $(LANE_DIR)/fft/Vfft_tb $(LANE_DIR)/dev/Vlane_tb
	timeout 300 $(PYTHON) $(LANE_DEV)/fft_check.py --binary $(LANE_DIR)/fft/Vfft_tb --work $(LANE_DIR)/fft
	timeout 600 $(PYTHON) $(LANE_DEV)/lane_check.py --binary $(LANE_DIR)/dev/Vlane_tb --work $(LANE_DIR)/dev

$(LANE_DIR)/ooc/dbf_lane.json: $(LANE_RTL)
	@mkdir -p $(@D)
	$(YOSYS) -q -l $(LANE_DIR)/ooc/yosys.log -p "read_slang $(LANE_RTL) --top dbf_lane; \
	  synth_ecp5 -nowidelut -top dbf_lane -json $@; tee -q -o $(LANE_DIR)/ooc/stat.txt stat"

$(LANE_DIR)/ooc/report_%.json: $(LANE_DIR)/ooc/dbf_lane.json
	$(NEXTPNR) --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 133 \
	  --seed $* --json $< --report $@ --log $(LANE_DIR)/ooc/nextpnr_$*.log > /dev/null 2>&1 \
	  || { tail -20 $(LANE_DIR)/ooc/nextpnr_$*.log; exit 1; }

lane-ooc: $(addprefix $(LANE_DIR)/ooc/report_,$(addsuffix .json,$(LANE_SEEDS)))
	$(PYTHON) $(LANE_DEV)/ooc_summary.py --freq 133 --stat $(LANE_DIR)/ooc/stat.txt $^

# each planted fault in a copy of the lane RTL must make its check fail
LANE_FAULT = $(LANE_DIR)/fault

lane-faults:
	@rm -rf $(LANE_FAULT) && mkdir -p $(LANE_FAULT)/bypass $(LANE_FAULT)/narrow $(LANE_FAULT)/table
	cp $(LANE_RTL) $(LANE_FAULT)/bypass/
	sed -i 's/assign reference_word = collide_2 ? bypass_2 : reference_hold;/assign reference_word = reference_hold;/' \
	  $(LANE_FAULT)/bypass/dbf_lane_filter.sv
	! cmp -s rtl/lane/dbf_lane_filter.sv $(LANE_FAULT)/bypass/dbf_lane_filter.sv
	$(VERILATOR) --binary --timing -Wno-fatal -j 2 --top-module lane_tb --Mdir $(LANE_FAULT)/bypass/obj \
	  $(addprefix $(LANE_FAULT)/bypass/,$(notdir $(LANE_RTL))) $(LANE_DEV)/lane_tb.sv > $(LANE_FAULT)/bypass/build.log 2>&1 \
	  || { tail -30 $(LANE_FAULT)/bypass/build.log; exit 1; }
	@if timeout 600 $(PYTHON) $(LANE_DEV)/lane_check.py --binary $(LANE_FAULT)/bypass/obj/Vlane_tb \
	  --work $(LANE_FAULT)/bypass > $(LANE_FAULT)/bypass/check.log 2>&1; then \
	  echo "lane-faults: reference bypass removed, lane_check passed"; false; \
	else tail -2 $(LANE_FAULT)/bypass/check.log; echo "lane-faults: reference bypass removed, caught"; fi
	cp $(LANE_FFT) $(LANE_FAULT)/narrow/
	sed -i 's/localparam int IN_WIDTH = s == 0 ? 17 : WIDTH;/localparam int IN_WIDTH = s == 0 || s == 2 ? 17 : WIDTH;/' \
	  $(LANE_FAULT)/narrow/dbf_lane_fft.sv
	! cmp -s rtl/lane/dbf_lane_fft.sv $(LANE_FAULT)/narrow/dbf_lane_fft.sv
	$(VERILATOR) --binary --timing -Wno-fatal -j 2 --top-module fft_tb --Mdir $(LANE_FAULT)/narrow/obj \
	  $(addprefix $(LANE_FAULT)/narrow/,$(notdir $(LANE_FFT))) $(LANE_DEV)/fft_tb.sv > $(LANE_FAULT)/narrow/build.log 2>&1 \
	  || { tail -30 $(LANE_FAULT)/narrow/build.log; exit 1; }
	@if timeout 300 $(PYTHON) $(LANE_DEV)/fft_check.py --binary $(LANE_FAULT)/narrow/obj/Vfft_tb \
	  --work $(LANE_FAULT)/narrow > $(LANE_FAULT)/narrow/check.log 2>&1; then \
	  echo "lane-faults: forward stage 2 at 17 bits, fft_check passed"; false; \
	else grep "forward block" $(LANE_FAULT)/narrow/check.log; echo "lane-faults: forward stage 2 at 17 bits, caught"; fi
	cp rtl/lane/dbf_lane_twiddle_pkg.sv rtl/lane/dbf_lane_cmul.sv rtl/lane/dbf_lane_twiddle.sv $(LANE_FAULT)/table/
	sed -i "s/32'h7D8AE707, 32'h7642CF04/32'h7D8AE707, 32'h7642CF05/" $(LANE_FAULT)/table/dbf_lane_twiddle_pkg.sv
	! cmp -s rtl/lane/dbf_lane_twiddle_pkg.sv $(LANE_FAULT)/table/dbf_lane_twiddle_pkg.sv
	@if $(PYTHON) $(LANE_DEV)/twiddle_rom_check.py --yosys $(YOSYS) --rtl $(LANE_FAULT)/table \
	  > $(LANE_FAULT)/table/check.log 2>&1; then \
	  echo "lane-faults: one twiddle word changed, twiddle_rom_check passed"; false; \
	else grep "wrong" $(LANE_FAULT)/table/check.log; echo "lane-faults: one twiddle word changed, caught"; fi

# gate level: both transforms as Yosys netlists, with the LUT, carry and flip-flop models of Yosys
# and the project's EBR and multiplier models, through fft_check.py in Icarus (about 10 minutes)
LANE_GLS     = $(LANE_DIR)/gls
LANE_LATTICE = $(shell $(YOSYS)-config --datdir)/lattice
IVERILOG    ?= iverilog

$(LANE_GLS)/fft_%.v: $(LANE_FFT)
	@mkdir -p $(@D)
	$(YOSYS) -q -l $(LANE_GLS)/$*.log -p "read_slang $(LANE_FFT) --top dbf_lane_fft \
	  -G INVERSE=$(if $(filter inverse,$*),1,0) -G WIDTH=$(if $(filter inverse,$*),17,18); \
	  synth_ecp5 -nowidelut -top dbf_lane_fft; rename dbf_lane_fft dbf_lane_fft_$*; write_verilog -noattr $@"

$(LANE_GLS)/fft_tb.vvp: $(LANE_GLS)/fft_forward.v $(LANE_GLS)/fft_inverse.v $(LANE_DEV)/fft_netlist.sv $(LANE_DEV)/fft_tb.sv
	$(IVERILOG) -g2012 -o $@ -I$(LANE_LATTICE) -Itb/prims -s fft_tb $(LANE_DEV)/lattice_cells.v \
	  tb/prims/DP16KD.v tb/prims/MULT18X18D.v $^ > $(LANE_GLS)/build.log 2>&1 || { tail -20 $(LANE_GLS)/build.log; exit 1; }

lane-gls: $(LANE_GLS)/fft_tb.vvp
	printf '#!/bin/sh\nexec vvp -n %s "$$@"\n' $(CURDIR)/$< > $(LANE_GLS)/run.sh && chmod +x $(LANE_GLS)/run.sh
	@rm -rf $(LANE_GLS)/work && mkdir -p $(LANE_GLS)/work
	timeout 1800 $(PYTHON) $(LANE_DEV)/fft_check.py --binary $(LANE_GLS)/run.sh --work $(LANE_GLS)/work
