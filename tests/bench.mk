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

.PHONY: perrs-bench perrs-bench-case own-bench own-bench-case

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

# Four repaired defects (z immediates under REX.W, CHUNKS in the redirect cycle, a core
# reset that meets a waiting APB access, and the APB side seeing the core out of reset
# late), and three cases for mutant survivors of release 1.5.1: prefix runs of several
# passes, closed exits beside an open chain, and redirects that meet a pair on its way
# to the queue
OWN_BENCH_OUT := $(BENCH_OUT)/own
OWN_TESTS ?= all z_immediate z_immediate_split chunks_redirect reset_long reset_short reset_release \
  prefix_passes open_neighbours stale_writes
own_run = $(bench_run) --bench tests/bench/ild_own_tb.sv --top ild_own_tb --seed $(BENCH_SEED) --design design.json

# Every test alone and all of them in one run
own-bench:
	$(own_run) --tests "$(OWN_TESTS)" --out $(OWN_BENCH_OUT)/main

# Each patch in tests/cases/own_bench undoes one repair on the current RTL, and each one
# in tests/cases/mutants is a survivor of a sign-off draw. It must fail every test named
# with it, each run showing its own symptom in its log: the reported window's end mark on
# byte 4, CHUNKS0 at 15 after the ten redirects, a read answered with 0 and no error
# across the core reset, a read that ends with an error more than three pclk cycles after
# rst_n rose, the end mark of a moffs32 load behind five 66h in bank 2, OPENS rising for
# entry 5, and a window of entry 2 offered before its chunk was sent.
own_case = echo "own-bench-case: $(1) must fail $(2)"; \
  $(own_run) --patch $(or $(4),tests/cases/own_bench)/$(1).patch --tests "$(2)" --expect-fail --show 4 \
    --out $(OWN_BENCH_OUT)/$(1) || status=1; \
  for test in $(2); do \
    grep -qF '$(3)' $(OWN_BENCH_OUT)/$(1)/logs/$${test}_$(BENCH_SEED).log || \
      { echo "own-bench-case: $(1): the log of $$test lacks '$(3)'"; status=1; }; \
  done;

symptom_top_109 := byte 10 of 66 66 66 66 66 67 A1 78 56 34 12): data 12 start 0 end 0, expected 12 start 0 end 1
symptom_bank_25 := odd chunk entered at 5: OPENS0 rose by 1
symptom_queue_21 := thread 0 decoded 48 bytes, but only 32 were sent

own-bench-case:
	@status=0; \
	$(call own_case,z_immediate,z_immediate z_immediate_split,data 02 start 0 end 1) \
	$(call own_case,chunks_redirect,chunks_redirect,CHUNKS0 at 100: read 15 ) \
	$(call own_case,reset_access,reset_long reset_short,completed without an error and data 0) \
	$(call own_case,reset_release,reset_release,completed with an error more than three pclk cycles after rst_n rose) \
	$(call own_case,top_109,prefix_passes,$(symptom_top_109),tests/cases/mutants) \
	$(call own_case,bank_25,open_neighbours,$(symptom_bank_25),tests/cases/mutants) \
	$(call own_case,queue_21,stale_writes,$(symptom_queue_21),tests/cases/mutants) \
	if [ $$status -eq 0 ]; then \
	  echo "own-bench-case: PASS, each undone repair and each mutant fails its tests"; \
	else \
	  echo "own-bench-case: FAIL"; \
	fi; \
	exit $$status
