# Directed testbenches of the top beside the locked one

BENCH_OUT := build/benches
BENCH_SEED ?= 1
BENCH_JOBS ?= 2
bench_run = BENCH_SIM='$(BANK_SIM_CMD)' python3 scripts/run_bench.py --model $(SIM_CHECK_ICG) \
  --model $(SIM_CHECK_REGFILE) --jobs $(BENCH_JOBS) --timeout $(SIM_CHECK_TIMEOUT)

# Parity error counters (release 1.5)
PERRS_BENCH_OUT := $(BENCH_OUT)/perrs
PERRS_TESTS ?= all reset_value thread0 thread1 both long reading dropped err_clear write_ignored apb_reset \
  neighbours core_reset
PERRS_SEED ?= $(BENCH_SEED)
PERRS_RELEASE_1.4 := d5f2c55
PERRS_MUTANTS := $(sort $(wildcard tests/cases/perrs/*.patch))
perrs_run = $(bench_run) --bench tests/bench/ild_perrs_tb.sv --top ild_perrs_tb --seed $(PERRS_SEED)

.PHONY: perrs-bench perrs-bench-case

# Every test alone and all of them in one run
perrs-bench:
	$(perrs_run) --design design.json --tests "$(PERRS_TESTS)" --out $(PERRS_BENCH_OUT)/main

# Release 1.4's RTL, which has no PERRS, and each broken counter in tests/cases/perrs must fail the bench
perrs-bench-case:
	@status=0; \
	if [ $(words $(PERRS_MUTANTS)) -lt 3 ]; then \
	  echo "perrs-bench-case: $(words $(PERRS_MUTANTS)) patches in tests/cases/perrs, at least 3 needed"; exit 1; \
	fi; \
	echo "perrs-bench-case: release 1.4 (commit $(PERRS_RELEASE_1.4))"; \
	$(perrs_run) --design design.json --commit $(PERRS_RELEASE_1.4) --tests all --expect-fail \
	  --out $(PERRS_BENCH_OUT)/release_1.4 || status=1; \
	for patch in $(PERRS_MUTANTS); do \
	  name=$$(basename $$patch .patch); \
	  echo "perrs-bench-case: $$name"; \
	  $(perrs_run) --design design.json --patch $$patch --tests all --expect-fail \
	    --out $(PERRS_BENCH_OUT)/$$name || status=1; \
	done; \
	if [ $$status -eq 0 ]; then \
	  echo "perrs-bench-case: PASS, release 1.4 and $(words $(PERRS_MUTANTS)) broken counters fail the bench"; \
	else \
	  echo "perrs-bench-case: FAIL"; \
	fi; \
	exit $$status
