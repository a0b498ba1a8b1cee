# eqcheck refuses paths through a link and inputs in its working folder, so it runs in the real build folder with its inputs one level down.
EQUIV_DIR = $(realpath $(BUILD))/eqcheck
EQUIV_LIBS = $(foreach vt,$(SYNTH_VT),$(foreach group,AO INVBUF OA SIMPLE SEQ,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*))) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

eqcheck: $(BUILD)/place.v $(BUILD)/synth.v tools/eqcheck.yaml tools/strip_port.py
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(DESIGN) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.found $(RTL_FILES) > $(LOGS)/eqcheck_ref.log 2>&1
	python3 tools/strip_port.py scan_out < $(BUILD)/place.v > $(EQUIV_DIR)/in/net.v
	cp -r $(BUILD)/stages $(EQUIV_DIR)/in/stages
	sed -e 's|@DESIGN@|$(DESIGN)|g' -e 's|@LIBS@|$(foreach lib,$(EQUIV_LIBS),"$(lib)",)|' -e 's|,\]|]|' \
	  -e 's|@THREADS@|$(NUM_THREADS)|' tools/eqcheck.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > $(realpath $(LOGS))/eqcheck.log 2>&1; \
	  status=$$?; tail -5 $(realpath $(LOGS))/eqcheck.log; exit $$status
