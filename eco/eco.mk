# Release 1.5: parity error counters, a functional ECO on release 1.4's routed top

ECO_BUILD := build/eco
ECO_RTL := $(ECO_BUILD)/rtl
ECO_PATCH := eco/rtl.patch

.PHONY: eco-rtl eco-synth

# Patched copy of the RTL, with a design description that names it
$(ECO_RTL)/.patched: $(ECO_PATCH) $(wildcard rtl/*.sv) design.json
	@rm -rf $(ECO_RTL)
	@mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_RTL)
	patch --no-backup-if-mismatch -s -p1 -d $(ECO_BUILD) < $(ECO_PATCH)
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  d["files"] = [f.replace("rtl/", "$(ECO_RTL)/", 1) for f in d["files"]]; \
	  d["macros"] = [dict(m, model=m["model"].replace("rtl/", "$(ECO_RTL)/", 1)) for m in d["macros"]]; \
	  json.dump(d, open("$(ECO_BUILD)/design.json", "w"), indent=2)'
	@touch $@
	@echo "eco-rtl: $(ECO_RTL) patched with $(ECO_PATCH)"

eco-rtl: $(ECO_RTL)/.patched

# Synthesis of the patched copy with the top's settings
$(ECO_BUILD)/ild_top/synth/ild_top.v: $(ECO_RTL)/.patched
	$(MAKE) --no-print-directory synth-ild_top RTL=$(ECO_RTL) BUILD=$(ECO_BUILD)

eco-synth: $(ECO_BUILD)/ild_top/synth/ild_top.v
