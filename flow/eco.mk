ECO_A0 ?= build/mbaff
ECO_BUILD ?= build/a1
A1_CHANGES ?= change2 change1
ECO_LOGS = $(ECO_BUILD)/logs
ECO_RUN = BUILD=$(ECO_BUILD) FLOW_VARIANT=flow/eco_settings.tcl
ECO_LIBERTY = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_MACRO_LIBERTY = $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
ECO_RTL ?= $(A1_RTL)
ECO_RTL_READY ?= $(A1_BUILD)/patched

# Each change's logic: its unit, the unit's signal whose cone it is, the unit's signals
# that it reads from A0 as they are, and where it joins A0
ECO_GATES_change2 = --instance u_decision --net ev_vector_edge --output 'tied_pin u_config_sync.flags[3]'
ECO_GATES_change1 = --instance u_decision --net mode --cut cost_mode --output 'loads_of cut:cost_mode'

.PHONY: eco eco-gates xor xor-bad signoff-a1 a1-project-checks FORCE

# ECO STEPS
# Each change is one step on the database of the step before it, the first on A0's final
# database, so that A1_CHANGES=change2 builds A1 without the tie-break.
ECO_COUNT := $(words $(A1_CHANGES))
ECO_STEPS := $(foreach k,$(shell seq $(ECO_COUNT)),$(ECO_BUILD)/eco_$(k)_$(word $(k),$(A1_CHANGES)).odb)
ECO_SOURCES := $(ECO_A0)/6_final.odb $(wordlist 1,$(ECO_COUNT),$(ECO_STEPS))

# A route that fails at spare pins names the spares there; the step is run again without
# them, up to ECO_TRIES times.
ECO_TRIES ?= 3

define ECO_STEP
$(ECO_BUILD)/eco_$(1)_$(2).odb: $(3) eco/$(2)_gates.tcl flow/eco.tcl flow/eco_settings.tcl $(COMMON)
	mkdir -p $(ECO_LOGS)
	rm -f $(ECO_BUILD)/eco_$(2)_avoid.txt $(ECO_LOGS)/eco_$(1)_$(2).log
	for try in $$$$(seq $(ECO_TRIES)); do \
		avoided=$$$$(cat $(ECO_BUILD)/eco_$(2)_avoid.txt 2>/dev/null | wc -l); \
		$(ECO_RUN) ECO_RETRY=$$$$([ $$$$try -lt $(ECO_TRIES) ] && echo 1 || echo 0) ECO_STEP=$(2) ECO_PATCH=eco/$(2)_gates.tcl ECO_INPUT=$(3) ECO_OUTPUT=$$@ \
			ECO_AVOID=$(ECO_BUILD)/eco_$(2)_avoid.txt $(OPENROAD) flow/eco.tcl >> $(ECO_LOGS)/eco_$(1)_$(2).log 2>&1 \
			&& break; \
		tail -3 $(ECO_LOGS)/eco_$(1)_$(2).log; \
		[ $$$$(cat $(ECO_BUILD)/eco_$(2)_avoid.txt 2>/dev/null | wc -l) -gt $$$$avoided ] \
			&& [ $$$$try -lt $(ECO_TRIES) ] || exit 1; \
	done
	cat $(ECO_BUILD)/reports/eco_$(2).txt
endef
$(foreach k,$(shell seq $(ECO_COUNT)),$(eval $(call ECO_STEP,$(k),$(word $(k),$(A1_CHANGES)),$(word $(k),$(ECO_SOURCES)))))

# The list of changes is kept in a file that changes only with it, so that a shorter
# list rebuilds A1 from its own last step.
$(ECO_BUILD)/eco_changes.txt: FORCE
	mkdir -p $(@D)
	echo "$(A1_CHANGES)" | cmp -s - $@ || echo "$(A1_CHANGES)" > $@

# A1 VIEWS
# The last step's database is A1's routed database; the final views and the GDS are made
# by the A0 flow's own scripts.
eco: $(ECO_BUILD)/6_final.gds

$(ECO_BUILD)/5_3_post_route.odb: $(lastword $(ECO_STEPS)) $(ECO_BUILD)/eco_changes.txt
	cp $< $@

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/5_3_post_route.odb flow/finish.tcl flow/eco_settings.tcl $(COMMON)
	$(ECO_RUN) $(OPENROAD) flow/finish.tcl > $(ECO_LOGS)/6_final.log 2>&1 || (tail -20 $(ECO_LOGS)/6_final.log; exit 1)
	cat $(ECO_BUILD)/reports/6_final_timing.txt

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb flow/stream.py
	klayout -zz -r flow/stream.py -rd def_file=$(ECO_BUILD)/6_final.def -rd gds_file=$@ -rd top=mbaff \
		-rd lyt=$(PLATFORM)/sg13g2.lyt -rd layer_map=$(PLATFORM)/sg13g2.map \
		-rd lefs="$(STREAM_LEFS)" -rd gds_inputs="$(STREAM_GDS)" > $(ECO_LOGS)/6_final_gds.log 2>&1 \
		|| (tail -20 $(ECO_LOGS)/6_final_gds.log; rm -f $@; exit 1)

