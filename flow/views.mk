# hand-off views of a finished layout, for either revision (LAYOUT=build/wcb_eco)
LAYOUT ?= $(BUILD)
VIEWS = $(LAYOUT)/views
VIEWS_WORK = $(LAYOUT)/views_work
VIEW_CELL := $(shell python3 -c "import json; print(json.load(open('design.json'))['top'])")
VIEW_CORNERS = ss tt ff
VIEW_MODES = func shift

# ports whose arcs the comparison report gives, each with its clock
VIEW_INPUTS = st_valid clk ln_ready clk
VIEW_OUTPUTS = st_ready clk ln_valid clk

VIEW_FILES = $(addprefix $(VIEWS)/$(VIEW_CELL),.gds .lef .v $(VIEW_CORNERS:%=_%.lib) $(VIEW_CORNERS:%=_%.spef) \
	$(VIEW_MODES:%=_%.sdc))

.PHONY: views check-views check-views-fails view-arcs-fails
views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

$(VIEWS)/$(VIEW_CELL).gds: $(LAYOUT)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(VIEW_CELL).v: $(LAYOUT)/final.v
	@mkdir -p $(VIEWS)
	cp $< $@

# abstract: every layer that the block uses is blocked over its whole area
$(VIEWS)/$(VIEW_CELL).lef: $(LAYOUT)/final.odb flow/view_abstract.tcl
	@mkdir -p $(VIEWS) $(LAYOUT)/logs
	VIEW_ODB=$(LAYOUT)/final.odb VIEW_LEF=$@ \
	  $(PNR_RUN) flow/view_abstract.tcl > $(LAYOUT)/logs/view_abstract.log 2>&1 || (tail -20 $(LAYOUT)/logs/view_abstract.log; false)

# parasitics: the kit has one set of RC rules, so every corner gets the same extraction
$(VIEWS)/$(VIEW_CELL)_ss.spef: $(LAYOUT)/final.def flow/extract.tcl
	@mkdir -p $(VIEWS) $(LAYOUT)/logs
	STAGE_DEF=$(LAYOUT)/final.def STAGE_SPEF=$@ \
	  openroad -no_init -no_splash -threads $(NUM_THREADS) -exit flow/extract.tcl > $(LAYOUT)/logs/view_extract.log 2>&1 \
	  || (tail -20 $(LAYOUT)/logs/view_extract.log; false)

$(VIEWS)/$(VIEW_CELL)_tt.spef $(VIEWS)/$(VIEW_CELL)_ff.spef: $(VIEWS)/$(VIEW_CELL)_ss.spef
	cp $< $@

# The timing views are written from a copy of the functional constraints without set_driving_cell, because the
# model would otherwise count the clock port's driver into every arc.
$(VIEWS_WORK)/model.sdc: constraints/func.sdc scripts/model_sdc.py
	@mkdir -p $(VIEWS_WORK)
	python3 scripts/model_sdc.py $< $@ --clock clk --clock hclk

# Each corner is written in a session of its own. With several corners loaded, the fast view took the slow
# corner's clock-to-output, which hides hold at the top.
$(VIEWS)/$(VIEW_CELL)_%.lib: $(LAYOUT)/final.odb $(VIEWS)/$(VIEW_CELL)_%.spef $(VIEWS_WORK)/model.sdc \
	  flow/view_corner.tcl flow/view_timing.tcl
	@mkdir -p $(VIEWS) $(LAYOUT)/logs
	VIEW_PROCESS=$$(echo $* | tr a-z A-Z) VIEW_ODB=$(LAYOUT)/final.odb VIEW_SPEF=$(VIEWS)/$(VIEW_CELL)_$*.spef \
	  VIEW_SDC=$(VIEWS_WORK)/model.sdc VIEW_CELL=$(VIEW_CELL) VIEW_LIB=$@ VIEW_REPORT=$(VIEWS_WORK)/arcs_$*.rpt \
	  VIEW_INPUTS="$(VIEW_INPUTS)" VIEW_OUTPUTS="$(VIEW_OUTPUTS)" \
	  $(PNR_RUN) flow/view_timing.tcl > $(LAYOUT)/logs/view_timing_$*.log 2>&1 || (tail -20 $(LAYOUT)/logs/view_timing_$*.log; false)
	@cat $(VIEWS_WORK)/arcs_$*.rpt

# constraints of each mode as sign-off reads them, at SS
$(VIEWS)/$(VIEW_CELL)_%.sdc: constraints/%.sdc $(LAYOUT)/final.odb $(VIEWS)/$(VIEW_CELL)_ss.spef flow/view_corner.tcl \
	  flow/view_sdc.tcl
	@mkdir -p $(VIEWS) $(LAYOUT)/logs
	VIEW_PROCESS=SS VIEW_ODB=$(LAYOUT)/final.odb VIEW_SPEF=$(VIEWS)/$(VIEW_CELL)_ss.spef VIEW_MODE_SDC=$< VIEW_SDC_OUT=$@ \
	  $(PNR_RUN) flow/view_sdc.tcl > $(LAYOUT)/logs/view_sdc_$*.log 2>&1 || (tail -20 $(LAYOUT)/logs/view_sdc_$*.log; false)

check-views:
	python3 scripts/check_views.py --views $(VIEWS) --cell $(VIEW_CELL)

# a views folder with a missing, a wrong and an empty view, and constraints without drivers, must fail
check-fails: check-views-fails

