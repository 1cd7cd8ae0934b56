# Mutant proofs at the top's ports

# The proof against the unchanged RTL runs from reset with free registers, because a
# mutant judged equal changes what a register holds only in states that the design
# never reaches. The netlist is first proved equal to the mutated RTL, so that both
# proofs together speak of the RTL. Only exit code 0 of both counts.
# Run as make equiv-mutant MUTANT=name, with tests/cases/mutants/name.patch. A
# mutant of a partition module may be proved at that level (MUTANT_LEVEL=ild_queue),
# which holds for every instance at the top, because the proof leaves its inputs free.

MUTANT ?= queue_1
MUTANT_LEVEL ?= ild_top
MUTANT_DIR = build/equiv_mutant/$(MUTANT)
MUTANT_BUDGET_S ?= 1500
MUTANT_THREADS ?= 4
mutant_files = $(patsubst rtl/%,$(MUTANT_DIR)/rtl/%,$(call design_files,$(MUTANT_LEVEL)))
mutant_resets_ild_top := rst_n: 0, presetn: 0
mutant_resets_ild_queue := rst_n: 0
mutant_resets_ild_lane_bank := rst_n: 0

# Job file of one proof against the reference $(1), named $(2)
mutant_mode_synthesis = echo "mode: replace";
mutant_mode_ports = echo "mode: reset"; echo "reset: {$(mutant_resets_$(MUTANT_LEVEL))}"; echo "reset_cycles: 4";
mutant_job = { echo "input_paths:"; \
  echo "  - ['in/$(1).v', 'in/$(1).v.boxes']"; \
  echo "  - ['in/net.v', 'in/$(1).v.boxes']"; \
  echo "verilog_design1_top: '$(MUTANT_LEVEL)'"; \
  echo "verilog_design2_top: '$(MUTANT_LEVEL)'"; \
  echo "liberty_files: [$(shell echo $(SYNTH_LIBS) $(REGFILE_LIB) | sed 's/ /, /g')]"; \
  $(mutant_mode_$(2)) \
  echo "golden_x: dont_care"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(shell echo $(clocks_$(MUTANT_LEVEL)) | sed 's/ /, /g')]"; \
  echo "constants: {scan_en: 0, test_mode: 0}"; \
  echo "control_rule: off"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(MUTANT_THREADS)"; \
  echo "budget_wall_s: $(MUTANT_BUDGET_S)"; \
  echo "report_json: $(2).json"; \
  echo "log_file: $(2).log"; \
  echo "trace_vcd: $(2).vcd"; \
}

.PHONY: equiv-mutant
equiv-mutant:
	rm -rf $(MUTANT_DIR)
	mkdir -p $(MUTANT_DIR)/in $(MUTANT_DIR)/synth
	cp -r rtl $(MUTANT_DIR)/rtl
	patch -p1 --batch -d $(MUTANT_DIR) -i $(CURDIR)/tests/cases/mutants/$(MUTANT).patch

# synthesize the mutated design flat
	SYNTH_TOP=$(MUTANT_LEVEL) SYNTH_OUT=$(MUTANT_DIR)/synth SYNTH_THREADS=$(MUTANT_THREADS) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(REGFILE_LIB)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_BLACKBOXES="" SYNTH_SDC=constraints/$(MUTANT_LEVEL).func.sdc SYNTH_FILES="$(mutant_files)" \
	$(SYNTH) tools/synth.tcl > $(MUTANT_DIR)/synth/synth.log 2>&1
	python3 tools/drop_ports.py $(MUTANT_DIR)/synth/$(MUTANT_LEVEL).v $(MUTANT_LEVEL) scan_out $(MUTANT_DIR)/in/net.v
	cp -r $(MUTANT_DIR)/synth/stages $(MUTANT_DIR)/in/stages

# write the references of the mutated and the unchanged RTL
	$(SYNTH) ref --top $(MUTANT_LEVEL) $(addprefix --lib ,$(SYNTH_LIBS) $(REGFILE_LIB)) --remove-port scan_out \
	  --threads $(MUTANT_THREADS) --findings $(MUTANT_DIR)/in/mutant.findings -o $(MUTANT_DIR)/in/mutant.v $(mutant_files)
	$(SYNTH) ref --top $(MUTANT_LEVEL) $(addprefix --lib ,$(SYNTH_LIBS) $(REGFILE_LIB)) --remove-port scan_out \
	  --threads $(MUTANT_THREADS) --findings $(MUTANT_DIR)/in/design.findings -o $(MUTANT_DIR)/in/design.v \
	  $(call design_files,$(MUTANT_LEVEL))

# prove the netlist equal to the mutated RTL, then to the unchanged RTL from reset
	@$(call mutant_job,mutant,synthesis) > $(MUTANT_DIR)/synthesis.yaml
	@$(call mutant_job,design,ports) > $(MUTANT_DIR)/ports.yaml
	cd "$$(readlink -f $(MUTANT_DIR))" && { $(EQUIV) --config synthesis.yaml; echo $$? > synthesis.exit; exit $$(cat synthesis.exit); }
	cd "$$(readlink -f $(MUTANT_DIR))" && { $(EQUIV) --config ports.yaml; echo $$? > ports.exit; exit $$(cat ports.exit); }

# Proofs of a list of mutants, each NAME or NAME:LEVEL, one after another. Every
# mutant runs even after one fails, and its verdict goes to the summary: exit 0 of
# both proofs is equivalent, exit 1 of the second is a difference with its trace,
# and anything else is undecided. The target passes only if every mutant is proved.
MUTANTS ?= bank_23:ild_lane_bank queue_28:ild_queue top_20:ild_queue top_27_all_banks:ild_lane_bank top_102:ild_lane_bank queue_1
MUTANT_SUMMARY ?= build/equiv_mutant/summary.txt

.PHONY: equiv-mutants
equiv-mutants:
	@mkdir -p $(dir $(MUTANT_SUMMARY))
	@: > $(MUTANT_SUMMARY)
	@failed=0; \
	for entry in $(MUTANTS); do \
	  name=$${entry%%:*}; level=$${entry#*:}; [ "$$level" = "$$entry" ] && level=ild_top; \
	  echo "mutant $$name at $$level: started"; \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory equiv-mutant MUTANT=$$name MUTANT_LEVEL=$$level > build/equiv_mutant/$$name.log 2>&1; \
	  status=$$?; \
	  folder=build/equiv_mutant/$$name; \
	  synthesis=$$(cat $$folder/synthesis.exit 2>/dev/null || echo none); \
	  ports=$$(cat $$folder/ports.exit 2>/dev/null || echo none); \
	  case "$$synthesis/$$ports" in \
	    0/0) verdict="proved equivalent";; \
	    0/1) verdict="not equivalent, trace in $$folder/ports.log"; failed=1;; \
	    0/2) verdict="undecided (budget $(MUTANT_BUDGET_S) s)"; failed=1;; \
	    *) verdict="not proved (exits $$synthesis and $$ports of the two proofs, make exit $$status)"; failed=1;; \
	  esac; \
	  line="mutant $$name at $$level: $$verdict, $$(( $$(date +%s) - start )) s"; \
	  echo "$$line" | tee -a $(MUTANT_SUMMARY); \
	done; \
	exit $$failed
