FLOW_HOME ?= /opt/orfs/flow
NUM_THREADS ?= 8
export FLOW_HOME NUM_THREADS

include flow/config.mk
include tools/tools.mk

export FLOW_DIR = flow
BUILD = build/$(DESIGN)
LOGS = $(BUILD)/logs
STAMP = scripts/stamp.sh
settings = "$(foreach name,$(1),$(name)=$($(name)))"

SYNTH_SETTINGS = DESIGN MACROS SYNTH_VT DONT_USE SDC_FILE
FLOORPLAN_SETTINGS = DESIGN MACROS SYNTH_VT PNR_DONT_USE SDC_FILE CORE_UTILIZATION CORE_ASPECT CORE_MARGIN MACRO_HALO \
	BANK_WEST_OFFSET BANK_CHANNEL PACKER_CHANNEL PACKER_EAST_GAP REGFILE_CHANNEL REMAP_CHANNEL MOUTH_DEPTH CHANNEL_DENSITY TAP_DISTANCE \
	SIGNAL_LAYERS CLOCK_LAYERS
PLACE_SETTINGS = DESIGN MACROS SYNTH_VT PNR_DONT_USE SDC_FILE SCAN_CHAINS_CORE SCAN_CHAINS_FABRIC PLACE_DENSITY PLACE_SEED
DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
RTL_FILES ?= $(or $(DESIGN_FILES),rtl/wcb_pkg.sv $(filter-out rtl/wcb_pkg.sv,$(sort $(wildcard rtl/*.sv))))
export RTL_FILES
export RTL_DIR ?= rtl

.PHONY: all synth floorplan place groute picture ci-flow check-floorplan check-fails equivalence ci signoff clean FORCE
all: place

# synthesis
synth: $(BUILD)/synth.v

$(BUILD)/synth.sha: FORCE
	@$(STAMP) $@ $(call settings,$(SYNTH_SETTINGS)) $(RTL_FILES) $(SDC_FILE) tools/synth.tcl

$(BUILD)/synth.v: $(BUILD)/synth.sha
	@mkdir -p $(LOGS)
	SYNTH_DIR=$(BUILD) $(SYNTH_RUN) > $(LOGS)/synth.log 2>&1 || (tail -20 $(LOGS)/synth.log; false)
	@grep -E "cells|area|worst slack" $(LOGS)/synth.log | head -4

# floorplan, pins, taps, power grid and scan flops
floorplan: $(BUILD)/floorplan.odb

FLOORPLAN_SCRIPTS = $(addprefix $(FLOW_DIR)/,load.tcl rc.tcl inventory.tcl floorplan.py floorplan.tcl pdn.tcl scan_swap.tcl \
	report_floorplan.tcl)

$(BUILD)/floorplan.sha: $(BUILD)/synth.v FORCE
	@$(STAMP) $@ $(call settings,$(FLOORPLAN_SETTINGS)) $(BUILD)/synth.v $(FLOORPLAN_SCRIPTS) $(SDC_FILE)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sha
	@mkdir -p $(LOGS)
	NETLIST=$(BUILD)/synth.v INVENTORY=$(BUILD)/inventory.json \
	  $(PNR_RUN) $(FLOW_DIR)/inventory.tcl > $(LOGS)/inventory.log 2>&1 || (tail -20 $(LOGS)/inventory.log; false)
	python3 $(FLOW_DIR)/floorplan.py $(BUILD)/inventory.json $(BUILD)/geometry.tcl $(BUILD)/geometry.json
	NETLIST=$(BUILD)/synth.v GEOMETRY=$(BUILD)/geometry.tcl STAGE_ODB=$@ STAGE_DEF=$(BUILD)/floorplan.def \
	  STAGE_REPORT=$(BUILD)/floorplan.rpt \
	  $(PNR_RUN) $(FLOW_DIR)/floorplan.tcl > $(LOGS)/floorplan.log 2>&1 || (tail -20 $(LOGS)/floorplan.log; false)

# global placement, scan stitching and spare cells
place: $(BUILD)/place.odb $(BUILD)/place.png

PLACE_SCRIPTS = $(addprefix $(FLOW_DIR)/,load.tcl rc.tcl place.tcl scan_order.py stitch.tcl spares.tcl report_place.tcl)

$(BUILD)/place.sha: $(BUILD)/floorplan.odb FORCE
	@$(STAMP) $@ $(call settings,$(PLACE_SETTINGS)) $(BUILD)/floorplan.odb $(PLACE_SCRIPTS) $(SDC_FILE)

$(BUILD)/place.odb: $(BUILD)/place.sha
	@mkdir -p $(LOGS)
	STAGE_IN=$(BUILD)/floorplan.odb STAGE_ODB=$(BUILD)/place_first.odb FLOPS=$(BUILD)/flops.tsv \
	  $(PNR_RUN) $(FLOW_DIR)/place.tcl > $(LOGS)/place.log 2>&1 || (tail -20 $(LOGS)/place.log; false)
	python3 $(FLOW_DIR)/scan_order.py $(BUILD)/flops.tsv $(BUILD)/geometry.json $(BUILD)/chains.tcl $(BUILD)/chains.txt
	STAGE_IN=$(BUILD)/place_first.odb CHAINS=$(BUILD)/chains.tcl STAGE_ODB=$@ STAGE_DEF=$(BUILD)/place.def \
	  STAGE_NETLIST=$(BUILD)/place.v STAGE_REPORT=$(BUILD)/place.rpt \
	  $(PNR_RUN) $(FLOW_DIR)/stitch.tcl > $(LOGS)/stitch.log 2>&1 || (tail -20 $(LOGS)/stitch.log; false)
	@cat $(BUILD)/place.rpt

$(BUILD)/place.def $(BUILD)/place.v: $(BUILD)/place.odb ;

picture: $(BUILD)/place.png

$(BUILD)/place.png: $(BUILD)/place.odb $(FLOW_DIR)/picture.tcl
	STAGE_DEF=$(BUILD)/place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit $(FLOW_DIR)/picture.tcl > $(LOGS)/picture.log 2>&1 || (tail -20 $(LOGS)/picture.log; false)

# trial global route of the placed design
groute: $(BUILD)/groute.rpt

$(BUILD)/groute.rpt: $(BUILD)/place.odb $(FLOW_DIR)/groute.tcl
	STAGE_IN=$(BUILD)/place.odb STAGE_REPORT=$@ \
	  $(PNR_RUN) $(FLOW_DIR)/groute.tcl > $(LOGS)/groute.log 2>&1 || (tail -20 $(LOGS)/groute.log; false)
	@sed -n '/Final congestion report/,/^Total/p' $(LOGS)/groute.log >> $@
	@cat $@

# the flow as CI runs it: synthesis through global placement, then its checks
ci-flow: place
	python3 scripts/check_flow.py --report $(BUILD)/place.rpt --setup $(BUILD)/place.rpt.setup \
	  --logs $(LOGS)/floorplan.log $(LOGS)/place.log $(LOGS)/stitch.log

CHECK_LEFS = $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

check-floorplan: $(BUILD)/place.odb
	python3 scripts/check_floorplan.py --floorplan-def $(BUILD)/floorplan.def --def $(BUILD)/place.def \
	  --chains $(BUILD)/chains.txt --config flow/config.mk --lef $(CHECK_LEFS)

.PHONY: check-cells check-clock

# placed size and SLVT share
check-cells: $(BUILD)/place.odb
	python3 scripts/check_cells.py --placed $(BUILD)/place.def $(if $(wildcard $(BUILD)/final.def),--final $(BUILD)/final.def) \
	  --config flow/config.mk --lef $(CHECK_LEFS)

# clock arrival at registers and SRAMs
# The routed report is read because the final stage writes no clock lines.
check-clock: $(BUILD)/route.odb
	python3 scripts/check_clock.py --max-skew $(CTS_MAX_SKEW) $(BUILD)/route.rpt

# every check must reject its bad cases, each for the faults that the case holds
BAD = tests/cases
check-fails:
	@mkdir -p $(BUILD)
	! python3 scripts/check_floorplan.py --floorplan-def $(BAD)/bad_floorplan/floorplan.def \
	  --def $(BAD)/bad_floorplan/place.def --chains $(BAD)/bad_floorplan/chains.txt \
	  --config $(BAD)/bad_floorplan/config.mk --lef $(CHECK_LEFS) > $(BUILD)/bad_floorplan.out
	grep -q "FAIL.*orientation E" $(BUILD)/bad_floorplan.out
	grep -q "FAIL.*no halo" $(BUILD)/bad_floorplan.out
	grep -q "FAIL.*pin pq_valid" $(BUILD)/bad_floorplan.out
	grep -q "FAIL.*ends on the synchronizer stage" $(BUILD)/bad_floorplan.out
	grep -q "FAIL.*SIGNAL_LAYERS = M2-M8" $(BUILD)/bad_floorplan.out
	grep -q "FAIL.*utilization" $(BUILD)/bad_floorplan.out
	! python3 scripts/check_flow.py --report $(BAD)/bad_flow/place.rpt --setup $(BAD)/bad_flow/setup.rpt \
	  --logs $(BAD)/bad_flow/stitch.log > $(BUILD)/bad_flow.out
	grep -q "FAIL.*illegal macros" $(BUILD)/bad_flow.out
	grep -q "FAIL.*unconnected supply" $(BUILD)/bad_flow.out
	grep -q "FAIL.*unconstrained endpoints" $(BUILD)/bad_flow.out
	grep -q "FAIL.*not found" $(BUILD)/bad_flow.out
	! python3 scripts/check_cells.py --placed $(BAD)/bad_cells/place.def --final $(BAD)/bad_cells/final.def \
	  --config $(BAD)/bad_cells/config.mk --lef $(CHECK_LEFS) > $(BUILD)/bad_cells.out
	grep -q "FAIL.*place.def: placed cells 12 lie +20.0% from the planned 10" $(BUILD)/bad_cells.out
	grep -q "FAIL.*final.def: SLVT share 36.4%" $(BUILD)/bad_cells.out
	grep -q "FAIL.*final.def: 1 cells of a master that a corner leaves untimed, such as u_egress.g302" $(BUILD)/bad_cells.out
	! python3 scripts/check_clock.py --max-skew 30 $(BAD)/bad_clock/spread.rpt > $(BUILD)/bad_clock.out
	grep -q "FAIL clk register spread 72.5 ps" $(BUILD)/bad_clock.out
	! python3 scripts/check_clock.py --max-skew 30 $(BAD)/bad_clock/sram.rpt > $(BUILD)/bad_clock.out
	grep -q "FAIL clk SRAM max latency 488.3 ps" $(BUILD)/bad_clock.out
	! python3 scripts/check_clock.py --max-skew 30 $(BAD)/bad_clock/missing.rpt > $(BUILD)/bad_clock.out
	grep -q "FAIL.*no hclk register latency line" $(BUILD)/bad_clock.out
	! python3 scripts/check_clock.py --max-skew 30 $(BAD)/bad_clock/garbled.rpt > $(BUILD)/bad_clock.out
	grep -q "FAIL.*line 10 is not understood" $(BUILD)/bad_clock.out
	! python3 scripts/check_eco_size.py --base $(BAD)/bad_eco/base.def --changed $(BAD)/bad_eco/changed.def \
	  > $(BUILD)/bad_eco.out
	grep -q "FAIL 301 cells added, more than 300" $(BUILD)/bad_eco.out
	grep -q "FAIL 3.00% of the base's instances moved or removed" $(BUILD)/bad_eco.out
	@rm -f $(BUILD)/bad_floorplan.out $(BUILD)/bad_flow.out $(BUILD)/bad_cells.out $(BUILD)/bad_clock.out $(BUILD)/bad_eco.out
	$(MAKE) --no-print-directory census-fails
	@echo "every check rejects its bad cases"

include tools/equivalence.mk
include tools/sim.mk
include model/murphi/model.mk
include flow/backend.mk
include flow/views.mk
include flow/census.mk
include eco/sources.mk
include flow/changes.mk
include tools/equivalence_eco.mk

# the promotion controller as rewritten without unknown defaults, against the
# frozen RTL. The flush changed in function after the rewrite, so the proof
# reads the rewrite from its own commit.
FROZEN_RTL = 711644a
REWRITE_RTL = 63c0a17
PROOF = $(CHECKS)/promotion
.PHONY: promotion-proof promotion-proof-fails
promotion-proof:
	@rm -rf $(PROOF) && mkdir -p $(PROOF)
	git show $(FROZEN_RTL):rtl/wcb_promotion.sv | sed 's/^module wcb_promotion/module promotion_frozen/' > $(PROOF)/promotion_frozen.sv
	git show $(REWRITE_RTL):rtl/wcb_promotion.sv | sed 's/^module wcb_promotion/module promotion_present/' > $(PROOF)/promotion_present.sv
	cp rtl/wcb_pkg.sv $(PROOF)/
	cd $(PROOF) && yosys -q -l proof.log -s $(CURDIR)/scripts/promotion_proof.ys
	@grep "Equivalence successfully proven" $(PROOF)/proof.log

# a demotion that ends without its release must not be proven equal
promotion-proof-fails:
	@rm -rf $(PROOF)_bad && mkdir -p $(PROOF)_bad
	git show $(FROZEN_RTL):rtl/wcb_promotion.sv | sed 's/^module wcb_promotion/module promotion_frozen/' > $(PROOF)_bad/promotion_frozen.sv
	git show $(REWRITE_RTL):rtl/wcb_promotion.sv | sed -e 's/^module wcb_promotion/module promotion_present/' \
	  -e 's/(state == DRAIN) & released;/(state == DRAIN);/' > $(PROOF)_bad/promotion_present.sv
	! grep -q "(state == DRAIN) & released" $(PROOF)_bad/promotion_present.sv
	cp rtl/wcb_pkg.sv $(PROOF)_bad/
	cd $(PROOF)_bad && ! yosys -q -l proof.log -s $(CURDIR)/scripts/promotion_proof.ys
	grep -q "unproven \$$equiv cells" $(PROOF)_bad/proof.log
	@echo "the promotion proof rejects a changed controller"

.PHONY: scan-shift scan-shift-final scan-shift-fails xcheck xcheck-fails
CHECKS ?= build/checks

# scan shift through every chain of the stitched netlist
scan-shift: $(BUILD)/place.v
	python3 scripts/scan_shift.py --netlist $(BUILD)/place.v --chains $(BUILD)/chains.txt \
	  --work $(CHECKS)/scan_shift --sim "$(SIM_NETLIST_RUN)"

# the same on the routed netlist, whose chains the clock-tree stage ordered by clock leaf
scan-shift-final: $(BUILD)/final.v
	python3 scripts/scan_shift.py --netlist $(BUILD)/final.v --chains $(BUILD)/cts_chains.txt \
	  --work $(CHECKS)/scan_shift_final --sim "$(SIM_NETLIST_RUN)"

# a copy with one stage of chain 5 bypassed must fail on that chain alone
scan-shift-fails: $(BUILD)/place.v
	! python3 scripts/scan_shift.py --netlist $(BUILD)/place.v --chains $(BUILD)/chains.txt \
	  --work $(CHECKS)/scan_shift_bad --sim "$(SIM_NETLIST_RUN)" --break-chain 5 > $(CHECKS)/scan_shift_bad.out
	grep -q "^chain 5: FAIL" $(CHECKS)/scan_shift_bad.out
	test $$(grep -c "^chain .*, pass$$" $(CHECKS)/scan_shift_bad.out) -eq 16
	@echo "the scan shift check rejects a broken chain"

# no control output unknown after both resets, in four states
xcheck:
	python3 scripts/reset_xcheck.py --work $(CHECKS)/xcheck --sim "$(SIM_RUN)"

# a copy without the reset of the skid-buffer count must fail on st_ready
xcheck-fails:
	! python3 scripts/reset_xcheck.py --work $(CHECKS)/xcheck_bad --sim "$(SIM_RUN)" \
	  --drop-reset "rtl/wcb_store_buffer.sv:slot_count <= '0;" > $(CHECKS)/xcheck_bad.out
	grep -q "control output st_ready is unknown" $(CHECKS)/xcheck_bad.out
	@echo "the four-state check rejects a missing reset"


# the whole sign-off of both revisions, outside CI: every stage of the base to
# GDS, the sign-off command, the project's own checks and the hand-off views,
# then the late changes on its routed database and the same for the ECO
# revision. A failure of one step does not stop the others, and the target
# fails if any failed.
# RELEASE=1 makes each sign-off run a release run, which also bars open items
# and compares the figures with runs/signoff.csv, which any other run writes.
.PHONY: signoff-base signoff-eco
SIGNOFF_FLAGS = -j 12 $(if $(RELEASE),--release,--record)
signoff:
	@status=0; \
	$(MAKE) signoff-base || status=1; \
	$(MAKE) signoff-eco || status=1; \
	exit $$status

signoff-base: $(BUILD)/final.gds
	@status=0; \
	signoff run signoff/wcb.toml $(SIGNOFF_FLAGS) --out build/signoff/wcb || status=1; \
	$(MAKE) -k check-floorplan scan-shift-final xcheck check-cells check-clock report-scan-enable || status=1; \
	$(MAKE) views && $(MAKE) check-views || status=1; \
	exit $$status

signoff-eco: $(BUILD)/final.gds
	$(MAKE) eco-synth
	$(MAKE) eco-layout
	@status=0; \
	signoff run signoff/wcb_eco.toml $(SIGNOFF_FLAGS) --out build/signoff/wcb_eco || status=1; \
	$(MAKE) -k equivalence-eco scan-shift-eco check-eco-size || status=1; \
	$(MAKE) views LAYOUT=build/wcb_eco && $(MAKE) check-views LAYOUT=build/wcb_eco || status=1; \
	exit $$status

ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)

FORCE:
