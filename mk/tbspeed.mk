# top-level cases of ci in one pool on one testbench build, the longest simulated run first, so that the
# longest case never starts last
TB_CASE_JOBS  ?= 12
TB_POOL_CASES  = short $(DR_CASES) $(CAPTURE_CASES)
TB_POOL_DIR   := $(TB_BUILD)/pool

.PHONY: tb-top tb-cases

tb-top: $(TB_BUILD)/top/tb_top

tb-cases: $(TB_BUILD)/top/tb_top
	@rm -rf $(TB_POOL_DIR) && mkdir -p $(TB_POOL_DIR)/length
	@printf '%s\n' $(TB_POOL_CASES) | xargs -P $(TB_CASE_JOBS) -I {} sh -c \
	  '$(PYTHON) -m model.gen_case --case {} --out $(TB_POOL_DIR)/length/{} > /dev/null 2>&1; \
	   echo "$$(sed -n "s/^run_until_ps //p" $(TB_POOL_DIR)/length/{}/case.cfg 2>/dev/null) {}"' \
	  | sort -k1,1nr > $(TB_POOL_DIR)/order.txt
	@awk '{ print $$NF }' $(TB_POOL_DIR)/order.txt | xargs -P $(TB_CASE_JOBS) -I {} sh -c \
	  '$(MAKE) --no-print-directory tb-case CASE={} > $(TB_POOL_DIR)/{}.log 2>&1; echo "$$?" > $(TB_POOL_DIR)/{}.rc'
	@passed=0; failed=0; \
	for c in $(TB_POOL_CASES); do \
	  wall=$$(sed -n 's/^tb: wall time //p' $(TB_POOL_DIR)/$$c.log 2>/dev/null); \
	  if [ "$$(cat $(TB_POOL_DIR)/$$c.rc 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); echo "PASS $$c ($$wall)"; \
	  else failed=$$((failed + 1)); echo "FAIL $$c ($$wall)"; grep -E "^FAIL" $(TB_POOL_DIR)/$$c.log | head -5; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
