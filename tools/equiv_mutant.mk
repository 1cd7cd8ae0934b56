# Mutant proofs at the top's ports

# The proof against the unchanged RTL runs from reset with free registers, because a
# mutant judged equal changes what a register holds only in states that the design
# never reaches. The netlist is first proved equal to the mutated RTL, so that both
# proofs together speak of the RTL. Only exit code 0 of both counts.
# Run as make equiv-mutant MUTANT=name, with tests/cases/mutants/name.patch.

MUTANT ?= queue_1
MUTANT_DIR = build/equiv_mutant/$(MUTANT)
MUTANT_BUDGET_S ?= 1500
MUTANT_THREADS ?= 4
mutant_files = $(patsubst rtl/%,$(MUTANT_DIR)/rtl/%,$(call design_files,ild_top))

# Job file of one proof against the reference $(1), named $(2)
mutant_mode_synthesis = echo "mode: replace";
mutant_mode_ports = echo "mode: reset"; echo "reset: {rst_n: 0, presetn: 0}"; echo "reset_cycles: 4";
mutant_job = { echo "input_paths:"; \
  echo "  - ['in/$(1).v', 'in/$(1).v.boxes']"; \
  echo "  - ['in/net.v', 'in/$(1).v.boxes']"; \
  echo "verilog_design1_top: 'ild_top'"; \
  echo "verilog_design2_top: 'ild_top'"; \
  echo "liberty_files: [$(shell echo $(SYNTH_LIBS) $(REGFILE_LIB) | sed 's/ /, /g')]"; \
  $(mutant_mode_$(2)) \
  echo "golden_x: dont_care"; \
  echo "coarse_cells: true"; \
  echo "clock: [clk, pclk]"; \
  echo "constants: {scan_en: 0, test_mode: 0}"; \
  echo "control_rule: off"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(MUTANT_THREADS)"; \
  echo "budget_wall_s: $(MUTANT_BUDGET_S)"; \
  echo "report_json: $(2).json"; \
  echo "log_file: $(2).log"; \
}

.PHONY: equiv-mutant
equiv-mutant:
	rm -rf $(MUTANT_DIR)
	mkdir -p $(MUTANT_DIR)/in $(MUTANT_DIR)/synth
	cp -r rtl $(MUTANT_DIR)/rtl
	patch -p1 --batch -d $(MUTANT_DIR) -i $(CURDIR)/tests/cases/mutants/$(MUTANT).patch

# synthesize the mutated design flat
	SYNTH_TOP=ild_top SYNTH_OUT=$(MUTANT_DIR)/synth SYNTH_THREADS=$(MUTANT_THREADS) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(REGFILE_LIB)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_BLACKBOXES="" SYNTH_SDC=constraints/ild_top.func.sdc SYNTH_FILES="$(mutant_files)" \
	$(SYNTH) tools/synth.tcl > $(MUTANT_DIR)/synth/synth.log 2>&1
	python3 tools/drop_ports.py $(MUTANT_DIR)/synth/ild_top.v ild_top scan_out $(MUTANT_DIR)/in/net.v
	cp -r $(MUTANT_DIR)/synth/stages $(MUTANT_DIR)/in/stages

# write the references of the mutated and the unchanged RTL
	$(SYNTH) ref --top ild_top $(addprefix --lib ,$(SYNTH_LIBS) $(REGFILE_LIB)) --remove-port scan_out \
	  --threads $(MUTANT_THREADS) --findings $(MUTANT_DIR)/in/mutant.findings -o $(MUTANT_DIR)/in/mutant.v $(mutant_files)
	$(SYNTH) ref --top ild_top $(addprefix --lib ,$(SYNTH_LIBS) $(REGFILE_LIB)) --remove-port scan_out \
	  --threads $(MUTANT_THREADS) --findings $(MUTANT_DIR)/in/design.findings -o $(MUTANT_DIR)/in/design.v \
	  $(call design_files,ild_top)

# prove the netlist equal to the mutated RTL, then to the unchanged RTL from reset
	@$(call mutant_job,mutant,synthesis) > $(MUTANT_DIR)/synthesis.yaml
	@$(call mutant_job,design,ports) > $(MUTANT_DIR)/ports.yaml
	cd "$$(readlink -f $(MUTANT_DIR))" && $(EQUIV) --config synthesis.yaml
	cd "$$(readlink -f $(MUTANT_DIR))" && $(EQUIV) --config ports.yaml
