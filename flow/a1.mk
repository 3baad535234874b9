# RESPIN A1
# Each change of A1 is a patch of the A0 sources in eco/. The patches are applied in the
# order of A1_CHANGES to a copy in A1_BUILD, and the copy is synthesised with A0's flow.
A1_BUILD = build/a1
A1_CHANGES ?= change2 change1
A1_PATCHES = $(foreach change,$(A1_CHANGES),eco/$(change).patch)
A1_SOURCES = $(wildcard rtl/*.sv model/*.py tb/*.sv tb/*.v doc/*.rst) design.json
A1_RTL = $(addprefix $(A1_BUILD)/,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))

.PHONY: a1-patch a1-cases a1-design a1-function a1-synth a1-changes

a1-patch: $(A1_BUILD)/patched
a1-cases: $(A1_BUILD)/cases
a1-design: $(A1_BUILD)/design.json
a1-function: a1-cases a1-design
a1-synth: $(A1_BUILD)/1_synth.v

# The list of changes is kept in a file that changes only with the list, so a build of
# other changes starts again from A0.
$(A1_BUILD)/changes: a1-changes
	mkdir -p $(A1_BUILD)
	echo "$(A1_CHANGES)" | cmp -s - $@ || echo "$(A1_CHANGES)" > $@

$(A1_BUILD)/patched: $(A1_BUILD)/changes $(A1_PATCHES) $(A1_SOURCES)
	rm -rf $(A1_BUILD)/rtl $(A1_BUILD)/model $(A1_BUILD)/tb $(A1_BUILD)/doc $(A1_BUILD)/tests $@
	cp -r rtl model tb doc $(A1_BUILD)/
	rm -rf $(A1_BUILD)/model/__pycache__
	for patch in $(A1_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(A1_BUILD) < $$patch || exit 1; \
	done
	python3 $(A1_BUILD)/model/mbaff_model.py --check
	echo "$(A1_CHANGES)" > $@

$(A1_BUILD)/cases: $(A1_BUILD)/patched
	rm -rf $(A1_BUILD)/tests/cases
	python3 $(A1_BUILD)/model/make_cases.py $(A1_BUILD)/tests/cases
	touch $@

$(A1_BUILD)/design.json: $(A1_BUILD)/patched design.json eco/a1_design.py
	python3 eco/a1_design.py design.json $(A1_BUILD) $@

$(A1_BUILD)/1_synth.v: $(A1_BUILD)/patched flow/synth.tcl flow/settings.tcl flow/abc_delay.script
	mkdir -p $(A1_BUILD)/logs
	BUILD=$(A1_BUILD) RTL_FILES="$(A1_RTL)" yosys -c flow/synth.tcl > $(A1_BUILD)/logs/1_synth.log 2>&1 \
		|| (tail -20 $(A1_BUILD)/logs/1_synth.log; exit 1)
	cat $(A1_BUILD)/reports/1_synth_cells.txt
