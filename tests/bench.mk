# Release 1.5: directed testbench of the parity error counters

PERRS_BENCH_OUT := $(ECO_BUILD)/perrs_bench
PERRS_TESTS ?= all reset_value thread0 thread1 both long reading dropped err_clear write_ignored apb_reset \
  neighbours core_reset
PERRS_SEED ?= 1
PERRS_MUTANTS := $(sort $(wildcard tests/cases/perrs/*.patch))

perrs_run = BENCH_SIM='$(BANK_SIM_CMD)' python3 scripts/run_bench.py --bench tests/bench/ild_perrs_tb.sv --top ild_perrs_tb \
  --model $(SIM_CHECK_ICG) --model $(SIM_CHECK_REGFILE) --seed $(PERRS_SEED) --jobs 2 --timeout $(SIM_CHECK_TIMEOUT)

.PHONY: perrs-bench perrs-bench-case

# Every test alone and all of them in one run, on the patched copy
perrs-bench: eco-rtl
	$(perrs_run) --design $(ECO_BUILD)/design.json --tests "$(PERRS_TESTS)" --out $(PERRS_BENCH_OUT)/main

# Release 1.4's RTL, which has no PERRS, and each broken counter in tests/cases/perrs must fail the bench
perrs-bench-case: eco-rtl
	@status=0; \
	if [ $(words $(PERRS_MUTANTS)) -lt 3 ]; then \
	  echo "perrs-bench-case: $(words $(PERRS_MUTANTS)) patches in tests/cases/perrs, at least 3 needed"; exit 1; \
	fi; \
	echo "perrs-bench-case: release 1.4"; \
	$(perrs_run) --design design.json --tests all --expect-fail --out $(PERRS_BENCH_OUT)/release_1.4 || status=1; \
	for patch in $(PERRS_MUTANTS); do \
	  name=$$(basename $$patch .patch); \
	  echo "perrs-bench-case: $$name"; \
	  $(perrs_run) --design $(ECO_BUILD)/design.json --patch $$patch --tests all --expect-fail \
	    --out $(PERRS_BENCH_OUT)/$$name || status=1; \
	done; \
	if [ $$status -eq 0 ]; then \
	  echo "perrs-bench-case: PASS, release 1.4 and $(words $(PERRS_MUTANTS)) broken counters fail the bench"; \
	else \
	  echo "perrs-bench-case: FAIL"; \
	fi; \
	exit $$status
