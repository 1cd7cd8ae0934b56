# Tool commands

LEVELS ?= ild_lane_bank ild_queue ild_top
.PHONY: $(addprefix synth-,$(LEVELS)) $(addprefix equiv-,$(LEVELS))

SYNTH := gatesyn
EQUIV := eqcheck
SIM := poppy
PNR := laypnr

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
RTL ?= rtl

# Slow corner libraries
ASAP7_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VTS ?= LVT RVT SLVT
SYNTH_LIBS := $(foreach vt,$(SYNTH_VTS),\
  $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
REGFILE_LIB := $(ASAP7_LIBS)/fakeregfile_32x46.lib

# Cells barred from synthesis
# DFFHQx4 and DFFLQx4 have no scan twin, and the platform bars the others.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# Per-level settings
design_json = $(if $(filter ild_top,$(1)),design.json,designs/$(1).json)
design_files = $(patsubst rtl/%,$(RTL)/%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call design_json,$(1))))
macro_libs_ild_queue := $(REGFILE_LIB)
blackboxes_ild_top := ild_lane_bank ild_queue
clocks_ild_lane_bank := clk
clocks_ild_queue := clk
clocks_ild_top := clk pclk

# synth-LEVEL: gate netlist and stages in build/LEVEL/synth
$(addprefix synth-,$(LEVELS)): synth-%:
	@mkdir -p $(BUILD)/$*/synth
	@echo "synthesis of $* started"
	@start=$$(date +%s); \
	SYNTH_TOP=$* SYNTH_OUT=$(BUILD)/$*/synth SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(macro_libs_$*)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES="$(blackboxes_$*)" \
	SYNTH_SDC=$(call layout_sdc,$*) SYNTH_FILES="$(call design_files,$*)" \
	$(SYNTH) --run-record $(BUILD)/$*/synth/$*.run.json tools/synth.tcl 2>&1 | tee $(BUILD)/$*/synth/$*.log; \
	status=$${PIPESTATUS[0]}; \
	echo "synthesis of $* took $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(BUILD)/$*/synth/$*.log; \
	exit $$status

# equiv-LEVEL NETLIST=file: prove a netlist equal to the RTL of its level
# The checker refuses links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below, and sees no scan outputs on either side.
# It pairs each clock gate latch of the reference with one of the netlist, so the
# layout's copies of a gate are joined to the gate first.
EQUIV_BUDGET_S ?= 1800
$(addprefix equiv-,$(LEVELS)): equiv-%:
	@test -n "$(NETLIST)" || { echo "equiv-$*: give NETLIST=file"; exit 2; }
	@rm -rf build/$*/eqcheck
	@mkdir -p build/$*/eqcheck/in
	@echo "equivalence of $(NETLIST) against the RTL of $*"
	python3 tools/drop_ports.py $(NETLIST) $* scan_out build/$*/eqcheck/in/net.v
	python3 tools/merge_gate_copies.py build/$*/eqcheck/in/net.v build/$*/eqcheck/in/net.v
	$(SYNTH) ref --top $* $(addprefix --lib ,$(SYNTH_LIBS) $(REGFILE_LIB)) \
	  $(addprefix --blackbox ,$(blackboxes_$*)) --remove-port scan_out --threads $(THREADS) \
	  --findings build/$*/eqcheck/in/ref.findings -o build/$*/eqcheck/in/ref.v $(call design_files,$*)
	@if [ -d build/$*/synth/stages ]; then cp -r build/$*/synth/stages build/$*/eqcheck/in/stages; fi
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$*'"; \
	  echo "verilog_design2_top: '$*'"; \
	  echo "liberty_files: [$(shell echo $(SYNTH_LIBS) $(REGFILE_LIB) | sed 's/ /, /g')]"; \
	  echo "mode: replace"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' build/$*/eqcheck/in/ref.findings; then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(shell echo $(clocks_$*) | sed 's/ /, /g')]"; \
	  echo "constants: {scan_en: 0}"; \
	  $(if $(filter 1,$(words $(clocks_$*))),,echo "control_rule: off";) \
	  if [ -d build/$*/eqcheck/in/stages ]; then echo "hints: ['in/stages']"; fi; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > build/$*/eqcheck/job.yaml
	cd "$$(readlink -f build/$*/eqcheck)" && $(EQUIV) --config job.yaml

# A gate copy whose enable reaches another net than its original's must stop the
# join, and one whose enable passes a buffer must join
.PHONY: gate-copies-case
gate-copies-case:
	@mkdir -p build/gate_copies
	python3 tools/merge_gate_copies.py tests/cases/gate_copies/buffered_enable.v build/gate_copies/buffered.v
	@if python3 tools/merge_gate_copies.py tests/cases/gate_copies/wrong_enable.v build/gate_copies/wrong.v \
	  > build/gate_copies/wrong.log 2>&1; then echo "gate-copies-case: the wrong enable was joined"; exit 1; fi
	@grep -q "pin ENA of u_gate.u_icg_copy1 reaches" build/gate_copies/wrong.log || \
	  { cat build/gate_copies/wrong.log; echo "gate-copies-case: stopped for another reason"; exit 1; }
	@echo "gate-copies-case: the copy with the wrong enable was refused, as it must be"

-include tools/pnr.mk
