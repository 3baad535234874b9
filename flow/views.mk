VIEWS = $(BUILD)/views
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES = func shift
SPEF_VIEWS = $(VIEW_CORNERS:%=$(VIEWS)/mbaff_%.spef)
LAYOUT_VIEWS = $(VIEWS)/mbaff.lef $(VIEWS)/mbaff.v $(VIEWS)/mbaff_pg.v $(SPEF_VIEWS)

.PHONY: views

# HAND-OFF VIEWS
views: $(LAYOUT_VIEWS) $(VIEW_MODES:%=$(VIEWS)/%.sdc) $(VIEW_CORNERS:%=$(VIEWS)/mbaff_%.lib)

$(LAYOUT_VIEWS) &: $(BUILD)/6_final.odb flow/views.tcl $(COMMON)
	mkdir -p $(LOGS)
	VIEW=layout CORNER=slow_1p08V_125C VIEW_CORNERS="$(VIEW_CORNERS)" $(OPENROAD) flow/views.tcl > $(LOGS)/views_layout.log 2>&1 \
		|| (tail -20 $(LOGS)/views_layout.log; rm -f $(LAYOUT_VIEWS); exit 1)

$(VIEWS)/%.sdc: $(VIEWS)/mbaff_slow_1p08V_125C.spef constraints/%.sdc flow/views.tcl $(COMMON)
	VIEW=constraints MODE=$* CORNER=slow_1p08V_125C $(OPENROAD) flow/views.tcl > $(LOGS)/views_$*.log 2>&1 \
		|| (tail -20 $(LOGS)/views_$*.log; rm -f $@; exit 1)

# One session a corner: with several corners loaded, write_timing_model gives the fast
# view the slow corner's clock-to-output.
$(VIEWS)/mbaff_%.lib: $(VIEWS)/mbaff_%.spef flow/views.tcl $(COMMON)
	VIEW=liberty CORNER=$* $(OPENROAD) flow/views.tcl > $(LOGS)/views_$*.log 2>&1 \
		|| (tail -20 $(LOGS)/views_$*.log; rm -f $@; exit 1)

# HAND-OFF PACKAGE
# For each revision (A0 in build/handoff/A0, A1 in build/handoff/A1): its hand-off views,
# GDS, synthesis netlist and the report of its last sign-off run; for A1 also the XOR
# summary against A0 with its list of changed masks. Run after make signoff (or
# after a signoff run --release, whose report it then carries). A missing file fails it.
HANDOFF = build/handoff
.PHONY: handoff
handoff:
	$(MAKE) views
	$(MAKE) views BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/6_final.odb
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/A0 $(HANDOFF)/A1
	cp $(BUILD)/views/* $(BUILD)/6_final.gds $(BUILD)/1_synth.v $(HANDOFF)/A0/
	cp build/signoff/mbaff/report.json $(HANDOFF)/A0/signoff_report.json
	cp $(ECO_BUILD)/views/* $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/1_synth.v $(HANDOFF)/A1/
	cp build/signoff/mbaff_a1/report.json $(HANDOFF)/A1/signoff_report.json
	cp $(ECO_BUILD)/reports/xor.txt $(HANDOFF)/A1/xor.txt
	grep -q '^XOR PASS' $(HANDOFF)/A1/xor.txt
	ls -l $(HANDOFF)/A0 $(HANDOFF)/A1
