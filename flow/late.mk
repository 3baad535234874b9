KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
STREAM_LEFS = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
STREAM_GDS = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds
CHAINS = $(BUILD)/reports/4_1_stitch_chains.tsv

.PHONY: stitch cts route post-route final gds signoff scan-flush reset-x clock-report project-checks \
	check-scan-flush-bad check-reset-x-bad check-clock-report-bad antenna-strict check-antenna-strict-bad

# BACK END
stitch: $(BUILD)/4_1_stitch.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
post-route: $(BUILD)/5_3_post_route.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

$(BUILD)/4_1_stitch.odb: $(BUILD)/3_place.odb flow/stitch.tcl $(COMMON)
	$(OPENROAD) flow/stitch.tcl > $(LOGS)/4_1_stitch.log 2>&1 || (tail -20 $(LOGS)/4_1_stitch.log; exit 1)
	cat $(BUILD)/reports/4_1_stitch_chains.txt

$(BUILD)/4_cts.odb: $(BUILD)/4_1_stitch.odb flow/cts.tcl scripts/clock_report.tcl $(COMMON)
	$(OPENROAD) flow/cts.tcl > $(LOGS)/4_cts.log 2>&1 || (tail -20 $(LOGS)/4_cts.log; exit 1)
	cat $(BUILD)/reports/4_cts_timing.txt $(BUILD)/reports/4_cts_clocks.txt

# The route stops after the global route if that overflows, unless ALLOW_OVERFLOW=1.
$(BUILD)/5_1_groute.odb: $(BUILD)/4_cts.odb flow/route.tcl flow/repair.tcl $(COMMON)
	$(OPENROAD) flow/route.tcl > $(LOGS)/5_route.log 2>&1 || (tail -20 $(LOGS)/5_route.log; exit 1)
	cat $(BUILD)/reports/5_1_groute.txt

$(BUILD)/5_route.odb: $(BUILD)/5_1_groute.odb flow/droute.tcl flow/repair.tcl $(COMMON)
	$(OPENROAD) flow/droute.tcl > $(LOGS)/5_2_droute.log 2>&1 || (tail -20 $(LOGS)/5_2_droute.log; exit 1)
	cat $(BUILD)/reports/5_route.txt

# Rounds of repair on extracted parasitics, with the changed nets routed again, until both
# modes meet their limits; reports/5_3_post_route.txt has each round's figures.
$(BUILD)/5_3_post_route.odb: $(BUILD)/5_route.odb flow/post_route.tcl flow/post_route_round.tcl \
		flow/post_route_timing.tcl flow/repair.tcl \
		constraints/shift.sdc $(COMMON)
	$(OPENROAD) flow/post_route.tcl > $(LOGS)/5_3_post_route.log 2>&1 || (tail -20 $(LOGS)/5_3_post_route.log; exit 1)
	cat $(BUILD)/reports/5_3_post_route.txt

$(BUILD)/6_final.odb: $(BUILD)/5_3_post_route.odb flow/finish.tcl $(COMMON)
	$(OPENROAD) flow/finish.tcl > $(LOGS)/6_final.log 2>&1 || (tail -20 $(LOGS)/6_final.log; exit 1)
	cat $(BUILD)/reports/6_final_timing.txt

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb flow/stream.py
	klayout -zz -r flow/stream.py -rd def_file=$(BUILD)/6_final.def -rd gds_file=$@ -rd top=mbaff \
		-rd lyt=$(PLATFORM)/sg13g2.lyt -rd layer_map=$(PLATFORM)/sg13g2.map \
		-rd lefs="$(STREAM_LEFS)" -rd gds_inputs="$(STREAM_GDS)" > $(LOGS)/6_final_gds.log 2>&1 \
		|| (tail -20 $(LOGS)/6_final_gds.log; rm -f $@; exit 1)

# PROJECT CHECKS ON THE FINAL LAYOUT
scan-flush: $(BUILD)/6_final.odb $(CHAINS)
	scripts/scan_flush.sh $(BUILD)/6_final.v $(CHAINS) $(BUILD)/checks/scan_flush

reset-x: $(BUILD)/6_final.odb
	scripts/reset_x.sh $(BUILD)/6_final.v $(BUILD)/checks/reset_x

clock-report: $(BUILD)/6_final.odb scripts/clock_report.tcl
	CLOCK_ODB=$(BUILD)/6_final.odb CLOCK_REPORT=$(BUILD)/reports/6_final_clocks.txt \
		$(OPENROAD) scripts/clock_report.tcl > $(LOGS)/6_final_clocks.log 2>&1 \
		|| (tail -20 $(LOGS)/6_final_clocks.log; exit 1)
	cat $(BUILD)/reports/6_final_clocks.txt

project-checks: scan-flush reset-x clock-report antenna-strict

