# The two late changes, each a stage on the routed database of the frozen base, then fill and GDS.
ECO = build/$(DESIGN)_eco
ECO_BASE ?= build/$(DESIGN)
ECO_LOGS = $(ECO)/logs
ECO_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_SRC)/design.json'))['files']))" 2>/dev/null)
POINT_LIBS = $(foreach vt,$(SYNTH_VT),$(foreach group,AO INVBUF OA SIMPLE,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib.gz)))
export CHANGE_HOOKS = tools/change_hooks.tcl
CHANGE_SCRIPTS = $(LAYOUT_HOOKS) flow/corners.tcl flow/rc.tcl flow/change_route.tcl

# A spare cell serves a gate of a change only within this distance (um) of the gate's place: the store decision's
# spares stand 30 um from its gates, and a spare NAND there cost the allocation hold about 150 ps of wire.
export SPARE_REACH = 20

# The allocation hold's lookup crosses the core on inverters at most this far apart (um), as the base's repeaters on
# that leg stand 30 to 37 um apart, and visits the gates that it joins in clusters of this radius (um).
export REPEATER_SPAN = 40
export JOIN_RADIUS = 25

# Hold of the change's own paths is read on placement estimates, which read ctrl_fence's data input 7.2 ps short
# where the routed wires needed two more buffers than the one that the estimate asked for (change-1).
export CHANGE_HOLD_MARGIN = 20

# setup repair of the changed design on the layout tool's extraction: its margin (ps) and rounds
export CHANGE_SETUP_MARGIN = 10
export CHANGE_SETUP_ROUNDS = 2

.PHONY: eco-synth eco-layout check-eco-size scan-shift-eco equivalence-eco

# synthesis of the patched sources, which sign-off compares the changed netlist with
eco-synth: eco-sources
	$(MAKE) --no-print-directory synth BUILD=$(ECO) RTL_DIR=$(ECO_SRC)/rtl RTL_FILES="$(ECO_RTL_FILES)"

# in a make of its own, which takes the patched copy for the sources
ifneq ($(BUILD),$(ECO))
$(ECO)/synth.v:
	$(MAKE) --no-print-directory eco-synth
endif

eco-layout: $(ECO)/final.gds $(ECO)/final.spef

# nets of the base netlist that the allocation hold joins
$(ECO)/points.tcl: $(ECO_BASE)/final.v scripts/eco_points.py
	@mkdir -p $(ECO_LOGS)
	python3 scripts/eco_points.py --netlist $(ECO_BASE)/final.v --lib $(POINT_LIBS) --out $@

# allocation hold
$(ECO)/hold_change.odb: $(ECO_BASE)/final.odb $(ECO_BASE)/cts_chains.txt $(ECO)/points.tcl $(CHANGE_SCRIPTS) \
		flow/change_allocation_hold.tcl
	@mkdir -p $(ECO_LOGS)
	STAGE_IN=$(ECO_BASE)/final.odb CHANGE_NAME=allocation CHANGE_SCRIPT=flow/change_allocation_hold.tcl ECO_POINTS=$(ECO)/points.tcl \
	  CHAINS_IN=$(ECO_BASE)/cts_chains.txt CHAINS_OUT=$(ECO)/hold_chains.txt STAGE_ODB=$@ \
	  STAGE_DEF=$(ECO)/hold_change.def STAGE_REPORT=$(ECO)/hold_change.rpt \
	  $(PNR_RUN) flow/change_route.tcl > $(ECO_LOGS)/hold_change.log 2>&1 || (tail -20 $(ECO_LOGS)/hold_change.log; false)
	@cat $(ECO)/hold_change.rpt

$(ECO)/hold_chains.txt: $(ECO)/hold_change.odb ;

# promotion fence
$(ECO)/fence_change.odb: $(ECO)/hold_change.odb $(ECO)/hold_chains.txt $(CHANGE_SCRIPTS) flow/change_promotion_fence.tcl
	STAGE_IN=$(ECO)/hold_change.odb CHANGE_NAME=fence CHANGE_SCRIPT=flow/change_promotion_fence.tcl \
	  CHAINS_IN=$(ECO)/hold_chains.txt CHAINS_OUT=$(ECO)/chains.txt STAGE_ODB=$@ \
	  STAGE_DEF=$(ECO)/fence_change.def STAGE_REPORT=$(ECO)/fence_change.rpt \
	  $(PNR_RUN) flow/change_route.tcl > $(ECO_LOGS)/fence_change.log 2>&1 || (tail -20 $(ECO_LOGS)/fence_change.log; false)
	@cat $(ECO)/fence_change.rpt

$(ECO)/chains.txt: $(ECO)/fence_change.odb ;