check-views-fails:
	@mkdir -p $(BUILD)
	! python3 scripts/check_views.py --views $(BAD)/bad_views --cell $(VIEW_CELL) > $(BUILD)/bad_views.out
	grep -q "FAIL.*wcb.gds is missing" $(BUILD)/bad_views.out
	grep -q "FAIL.*wcb_ff.lib.*voltage 0.7" $(BUILD)/bad_views.out
	grep -q "FAIL.*wcb_shift.sdc is empty" $(BUILD)/bad_views.out
	! python3 scripts/model_sdc.py $(BAD)/bad_views/undriven.sdc $(BUILD)/bad_views.sdc --clock clk --clock hclk \
	  > $(BUILD)/bad_views.out
	grep -q "FAIL no set_driving_cell line" $(BUILD)/bad_views.out
	grep -q "FAIL the copy creates no clock hclk" $(BUILD)/bad_views.out
	@rm -f $(BUILD)/bad_views.out
	@echo "the views check rejects its bad cases"

# The good view is the SS view's st_valid and st_ready with times in ns and loads in pF, so it must give the SS
# view's figures in ps. The bad view lacks st_ready's arcs, ln_ready and a readable hold table, and the cut view
# ends inside a table.
check-fails: view-arcs-fails

view-arcs-fails:
	@mkdir -p $(BUILD)
	gzip -c $(BAD)/bad_arcs/good.lib > $(BUILD)/good_arcs.lib.gz
	python3 scripts/view_arcs.py --lib $(BUILD)/good_arcs.lib.gz --input st_valid:clk --output st_ready:clk \
	  --load 10.67 > $(BUILD)/view_arcs.out
	grep -qx "st_valid setup clk 114.6" $(BUILD)/view_arcs.out
	grep -qx "st_valid hold clk 191.3" $(BUILD)/view_arcs.out
	grep -qx "st_ready clock_to_output_late clk 656.5" $(BUILD)/view_arcs.out
	grep -qx "st_ready clock_to_output_early clk 640.0" $(BUILD)/view_arcs.out
	! python3 scripts/view_arcs.py --lib $(BAD)/bad_arcs/bad.lib --input st_valid:clk --input ln_ready:clk \
	  --output st_ready:clk --load 10.67 > $(BUILD)/view_arcs.out
	grep -q "FAIL bad.lib line 66: the values of fall_constraint are not numbers" $(BUILD)/view_arcs.out
	grep -q "FAIL bad.lib: cell wcb has no pin ln_ready" $(BUILD)/view_arcs.out
	grep -q "FAIL st_ready clock_to_output clk: pin st_ready has no rising_edge arc related to clk" $(BUILD)/view_arcs.out
	head -n 61 $(BAD)/bad_arcs/good.lib > $(BUILD)/cut_arcs.lib
	! python3 scripts/view_arcs.py --lib $(BUILD)/cut_arcs.lib --input st_valid:clk > $(BUILD)/view_arcs.out
	grep -q "FAIL cut_arcs.lib line 61: the list of values is not closed" $(BUILD)/view_arcs.out
	@rm -f $(BUILD)/good_arcs.lib.gz $(BUILD)/cut_arcs.lib $(BUILD)/view_arcs.out
	@echo "the view arcs reader gives the SS figures on the good view and rejects the bad ones"

# A probe, not a check: the setup arcs of PROBE_INPUTS in each view beside the block's own figures with
# PROBE_OUTPUT at its port load and at its max_capacitance, with and without the arcs through that output's
# loads (flow/view_probe.tcl). The view's figures follow in the same report. One corner a session.
PROBE_INPUTS = st_valid mq_ready ln_ready
PROBE_OUTPUT = st_ready
PROBE_PORT_LOAD = 5
.PHONY: view-probe
view-probe: $(VIEW_CORNERS:%=$(VIEWS_WORK)/probe_%.rpt)
	@cat $^

$(VIEWS_WORK)/probe_%.rpt: $(VIEWS)/$(VIEW_CELL)_%.lib $(VIEWS)/$(VIEW_CELL)_%.spef $(VIEWS_WORK)/model.sdc \
	  flow/view_corner.tcl flow/view_probe.tcl scripts/view_arcs.py
	@mkdir -p $(LAYOUT)/logs
	lib=$(VIEWS)/$(VIEW_CELL)_$*.lib; \
	maxcap=$$(awk '/pin\("$(PROBE_OUTPUT)"\)/ { f = 1 } f && /max_capacitance/ { sub(/;/, "", $$3); print $$3; exit }' $$lib); \
	pincap=$$(awk '/pin\("$(PROBE_OUTPUT)"\)/ { f = 1 } f && /^ *capacitance/ { sub(/;/, "", $$3); print $$3; exit }' $$lib); \
	test -n "$$maxcap" && test -n "$$pincap" || { echo "FAIL no max_capacitance or capacitance for $(PROBE_OUTPUT) in $$lib"; exit 1; }; \
	VIEW_PROCESS=$$(echo $* | tr a-z A-Z) VIEW_ODB=$(LAYOUT)/final.odb VIEW_SPEF=$(VIEWS)/$(VIEW_CELL)_$*.spef \
	  VIEW_SDC=$(VIEWS_WORK)/model.sdc PROBE_INPUTS="$(PROBE_INPUTS)" PROBE_OUTPUT=$(PROBE_OUTPUT) \
	  PROBE_PORT_LOAD=$(PROBE_PORT_LOAD) PROBE_MAXCAP=$$maxcap PROBE_PIN_CAP=$$pincap PROBE_REPORT=$@.tmp \
	  $(PNR_RUN) flow/view_probe.tcl > $(LAYOUT)/logs/view_probe_$*.log 2>&1 || (tail -20 $(LAYOUT)/logs/view_probe_$*.log; false)
	python3 scripts/view_arcs.py --lib $(VIEWS)/$(VIEW_CELL)_$*.lib $(PROBE_INPUTS:%=--input %:clk) | sed 's/^/view /' >> $@.tmp
	mv $@.tmp $@
