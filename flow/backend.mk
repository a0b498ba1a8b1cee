export LAYOUT_HOOKS = tools/layout_hooks.tcl

# clock tree
export CTS_MAX_SKEW = 30
# scan links between clock leaves run from later clocks to earlier ones, in bands of this width (ps at SS)
export SCAN_LEAF_BAND_PS = 8
export CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_L
export CTS_BUFFERS = BUFx12_ASAP7_75t_L
# setup repair keeps 12 ps in hand, which sign-off read as +13.5 ps at SS where 0 gave +7.3 ps (run margin-12)
export SETUP_MARGIN = 12
export HOLD_MARGIN = 10

# routing
export ROUTED_REPAIR_ROUNDS = 2

# port buffers of the ECO stage
export PORT_BUFFER = BUFx4_ASAP7_75t_R

# delay buffers of the ECO stage on the clock pins of registers that inputs reach late: about 20 ps each at SS
export SKEW_BUFFER = BUFx2_ASAP7_75t_R
export SKEW_BUFFER_PS = 20
export SKEW_BUFFERS_MOST = 3
export SKEW_MARGIN_PS = 5

# buffers of the ECO stage beside gates on late input paths whose output slew exceeds this (ps)
export ECO_SLEW_PS = 120
export ECO_SLEW_BUFFER = BUFx4_ASAP7_75t_R

# delay buffers of the ECO stage at SRAM inputs with less hold than this at FF (ps), about 28 ps each at SS
export SRAM_HOLD_MARGIN = 20
export SRAM_HOLD_BUFFER = BUFx2_ASAP7_75t_R
export SRAM_HOLD_SETUP_PS = 28

# hold stage, on OpenROAD's extraction (ps): a BUFx2 gives about 12 ps at FF and costs about 28 ps at SS
# At the 20 worst hold ends at FF the flow read at most 0.1 ps more than sign-off (runs/correlation.rst), so the
# margin covers that and leaves the rest for the wires of the new buffers, which the stage times without them.
export HOLD_ECO_MARGIN = 3
# delay cells of the hold stage, with their delay at FF and SS (ps) from the libraries at a light load, rounded
# down at FF and up at SS: HB4xp67 gives two and a half times a BUFx2's delay for the area of a BUFx4
export HOLD_DELAY_CELLS = HB4xp67_ASAP7_75t_R:33:75 HB3xp67_ASAP7_75t_R:25:57 HB2xp67_ASAP7_75t_R:18:41 HB1xp67_ASAP7_75t_R:12:27
export HOLD_ECO_BUFFER = BUFx2_ASAP7_75t_R
export HOLD_ECO_BUFFER_FAST_PS = 12
export HOLD_ECO_BUFFER_SLOW_PS = 28
export HOLD_ECO_SETUP_KEEP = 15

# fill and stream
# Each threshold flavour has its own implant layers, so the gaps beside its cells need its own fillers.
FILL_KINDS = FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10
export FILL_CELLS = $(foreach vt,$(SYNTH_VT),$(foreach kind,$(FILL_KINDS),$(kind)_ASAP7_75t_$(vt)))
GDS_ALLOW_EMPTY = fake.*
STREAM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
STREAM_GDS = $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

LAYOUT_SETTINGS = DESIGN MACROS SYNTH_VT PNR_DONT_USE SDC_FILE
CTS_SETTINGS = $(LAYOUT_SETTINGS) SCAN_LEAF_BAND_PS MACRO_HALO CTS_MAX_SKEW CTS_ROOT_BUFFER CTS_BUFFERS SETUP_MARGIN
GLOBAL_ROUTE_SETTINGS = $(LAYOUT_SETTINGS) SIGNAL_LAYERS CLOCK_LAYERS ROUTING_ADJUSTMENT ROUTING_ROUNDS SETUP_MARGIN
ROUTE_SETTINGS = $(LAYOUT_SETTINGS) SIGNAL_LAYERS CLOCK_LAYERS SETUP_MARGIN HOLD_MARGIN ROUTED_REPAIR_ROUNDS HOLD_DELAY_CELLS
ECO_SETTINGS = $(LAYOUT_SETTINGS) SIGNAL_LAYERS CLOCK_LAYERS PORT_BUFFER ECO_SLEW_PS ECO_SLEW_BUFFER SKEW_BUFFER SKEW_BUFFER_PS SKEW_BUFFERS_MOST \
	SKEW_MARGIN_PS SRAM_HOLD_MARGIN SRAM_HOLD_BUFFER SRAM_HOLD_SETUP_PS SETUP_MARGIN HOLD_MARGIN HOLD_DELAY_CELLS