# setup of both changes on extracted wires, base cells included, without hold repair or clock tree changes
$(ECO)/setup_change.odb: $(ECO)/fence_change.odb $(LAYOUT_HOOKS) $(CHANGE_HOOKS) flow/corners.tcl flow/rc.tcl flow/change_setup.tcl \
		$(SDC_FILE)
	STAGE_IN=$(ECO)/fence_change.odb STAGE_ODB=$@ STAGE_DEF=$(ECO)/setup_change.def STAGE_REPORT=$(ECO)/setup_change.rpt \
	  $(PNR_RUN) flow/change_setup.tcl > $(ECO_LOGS)/setup_change.log 2>&1 || (tail -20 $(ECO_LOGS)/setup_change.log; false)
	@cat $(ECO)/setup_change.rpt

# hold at FF for the new paths, by the base flow's hold stage on OpenROAD's extraction
$(ECO)/hold.odb: $(ECO)/setup_change.odb $(LAYOUT_HOOKS) flow/corners.tcl flow/rc.tcl flow/extract.tcl flow/hold.tcl \
		$(SDC_FILE)
	STAGE_DEF=$(ECO)/setup_change.def STAGE_SPEF=$(ECO)/setup_change.spef \
	  openroad -no_init -no_splash -threads $(NUM_THREADS) -exit flow/extract.tcl > $(ECO_LOGS)/extract_setup.log 2>&1 \
	  || (tail -20 $(ECO_LOGS)/extract_setup.log; false)
	STAGE_IN=$(ECO)/setup_change.odb STAGE_SPEF=$(ECO)/setup_change.spef STAGE_ODB=$@ STAGE_DEF=$(ECO)/hold.def \
	  STAGE_REPORT=$(ECO)/hold.rpt $(PNR_RUN) flow/hold.tcl > $(ECO_LOGS)/hold.log 2>&1 || (tail -20 $(ECO_LOGS)/hold.log; false)
	@grep -E "^(extracted_|hold_eco)" $(ECO)/hold.rpt

# fill, the final database and netlist, and their timing on OpenROAD's extraction
$(ECO)/final.odb: $(ECO)/hold.odb $(LAYOUT_HOOKS) flow/corners.tcl flow/finish.tcl flow/extract.tcl \
		flow/report_extracted.tcl flow/report_clock.tcl $(SDC_FILE)
	STAGE_IN=$(ECO)/hold.odb STAGE_ODB=$@ STAGE_DEF=$(ECO)/final.def STAGE_NETLIST=$(ECO)/final.v \
	  STAGE_REPORT=$(ECO)/final.rpt \
	  $(PNR_RUN) flow/finish.tcl > $(ECO_LOGS)/finish.log 2>&1 || (tail -20 $(ECO_LOGS)/finish.log; false)
	STAGE_DEF=$(ECO)/final.def STAGE_SPEF=$(ECO)/final.spef \
	  openroad -no_init -no_splash -threads $(NUM_THREADS) -exit flow/extract.tcl > $(ECO_LOGS)/extract_final.log 2>&1 \
	  || (tail -20 $(ECO_LOGS)/extract_final.log; false)
	STAGE_DEF=$(ECO)/final.def STAGE_SPEF=$(ECO)/final.spef STAGE_REPORT=$(ECO)/final.rpt \
	  openroad -no_init -no_splash -threads $(NUM_THREADS) -exit flow/report_extracted.tcl > $(ECO_LOGS)/report_final.log 2>&1 \
	  || (tail -20 $(ECO_LOGS)/report_final.log; false)
	@grep -E "^(setup_wns|hold_wns|extracted_)" $(ECO)/final.rpt || true

$(ECO)/final.def $(ECO)/final.v $(ECO)/final.spef: $(ECO)/final.odb ;

$(ECO)/final.gds: $(ECO)/final.def flow/stream.py
	klayout -zz -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(STREAM_LEFS)" -rd gds="$(STREAM_GDS)" \
	  -rd allow_empty="$(GDS_ALLOW_EMPTY)" -rd layout_def=$(ECO)/final.def -rd out=$@ \
	  -r flow/stream.py > $(ECO_LOGS)/gds.log 2>&1 || (tail -20 $(ECO_LOGS)/gds.log; false)
	@grep "^stream:" $(ECO_LOGS)/gds.log

# size of the change against the base
check-eco-size: $(ECO)/final.def
	python3 scripts/check_eco_size.py --base $(ECO_BASE)/final.def --changed $(ECO)/final.def

scan-shift-eco: $(ECO)/final.v $(ECO)/chains.txt
	python3 scripts/scan_shift.py --netlist $(ECO)/final.v --chains $(ECO)/chains.txt \
	  --work $(CHECKS)/scan_shift_eco --sim "$(SIM_NETLIST_RUN)"
