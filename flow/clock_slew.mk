# CLOCK SLEW AT THE TYPICAL CORNER
# make clock-slew STAGE=4_cts [BUILD=...] [SPEF=...]: the clock pins' slew of the stage's
# database on the placement estimate, or on SPEF when given; a report for judging a tree
# before a full run. The database is not a prerequisite, so that a copied one is never
# rebuilt from stages that its folder lacks.
.PHONY: clock-slew
clock-slew:
	mkdir -p $(BUILD)/reports
	CLOCK_SLEW_ODB=$(BUILD)/$(STAGE).odb CLOCK_SLEW_REPORT=$(BUILD)/reports/$(STAGE)_clock_slew.txt CLOCK_SLEW_SPEF=$(SPEF) \
		$(OPENROAD) scripts/clock_slew.tcl > $(BUILD)/reports/$(STAGE)_clock_slew.log 2>&1 \
		|| (tail -5 $(BUILD)/reports/$(STAGE)_clock_slew.log; exit 1)
	cat $(BUILD)/reports/$(STAGE)_clock_slew.txt
