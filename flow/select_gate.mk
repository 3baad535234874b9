# SELECTION CLOCK GATES
# select-gate-bad passes only when the bench misses the select gate checks on a copy of the
# selection whose select gate enable is held at 1 after reset.
SELECT_GATE_BAD = tests/cases/select_gate_bad.sed

.PHONY: select-gate select-gate-bad

select-gate:
	scripts/select_gate.sh

select-gate-bad:
	mkdir -p build/tb_select
	if scripts/select_gate.sh $(SELECT_GATE_BAD) > build/tb_select/bad_summary.txt; then \
		cat build/tb_select/bad_summary.txt; echo "FAIL the bench passed $(SELECT_GATE_BAD)"; exit 1; fi
	grep '^edited\|^MISS select gate\|^CHECK\|^select gate' build/tb_select/bad_summary.txt
	grep -q '^CHECK select gate enable: [1-9]' build/tb_select/bad_summary.txt
	grep -q '^CHECK select gate clock: [1-9]' build/tb_select/bad_summary.txt
