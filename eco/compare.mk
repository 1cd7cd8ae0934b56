# Release 1.5 against release 1.4 at every port and cycle of the bench

ECO_COMPARE_START ?= build/ild_top/route/results/asap7/ild_top/base/6_final.v
ECO_COMPARE_ECO ?= build/ild_top/route/results/asap7/ild_top/eco/6_final.v
ECO_COMPARE_JOBS ?= 2
ECO_COMPARE_CASES := tests/cases/eco_compare

eco_compare = ECO_COMPARE_SIM='$(BANK_SIM_CMD)' python3 scripts/eco_compare.py \
  --model $(SIM_CHECK_ICG) --model $(SIM_CHECK_REGFILE) --jobs $(ECO_COMPARE_JOBS) \
  --timeout $(SIM_CHECK_TIMEOUT) --start-name "release 1.4"

.PHONY: eco-compare eco-compare-case

# Either side can also be an RTL folder, such as ECO_COMPARE_ECO=build/eco/rtl
eco-compare:
	$(eco_compare) --start $(ECO_COMPARE_START) --eco $(ECO_COMPARE_ECO) --eco-name "release 1.5" \
	  --out build/eco_compare/main

# Bad inputs, each of which must fail at apb_pready alone.
# The case runs start from release 1.4's routed top where the build has it, else from rtl/.
ECO_COMPARE_CASE_START ?= $(or $(wildcard $(ECO_COMPARE_START)),rtl)
eco-compare-case: $(ECO_RTL)/.patched
	$(eco_compare) --start $(ECO_COMPARE_CASE_START) --eco $(ECO_RTL) \
	  --eco-patch $(ECO_COMPARE_CASES)/wide_decode.patch --eco-name "the patched RTL with the wide decode" \
	  --expect-mismatch apb_pready --expect-where outside --out build/eco_compare/case_wide_decode
	$(eco_compare) --start $(ECO_COMPARE_CASE_START) --eco $(ECO_RTL) --eco-name "the patched RTL" \
	  --no-window --expect-mismatch apb_pready --expect-where window --out build/eco_compare/case_no_window
