# white-box checks bound to the RTL, on the sign-off's testbench top
# Works included from the Makefile or alone (make -f scripts/intent.mk).

INTENT_BUILD := build/intent
INTENT_BENCH := $(INTENT_BUILD)/obj/bench
INTENT_JOBS ?= 3

# The packages come first, and the bind statements last.
INTENT_SOURCES := rtl/qe_pkg.sv tb/intent/intent_pkg.sv $(sort $(wildcard tb/macros/*.sv)) \
  $(filter-out rtl/qe_pkg.sv,$(sort $(wildcard rtl/*.sv))) tb/qe_bench.sv tb/qe_engine_tb.sv \
  $(filter-out tb/intent/intent_pkg.sv tb/intent/intent_bind.sv,$(sort $(wildcard tb/intent/*.sv))) \
  tb/intent/intent_bind.sv

# The sign-off's nine runs. BATCHES starts three packets short of bit 23 in the workload run.
INTENT_RUNS := test=workload,intent_batches_from=8388605 test=random_a,seed=1 test=random_b,seed=2 \
  test=registers test=stalls,seed=3 test=review test=core_reset,seed=4 test=cfg_reset,seed=5 test=egress

.PHONY: check-intent

check-intent: $(INTENT_BENCH)
	@rm -rf $(INTENT_BUILD)/runs
	@mkdir -p $(INTENT_BUILD)/runs
	@failed=0; \
	for run in $(INTENT_RUNS); do \
	  name=$${run%%,*}; name=$${name#test=}; \
	  log=$(INTENT_BUILD)/runs/$$name.log; \
	  code=0; \
	  $(INTENT_BENCH) $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=0.909 > $$log 2>&1 || code=$$?; \
	  if [ $$code -eq 0 ] && grep -qx 'BENCH PASS' $$log && grep -qx 'INTENT RUN END' $$log \
	      && ! grep -q '^INTENT FAIL' $$log; then \
	    echo "$$run: pass"; \
	  else \
	    echo "$$run: failed with exit code $$code, see $$log"; \
	    grep -m 2 -e '^INTENT FAIL' -e 'BENCH FAIL' $$log || tail -n 3 $$log; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	awk -v failed=$$failed -v runs=$(words $(INTENT_RUNS)) -f tb/intent/intent_summary.awk $(INTENT_BUILD)/runs/*.log

# The clock gate cell model is taken from scripts/run_sizes.sh, as for the other benches.
$(INTENT_BENCH): $(INTENT_SOURCES) scripts/run_sizes.sh scripts/intent.mk
	@mkdir -p $(INTENT_BUILD)
	sed -n "/<<'MODEL'/,/^MODEL$$/{//!p}" scripts/run_sizes.sh > $(INTENT_BUILD)/cells.sv
	grep -q '^module ICGx1_ASAP7_75t_L ' $(INTENT_BUILD)/cells.sv
	nice -n 10 verilator --binary --timing --assert -j $(INTENT_JOBS) --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style --top-module qe_engine_tb -o bench -Irtl -Itb \
	  --Mdir $(INTENT_BUILD)/obj $(INTENT_BUILD)/cells.sv $(INTENT_SOURCES) > $(INTENT_BUILD)/build.log 2>&1 \
	  || { tail -n 20 $(INTENT_BUILD)/build.log; echo "INTENT FAIL build, see $(INTENT_BUILD)/build.log"; exit 1; }
