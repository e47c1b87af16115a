DWELL_DIR     = $(BUILD)/dwell
MURPHI_DIR    = $(DWELL_DIR)/murphi
MURPHI_MODELS = host_channel dwell_distribution dwell_pipeline
RUMUR        ?= rumur
MODEL_CC     ?= cc
MODEL_TIMEOUT ?= 300

.PHONY: model dwell-model dwell-model-mutants
model: dwell-model

dwell-model: $(addprefix $(MURPHI_DIR)/,$(addsuffix .pass,$(MURPHI_MODELS)))

$(MURPHI_DIR)/%.pass: model/murphi/%.m
	@mkdir -p $(MURPHI_DIR)
	$(RUMUR) --threads 2 --deadlock-detection stuck -o $(MURPHI_DIR)/$*.c $<
	$(MODEL_CC) -O2 -mcx16 -o $(MURPHI_DIR)/$* $(MURPHI_DIR)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MURPHI_DIR)/$* > $(MURPHI_DIR)/$*.log 2>&1 \
	  || { tail -40 $(MURPHI_DIR)/$*.log; exit 1; }
	grep -q "No error found" $(MURPHI_DIR)/$*.log
	grep "states, " $(MURPHI_DIR)/$*.log > $@

# every planted fault must be caught by its model
dwell-model-mutants: model/murphi/mutants.tsv $(addprefix model/murphi/,$(addsuffix .m,$(MURPHI_MODELS)))
	@mkdir -p $(MURPHI_DIR)/mutants
	@status=0; while IFS='	' read -r model name script; do \
	  out=$(MURPHI_DIR)/mutants/$$model-$$name; \
	  sed "$$script" model/murphi/$$model.m > $$out.m; \
	  if cmp -s $$out.m model/murphi/$$model.m; then echo "$$model $$name: sed changed nothing"; status=1; continue; fi; \
	  $(RUMUR) --threads 2 --deadlock-detection stuck -o $$out.c $$out.m && \
	  $(MODEL_CC) -O2 -mcx16 -o $$out $$out.c -lpthread || { echo "$$model $$name: build failed"; status=1; continue; }; \
	  timeout $(MODEL_TIMEOUT) $$out > $$out.log 2>&1; rc=$$?; \
	  if [ $$rc -eq 124 ]; then echo "$$model $$name: time-out"; status=1; \
	  elif grep -q "No error found" $$out.log; then echo "$$model $$name: not caught"; status=1; \
	  else echo "$$model $$name: caught, $$(grep -m1 -A2 -E 'error trace for|violated' $$out.log | tail -1 | sed 's/^[[:space:]]*//; s/^[^ ]*: //')"; fi; \
	done < model/murphi/mutants.tsv; exit $$status