# SPARE GATES
# Each change's patch is generated from the patched RTL and A0's final netlist and
# committed; this target writes them again, after A0 or a change's RTL has changed.
eco-gates: $(ECO_RTL_READY) $(ECO_A0)/6_final.v flow/eco_gates.py
	$(foreach change,$(A1_CHANGES),python3 flow/eco_gates.py --rtl "$(ECO_RTL)" $(ECO_GATES_$(change)) \
		--a0-netlist $(ECO_A0)/6_final.v --liberty $(ECO_LIBERTY) $(ECO_MACRO_LIBERTY:%=--macro-liberty %) \
		--work $(ECO_BUILD)/eco_gates/$(change) --patch eco/$(change)_gates.tcl &&) true

# XOR OF A0 AND A1
# Every layer is compared; the check fails if a layer below Metal1 differs.
xor: $(ECO_A0)/6_final.gds $(ECO_BUILD)/6_final.gds scripts/gds_xor.py
	mkdir -p $(ECO_BUILD)/reports
	klayout -b -r scripts/gds_xor.py -rd a=$(ECO_A0)/6_final.gds -rd b=$(ECO_BUILD)/6_final.gds \
		-rd summary=$(ECO_BUILD)/reports/xor.txt -rd differences=$(ECO_BUILD)/reports/xor.gds -rd threads=4

# The check must reject A1 with one cell moved: the target passes only if the check fails
# on a layer below Metal1.
xor-bad: $(ECO_A0)/6_final.gds $(ECO_BUILD)/6_final.gds scripts/gds_xor.py tests/cases/gds_moved_cell.py
	mkdir -p $(ECO_BUILD)/checks
	klayout -b -r tests/cases/gds_moved_cell.py -rd input=$(ECO_BUILD)/6_final.gds -rd output=$(ECO_BUILD)/checks/xor_bad.gds
	! klayout -b -r scripts/gds_xor.py -rd a=$(ECO_A0)/6_final.gds -rd b=$(ECO_BUILD)/checks/xor_bad.gds \
		-rd summary=$(ECO_BUILD)/checks/xor_bad.txt -rd threads=4
	grep '^XOR FAIL layers below Metal1 differ' $(ECO_BUILD)/checks/xor_bad.txt

# SIGN-OFF OF A1
# A1 is built from A0's final database: the patched RTL's function checks and synthesis,
# the ECO steps, the XOR against A0 and its check on a bad input, A1's hand-off views
# (A0's view rules on A1's build, whose final database the ECO made), and sign-off.
SIGNOFF_A1_FLAGS ?= -j 7 --record
signoff-a1: $(ECO_A0)/6_final.gds
	$(MAKE) a1-function a1-synth
	$(MAKE) eco
	status=0; \
	$(MAKE) xor || status=1; \
	$(MAKE) xor-bad || status=1; \
	$(MAKE) views BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/6_final.odb || status=1; \
	$(MAKE) a1-project-checks -o $(ECO_BUILD)/6_final.gds || status=1; \
	signoff run signoff/mbaff_a1.toml $(SIGNOFF_A1_FLAGS) || status=1; \
	exit $$status

# PROJECT CHECKS ON A1
# A1 keeps A0's flops and chains, so the flush reads A0's stitch report.
a1-project-checks: $(ECO_BUILD)/6_final.gds
	mkdir -p $(ECO_LOGS) $(ECO_BUILD)/reports
	scripts/scan_flush.sh $(ECO_BUILD)/6_final.v $(ECO_A0)/reports/4_1_stitch_chains.tsv $(ECO_BUILD)/checks/scan_flush
	scripts/reset_x.sh $(ECO_BUILD)/6_final.v $(ECO_BUILD)/checks/reset_x
	CLOCK_ODB=$(ECO_BUILD)/6_final.odb CLOCK_REPORT=$(ECO_BUILD)/reports/6_final_clocks.txt \
		$(OPENROAD) scripts/clock_report.tcl > $(ECO_LOGS)/6_final_clocks.log 2>&1 \
		|| (tail -20 $(ECO_LOGS)/6_final_clocks.log; exit 1)
	cat $(ECO_BUILD)/reports/6_final_clocks.txt
	scripts/antenna_strict.sh $(ECO_BUILD)/6_final.gds mbaff $(ECO_BUILD)/checks/antenna_strict