HOLD_SETTINGS = $(LAYOUT_SETTINGS) SIGNAL_LAYERS CLOCK_LAYERS HOLD_ECO_MARGIN HOLD_DELAY_CELLS HOLD_ECO_SETUP_KEEP
FINISH_SETTINGS = $(LAYOUT_SETTINGS) FILL_CELLS
GDS_SETTINGS = DESIGN PLATFORM_DIR GDS_ALLOW_EMPTY

.PHONY: cts global-route route eco hold hold-again finish report-scan-enable gds picture-route

# clock tree, with timing repair at both corners
cts: $(BUILD)/cts.odb

CTS_SCRIPTS = $(LAYOUT_HOOKS) flow/corners.tcl flow/rc.tcl flow/cts.tcl flow/restitch.tcl flow/report_clock.tcl

$(BUILD)/cts.sha: $(BUILD)/place.odb FORCE
	@$(STAMP) $@ $(call settings,$(CTS_SETTINGS)) $(BUILD)/place.odb $(CTS_SCRIPTS) $(SDC_FILE)

$(BUILD)/cts.odb: $(BUILD)/cts.sha
	@mkdir -p $(LOGS)
	STAGE_IN=$(BUILD)/place.odb STAGE_ODB=$@ STAGE_DEF=$(BUILD)/cts.def STAGE_REPORT=$(BUILD)/cts.rpt \
	  STAGE_CHAINS=$(BUILD)/cts_chains.txt $(PNR_RUN) flow/cts.tcl > $(LOGS)/cts.log 2>&1 || (tail -20 $(LOGS)/cts.log; false)

$(BUILD)/cts.def $(BUILD)/cts_chains.txt: $(BUILD)/cts.odb ;

# global route, repair on its estimate
global-route: $(BUILD)/global_route.odb

GLOBAL_ROUTE_SCRIPTS = flow/corners.tcl flow/rc.tcl flow/global_route.tcl flow/report_clock.tcl

$(BUILD)/global_route.sha: $(BUILD)/cts.odb FORCE
	@$(STAMP) $@ $(call settings,$(GLOBAL_ROUTE_SETTINGS)) $(BUILD)/cts.odb $(GLOBAL_ROUTE_SCRIPTS) $(SDC_FILE)

$(BUILD)/global_route.odb: $(BUILD)/global_route.sha
	@mkdir -p $(LOGS)
	STAGE_IN=$(BUILD)/cts.odb STAGE_ODB=$@ STAGE_DEF=$(BUILD)/global_route.def STAGE_REPORT=$(BUILD)/global_route.rpt \
	  $(PNR_RUN) flow/global_route.tcl > $(LOGS)/global_route.log 2>&1 || (tail -20 $(LOGS)/global_route.log; false)

$(BUILD)/global_route.def: $(BUILD)/global_route.odb ;

# detailed route, repair on extracted wires
route: $(BUILD)/route.odb

ROUTE_SCRIPTS = $(LAYOUT_HOOKS) flow/corners.tcl flow/rc.tcl flow/route.tcl flow/extract.tcl flow/report_extracted.tcl \
	flow/report_clock.tcl

$(BUILD)/route.sha: $(BUILD)/global_route.odb FORCE
	@$(STAMP) $@ $(call settings,$(ROUTE_SETTINGS)) $(BUILD)/global_route.odb $(ROUTE_SCRIPTS) $(SDC_FILE)

$(BUILD)/route.odb: $(BUILD)/route.sha
	@mkdir -p $(LOGS)
	STAGE_IN=$(BUILD)/global_route.odb STAGE_ODB=$@ STAGE_DEF=$(BUILD)/route.def STAGE_REPORT=$(BUILD)/route.rpt \
	  $(PNR_RUN) flow/route.tcl > $(LOGS)/route.log 2>&1 || (tail -20 $(LOGS)/route.log; false)
	$(call extracted_timing,route)

