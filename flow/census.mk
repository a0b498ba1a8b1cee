# where the cells of the routed base come from, and what its hold buffers delay
# The targets read the stage files as they stand and never rebuild them, so a census can be taken of any finished
# build. A missing stage fails the census.
.PHONY: census census-fails

CENSUS = $(BUILD)/census
CENSUS_THREADS ?= 4
CENSUS_LEFS = $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

census:
	@mkdir -p $(LOGS)
	python3 scripts/cell_census.py --build $(BUILD) --lef $(CENSUS_LEFS) --out $(CENSUS)
	for stage in final cts global_route; do \
	  CENSUS_STAGE=$$stage CENSUS_BUILD=$(BUILD) CENSUS_OUT=$(CENSUS) NUM_THREADS=$(CENSUS_THREADS) \
	    $(PNR_RUN) scripts/hold_census.tcl > $(LOGS)/census_$$stage.log 2>&1 || { tail -20 $(LOGS)/census_$$stage.log; exit 1; }; \
	  grep "^hold_census:" $(LOGS)/census_$$stage.log; \
	done
	python3 scripts/hold_census.py --build $(BUILD) --lef $(CENSUS_LEFS) --tables $(CENSUS) --out $(CENSUS).hold

# a build without its stage files must fail the census
census-fails:
	@rm -rf $(BUILD)/census_empty && mkdir -p $(BUILD)/census_empty
	! python3 scripts/cell_census.py --build $(BUILD)/census_empty --lef $(CENSUS_LEFS) \
	  --out $(BUILD)/census_empty/census > $(BUILD)/census_empty/out.txt 2>&1
	grep -q "FAIL cannot read .*floorplan.def" $(BUILD)/census_empty/out.txt
	! CENSUS_STAGE=final CENSUS_BUILD=$(BUILD)/census_empty CENSUS_OUT=$(BUILD)/census_empty/census \
	  NUM_THREADS=$(CENSUS_THREADS) $(PNR_RUN) scripts/hold_census.tcl > $(BUILD)/census_empty/tcl.txt 2>&1
	! test -s $(BUILD)/census_empty/census.final.tsv
	@rm -rf $(BUILD)/census_empty
	@echo "the census rejects a build without its stages"