# Each check must reject its bad case: the target passes only if the check fails.
check-scan-flush-bad: $(BUILD)/6_final.odb $(CHAINS)
	! scripts/scan_flush.sh $(BUILD)/6_final.v $(CHAINS) $(BUILD)/checks/scan_flush_bad tests/cases/scan_flush_bad.sed

check-reset-x-bad: $(BUILD)/6_final.odb
	! scripts/reset_x.sh $(BUILD)/6_final.v $(BUILD)/checks/reset_x_bad tests/cases/reset_x_bad.sed

check-clock-report-bad: $(BUILD)/6_final.odb scripts/clock_report.tcl
	mkdir -p $(BUILD)/checks
	! CLOCK_ODB=$(BUILD)/6_final.odb CLOCK_REPORT=$(BUILD)/checks/clock_report_bad.txt CLOCK_EDIT=tests/cases/clock_late_sram.tcl \
		$(OPENROAD) scripts/clock_report.tcl > $(LOGS)/clock_report_bad.log 2>&1
	grep -q "FAIL .*clocked\|FAIL .*leads its flops" $(BUILD)/checks/clock_report_bad.txt
	! CLOCK_ODB=$(BUILD)/6_final.odb CLOCK_REPORT=$(BUILD)/checks/clock_span_bad.txt CLOCK_EDIT=tests/cases/clock_span.tcl \
		$(OPENROAD) scripts/clock_report.tcl > $(LOGS)/clock_span_bad.log 2>&1
	grep -q "FAIL clock net .* spans the stack" $(BUILD)/checks/clock_span_bad.txt
	! CLOCK_ODB=$(BUILD)/6_final.odb CLOCK_REPORT=$(BUILD)/checks/clock_launch_bad.txt CLOCK_EDIT=tests/cases/clock_early_launch.tcl \
		$(OPENROAD) scripts/clock_report.tcl > $(LOGS)/clock_launch_bad.log 2>&1
	grep -q "clock_early_launch: .* clocked with" $(LOGS)/clock_launch_bad.log
	grep -q "FAIL .*leads its flops" $(BUILD)/checks/clock_launch_bad.txt

# SIGN-OFF
# A0's hand-off views, every project check and the whole sign-off run, and beside them
# A1's (signoff-a1 in flow/eco.mk, which needs only A0's final database), each even after
# a failure, so that one run lists every miss; the target fails if any of them failed.
# A1's output goes to its own log, printed when it ends. Each sign-off run takes seven
# jobs, so that the two together fit the machine's cores. A0's run compares its main
# figures with runs/signoff.csv (the record check); after a change that moves them,
# renew the file with make signoff SIGNOFF_FLAGS="-j 7 --record". A1's figures are
# recorded on each run (SIGNOFF_A1_FLAGS in flow/eco.mk).
SIGNOFF_FLAGS ?= -j 7
signoff: $(BUILD)/6_final.gds
	mkdir -p $(LOGS)
	status=0; \
	( $(MAKE) signoff-a1 > $(LOGS)/signoff_a1.log 2>&1; echo $$? > $(LOGS)/signoff_a1.status ) & \
	a1=$$!; \
	$(MAKE) views || status=1; \
	$(MAKE) -k project-checks || status=1; \
	signoff run signoff/mbaff.toml $(SIGNOFF_FLAGS) || status=1; \
	wait $$a1; \
	cat $(LOGS)/signoff_a1.log; \
	[ "$$(cat $(LOGS)/signoff_a1.status)" = 0 ] || status=1; \
	exit $$status

# STRICT ANTENNA CHECK
# The kit's antenna deck, edited at run time to count a driver's diffusion only from the
# layer that joins it, on the final GDS. It takes about 20 minutes.
antenna-strict: $(BUILD)/6_final.gds scripts/antenna_strict.sh scripts/antenna_strict.py
	scripts/antenna_strict.sh $(BUILD)/6_final.gds mbaff $(BUILD)/checks/antenna_strict

# The check must reject an inverter whose input runs into a long Metal2 wire with no diode.
ANTENNA_BAD = $(BUILD)/checks/antenna_strict_bad
check-antenna-strict-bad: scripts/antenna_strict.sh scripts/antenna_strict.py tests/cases/antenna_long_wire.py
	mkdir -p $(ANTENNA_BAD)
	klayout -b -r tests/cases/antenna_long_wire.py -rd cells=$(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
		-rd gds=$(ANTENNA_BAD)/long_wire.gds > $(ANTENNA_BAD)/case.log 2>&1 || (cat $(ANTENNA_BAD)/case.log; exit 1)
	! scripts/antenna_strict.sh $(ANTENNA_BAD)/long_wire.gds antenna_long_wire $(ANTENNA_BAD)
	grep -q "^FAIL .* markers over the allowance" $(ANTENNA_BAD)/summary.txt