$(BUILD)/route.def $(BUILD)/route.spef: $(BUILD)/route.odb ;

# OpenROAD's extraction of a stage's DEF, and the stage's timing report on it
# The routed stages are timed in the layout tool, in under a minute. The final report is timed in OpenROAD's timer,
# as sign-off times it, which takes some five minutes (runs/correlation.rst).
define extracted_timing
	STAGE_DEF=$(BUILD)/$(1).def STAGE_SPEF=$(BUILD)/$(1).spef \
	  openroad -no_init -no_splash -threads $(NUM_THREADS) -exit flow/extract.tcl > $(LOGS)/extract_$(1).log 2>&1 \
	  || (tail -20 $(LOGS)/extract_$(1).log; false)
	$(if $(2),STAGE_DEF=$(BUILD)/$(1).def STAGE_SPEF=$(BUILD)/$(1).spef STAGE_REPORT=$(BUILD)/$(1).rpt \
	  openroad -no_init -no_splash -threads $(NUM_THREADS) -exit flow/report_extracted.tcl,STAGE_IN=$(BUILD)/$(1).odb \
	  STAGE_SPEF=$(BUILD)/$(1).spef STAGE_REPORT=$(BUILD)/$(1).rpt $(PNR_RUN) flow/report_extracted.tcl) \
	  > $(LOGS)/report_$(1).log 2>&1 || (tail -20 $(LOGS)/report_$(1).log; false)
endef

# ECO on the routed database: buffers on the ports that meet logic
eco: $(BUILD)/eco.odb

$(BUILD)/eco.sha: $(BUILD)/route.odb FORCE
	@$(STAMP) $@ $(call settings,$(ECO_SETTINGS)) $(BUILD)/route.odb $(LAYOUT_HOOKS) flow/corners.tcl flow/rc.tcl \
	  flow/eco.tcl flow/extract.tcl flow/report_extracted.tcl flow/report_clock.tcl $(SDC_FILE)

$(BUILD)/eco.odb: $(BUILD)/eco.sha
	@mkdir -p $(LOGS)
	STAGE_IN=$(BUILD)/route.odb STAGE_ODB=$@ STAGE_DEF=$(BUILD)/eco.def STAGE_REPORT=$(BUILD)/eco.rpt \
	  $(PNR_RUN) flow/eco.tcl > $(LOGS)/eco.log 2>&1 || (tail -20 $(LOGS)/eco.log; false)
	$(call extracted_timing,eco)

$(BUILD)/eco.def $(BUILD)/eco.spef: $(BUILD)/eco.odb ;

# hold at FF on OpenROAD's extraction: delay buffers on the short paths, then the result extracted and timed again
hold: $(BUILD)/hold.odb

$(BUILD)/hold.sha: $(BUILD)/eco.odb FORCE
	@$(STAMP) $@ $(call settings,$(HOLD_SETTINGS)) $(BUILD)/eco.odb $(LAYOUT_HOOKS) flow/corners.tcl flow/rc.tcl \
	  flow/extract.tcl flow/hold.tcl flow/report_extracted.tcl flow/report_clock.tcl $(SDC_FILE)

$(BUILD)/hold.odb: $(BUILD)/hold.sha
	@mkdir -p $(LOGS)
	STAGE_IN=$(BUILD)/eco.odb STAGE_SPEF=$(BUILD)/eco.spef STAGE_ODB=$@ STAGE_DEF=$(BUILD)/hold.def \
	  STAGE_REPORT=$(BUILD)/hold.rpt $(PNR_RUN) flow/hold.tcl > $(LOGS)/hold.log 2>&1 || (tail -20 $(LOGS)/hold.log; false)
	$(call extracted_timing,hold)
	@grep -E "^(setup_wns|hold_wns|extracted_|hold_eco)" $(BUILD)/hold.rpt

$(BUILD)/hold.def $(BUILD)/hold.spef: $(BUILD)/hold.odb ;

# The pass's own placement and routing of its buffers move the hold of nearby ends by a few ps (run repair-4: a
# scan path into u_regs.config_shadow[20] went from above the margin to -1.9 ps), so a second pass repairs those.
hold-again: $(BUILD)/hold_again.odb

