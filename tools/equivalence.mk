# eqcheck refuses a path through a link and inputs in its working folder, so it runs in the resolved build folder with its inputs one level down.
EQUIV_LIBS = $(foreach vt,$(SYNTH_VT),$(foreach group,AO INVBUF OA SIMPLE SEQ,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*))) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
EQUIV_BUDGET ?= 900

equivalence: $(BUILD)/place.v $(BUILD)/synth.v tools/equivalence.yaml tools/strip_port.py
	@mkdir -p $(LOGS)
	@start=$$(date +%s); dir=$$(realpath -m $(BUILD))/equivalence; logs=$$(realpath -m $(LOGS)); \
	rm -rf $$dir && mkdir -p $$dir/in && \
	$(SYNTH) ref --top $(DESIGN) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $$dir/in/ref.v --findings $$dir/in/ref.found $(RTL_FILES) > $$logs/equivalence_ref.log 2>&1 && \
	python3 tools/strip_port.py scan_out < $(BUILD)/place.v > $$dir/in/net.v && \
	cp -r $(BUILD)/stages $$dir/in/stages && \
	sed -e 's|@DESIGN@|$(DESIGN)|g' -e 's|@LIBS@|$(foreach lib,$(EQUIV_LIBS),"$(lib)",)|' -e 's|,\]|]|' \
	  -e 's|@THREADS@|$(NUM_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' tools/equivalence.yaml > $$dir/job.yaml && \
	cd $$dir && $(EQUIV) --config job.yaml > $$logs/equivalence.log 2>&1; \
	status=$$?; tail -3 $$logs/equivalence.log; echo "equivalence: exit $$status after $$(($$(date +%s) - start)) s"; exit $$status
