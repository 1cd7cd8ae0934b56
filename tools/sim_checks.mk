# Scan shift and four-state reset checks in the simulator
#
# scan-shift-LEVEL   shift a pattern through every chain of build/LEVEL/pnr/LEVEL.placed.v
# scan-shift         the three levels
# scan-shift-cut-LEVEL  the same on a copy with one link cut; passes only if that chain fails
# scan-shift-case    the cut chain of tests/cases/scan_cut must fail, the others pass, and a
#                    report whose order the netlist does not follow fails that chain too
# xstate-top         reset and release of the top's RTL, no X on the control outputs
# xstate-placed      the same on the placed netlists of the top and its partitions
# xstate-case        the RTL with one reset removed must fail on fetch_ready alone
# sim-checks         all of the above

SIM ?= poppy
SIM_CHECK_THREADS ?= 2
SIM_CHECK_TIMEOUT ?= 1800
SIM_CHECK_SEED ?= 1
SIM_CHECK_LEVELS := ild_lane_bank ild_queue ild_top

# Template that the scripts fill: {files} file list, {top} bench, {seed} seed.
# Netlists run with the kit's cell models, without specify blocks.
SIM_CHECK_CMD = $(SIM) sim -nospecify --timescale 1ns/1ps --threads $(SIM_CHECK_THREADS) -f {files} --top {top} --seed {seed}

# The shadow comparisons and store bound runs take two simulations side by side,
# each held to its thread count while it builds as well
BANK_SIM_CMD = $(SIM_CHECK_CMD) --build-threads $(SIM_CHECK_THREADS)

SIM_CHECK_ICG := models/ICG_ASAP7_75t_SL.sv
SIM_CHECK_REGFILE := models/fakeregfile_32x46.sv

# Chains per level, as rtl/ild_pkg.sv and the flow's SCAN_CHAIN_PORTS set them
scan_chains_ild_lane_bank := 20
scan_chains_ild_queue := 8
scan_chains_ild_top := 12

# Models and partition stubs of each level
scan_models_ild_lane_bank := $(SIM_CHECK_ICG)
scan_models_ild_queue := $(SIM_CHECK_ICG) $(SIM_CHECK_REGFILE)
scan_models_ild_top := $(SIM_CHECK_ICG)
scan_stubs_ild_top := build/ild_lane_bank/pnr/ild_lane_bank.placed.v build/ild_queue/pnr/ild_queue.placed.v

# Chain cut by each fault target: a middle bank chain, a queue chain and the top's pclk chain
scan_cut_ild_lane_bank := 10
scan_cut_ild_queue := 3
scan_cut_ild_top := 99

scan_shift_run = SCAN_SIM='$(SIM_CHECK_CMD)' python3 scripts/scan_shift.py --level $(1) \
  --expect-chains $(scan_chains_$(1)) $(addprefix --model ,$(scan_models_$(1))) \
  $(addprefix --stub ,$(scan_stubs_$(1))) --seed $(SIM_CHECK_SEED) --timeout $(SIM_CHECK_TIMEOUT)

.PHONY: scan-shift scan-shift-case xstate-top xstate-placed xstate-case sim-checks \
  $(addprefix scan-shift-,$(SIM_CHECK_LEVELS)) $(addprefix scan-shift-cut-,$(SIM_CHECK_LEVELS))

$(addprefix scan-shift-,$(SIM_CHECK_LEVELS)): scan-shift-%:
	$(call scan_shift_run,$*) --out build/dft/scan/$*

$(addprefix scan-shift-cut-,$(SIM_CHECK_LEVELS)): scan-shift-cut-%:
	$(call scan_shift_run,$*) --out build/dft/scan/$*-cut --cut $(scan_cut_$*) --expect-fail $(scan_cut_$*)

scan-shift: $(addprefix scan-shift-,$(SIM_CHECK_LEVELS))

# The same on the routed netlists, after the clock tree, repair and fill, on the chains
# that the clock tree stage stitched again
routed_netlist = build/$(1)/route/results/asap7/$(1)/base/6_final.v
routed_stubs_ild_top := $(call routed_netlist,ild_lane_bank) $(call routed_netlist,ild_queue)
.PHONY: scan-shift-routed $(addprefix scan-shift-routed-,$(SIM_CHECK_LEVELS))
$(addprefix scan-shift-routed-,$(SIM_CHECK_LEVELS)): scan-shift-routed-%:
	SCAN_SIM='$(SIM_CHECK_CMD)' python3 scripts/scan_shift.py --level $* --netlist $(call routed_netlist,$*) \
	  --chains build/$*/route/reports/asap7/$*/base/scan_chains.txt \
	  --expect-chains $(scan_chains_$*) $(addprefix --model ,$(scan_models_$*)) \
	  $(addprefix --stub ,$(routed_stubs_$*)) --seed $(SIM_CHECK_SEED) --timeout $(SIM_CHECK_TIMEOUT) \
	  --out build/dft/scan/routed-$*

scan-shift-routed: $(addprefix scan-shift-routed-,$(SIM_CHECK_LEVELS))

scan-shift-case:
	SCAN_SIM='$(SIM_CHECK_CMD)' python3 scripts/scan_shift.py --level scan_case \
	  --netlist tests/cases/scan_cut/scan_case.v --chains tests/cases/scan_cut/scan_chains.txt \
	  --model $(SIM_CHECK_ICG) --out build/dft/scan/case --expect-fail 1 --timeout $(SIM_CHECK_TIMEOUT)
	SCAN_SIM='$(SIM_CHECK_CMD)' python3 scripts/scan_shift.py --level scan_case \
	  --netlist tests/cases/scan_cut/scan_case.v --chains tests/cases/scan_cut/stale_chains.txt \
	  --model $(SIM_CHECK_ICG) --out build/dft/scan/case-stale --expect-fail 0,1 --timeout $(SIM_CHECK_TIMEOUT)

xstate_run = XSTATE_SIM='$(SIM_CHECK_CMD)' python3 scripts/xstate_check.py \
  --model $(SIM_CHECK_ICG) --model $(SIM_CHECK_REGFILE) --seed $(SIM_CHECK_SEED) --timeout $(SIM_CHECK_TIMEOUT)

xstate-top:
	$(xstate_run) --name rtl

xstate-placed:
	$(xstate_run) --name placed --netlist build/ild_top/pnr/ild_top.placed.v \
	  --netlist build/ild_lane_bank/pnr/ild_lane_bank.placed.v --netlist build/ild_queue/pnr/ild_queue.placed.v

xstate-case:
	$(xstate_run) --name no_credit_reset --patch tests/cases/xstate_no_reset/no_credit_reset.patch \
	  --expect-fail fetch_ready

sim-checks: scan-shift-case xstate-case scan-shift $(addprefix scan-shift-cut-,$(SIM_CHECK_LEVELS)) \
  xstate-top xstate-placed