$(BUILD)/hold_again.sha: $(BUILD)/hold.odb FORCE
	@$(STAMP) $@ $(call settings,$(HOLD_SETTINGS)) $(BUILD)/hold.odb $(LAYOUT_HOOKS) flow/corners.tcl flow/rc.tcl \
	  flow/extract.tcl flow/hold.tcl flow/report_extracted.tcl flow/report_clock.tcl $(SDC_FILE)

$(BUILD)/hold_again.odb: $(BUILD)/hold_again.sha
	@mkdir -p $(LOGS)
	STAGE_IN=$(BUILD)/hold.odb STAGE_SPEF=$(BUILD)/hold.spef STAGE_ODB=$@ STAGE_DEF=$(BUILD)/hold_again.def \
	  STAGE_REPORT=$(BUILD)/hold_again.rpt $(PNR_RUN) flow/hold.tcl > $(LOGS)/hold_again.log 2>&1 \
	  || (tail -20 $(LOGS)/hold_again.log; false)
	$(call extracted_timing,hold_again)
	@grep -E "^(setup_wns|hold_wns|extracted_|hold_eco)" $(BUILD)/hold_again.rpt

$(BUILD)/hold_again.def: $(BUILD)/hold_again.odb ;

# fill, the final database and the routed netlist
finish: $(BUILD)/final.odb $(BUILD)/final.rpt.scan_enable

$(BUILD)/finish.sha: $(BUILD)/hold_again.odb FORCE
	@$(STAMP) $@ $(call settings,$(FINISH_SETTINGS)) $(BUILD)/hold_again.odb $(LAYOUT_HOOKS) flow/corners.tcl flow/finish.tcl \
	  flow/rc.tcl flow/extract.tcl flow/report_extracted.tcl flow/report_clock.tcl $(SDC_FILE)

$(BUILD)/final.odb: $(BUILD)/finish.sha
	@mkdir -p $(LOGS)
	STAGE_IN=$(BUILD)/hold_again.odb STAGE_ODB=$@ STAGE_DEF=$(BUILD)/final.def STAGE_NETLIST=$(BUILD)/final.v \
	  STAGE_REPORT=$(BUILD)/final.rpt \
	  $(PNR_RUN) flow/finish.tcl > $(LOGS)/finish.log 2>&1 || (tail -20 $(LOGS)/finish.log; false)
	$(call extracted_timing,final,openroad)

$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef: $(BUILD)/final.odb ;

# delay and spread of the scan_en tree at both corners on the final extraction, timed in the shift mode
report-scan-enable: $(BUILD)/final.rpt.scan_enable

$(BUILD)/final.rpt.scan_enable: $(BUILD)/final.odb flow/report_scan_enable.tcl flow/rc.tcl constraints/shift.sdc
	STAGE_DEF=$(BUILD)/final.def STAGE_SPEF=$(BUILD)/final.spef STAGE_SDC=constraints/shift.sdc STAGE_REPORT=$@ \
	  $(PNR_RUN) flow/report_scan_enable.tcl \
	  > $(LOGS)/report_scan_enable.log 2>&1 || (tail -20 $(LOGS)/report_scan_enable.log; false)
	@cat $@

# GDS merge, with the SRAMs as black boxes because the platform has no layout for them
gds: $(BUILD)/final.gds

$(BUILD)/gds.sha: $(BUILD)/final.def FORCE
	@$(STAMP) $@ $(call settings,$(GDS_SETTINGS)) $(BUILD)/final.def flow/stream.py

$(BUILD)/final.gds: $(BUILD)/gds.sha
	@mkdir -p $(LOGS)
	klayout -zz -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(STREAM_LEFS)" -rd gds="$(STREAM_GDS)" \
	  -rd allow_empty="$(GDS_ALLOW_EMPTY)" -rd layout_def=$(BUILD)/final.def -rd out=$@ \
	  -r flow/stream.py > $(LOGS)/gds.log 2>&1 || (tail -20 $(LOGS)/gds.log; false)
	@grep "^stream:" $(LOGS)/gds.log

# picture of the routed layout
picture-route: $(BUILD)/final.png

$(BUILD)/final.png: $(BUILD)/final.def flow/picture_route.tcl
	STAGE_DEF=$(BUILD)/final.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture_route.tcl > $(LOGS)/picture_route.log 2>&1 || (tail -20 $(LOGS)/picture_route.log; false)
