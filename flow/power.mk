STAGE ?= 4_cts
POWER_DIR = $(BUILD)/power
POWER_BAD = tests/cases/power_breakdown_bad.sed

# The final stage takes the nominal SPEF that the flow extracts, which is the typical corner's.
POWER_SPEF = $(or $(SPEF),$(if $(filter 6_final,$(STAGE)),$(BUILD)/6_final.spef))

.PHONY: power-breakdown power-breakdown-bad

# POWER BREAKDOWN
# Typical corner on the sustained workload's activity from a simulation of the stage's own
# netlist, with placement parasitics at 4_cts, global-route parasitics at 5_1_groute and
# the SPEF at 6_final. The stage's database is not a prerequisite, so that a copied
# database is never rebuilt from stages that its folder lacks, and the script fails when it
# is missing.
power-breakdown:
	scripts/power_breakdown.sh $(if $(POWER_SPEF),-s $(POWER_SPEF)) $(BUILD)/$(STAGE).odb $(POWER_DIR)/$(STAGE)

# The breakdown must reject a netlist whose bench fails: the target passes only if the
# script stops at the bench.
power-breakdown-bad:
	mkdir -p $(POWER_DIR)
	if scripts/power_breakdown.sh -e $(POWER_BAD) $(if $(POWER_SPEF),-s $(POWER_SPEF)) $(BUILD)/$(STAGE).odb \
			$(POWER_DIR)/$(STAGE)_bad > $(POWER_DIR)/$(STAGE)_bad.log 2>&1; then \
		cat $(POWER_DIR)/$(STAGE)_bad.log; echo "FAIL the breakdown accepted $(POWER_BAD)"; exit 1; fi
	cat $(POWER_DIR)/$(STAGE)_bad.log
	grep -q '^FAIL the workload bench did not pass' $(POWER_DIR)/$(STAGE)_bad.log
