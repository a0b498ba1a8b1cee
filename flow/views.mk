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

.PHONY: views check-views check-views-fails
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
