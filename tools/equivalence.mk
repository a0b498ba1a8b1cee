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

# The surviving mutant holds '!write_alloc' at 1 in the entry-full update of store-buffer entry MUTANT_ENTRY.
# The store buffer and a copy with the mutant are each synthesized and proved against their own RTL, and the
# two netlists, whose registers pair by name, are then proved equal to each other.
MUTANT_ENTRY ?= 8
MUTANT_LIBS = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_RVT_SS_nldm_*.lib*)) \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
MUTANT_FILES = rtl/wcb_pkg.sv rtl/wcb_clock_gate.sv rtl/wcb_sram_rf64x64.sv
MUTANT_BUDGET ?= 900

# arguments: the store-buffer source, the build folder and the log folder
define mutant_proof
	@mkdir -p $(3)
	@dir=$$(realpath -m $(2))/mutant_proof; logs=$$(realpath -m $(3)); \
	rm -rf $$dir && mkdir -p $$dir/in $$dir/mutant && \
	sed 's/write_valid & !write_alloc & (merge_entry/write_valid \& (!write_alloc | (e == $(MUTANT_ENTRY))) \& (merge_entry/' \
	  $(1) > $$dir/mutant/wcb_store_buffer.sv && \
	test "$$(diff $(1) $$dir/mutant/wcb_store_buffer.sv | grep -c '^>')" = 1 || \
	  { echo "$@: the entry-full update was not found exactly once"; exit 1; }; \
	for design in rtl mutant; do \
	  source=$$( [ $$design = rtl ] && echo $(1) || echo $$dir/mutant/wcb_store_buffer.sv ); \
	  $(SYNTH) ref --top wcb_store_buffer $(foreach lib,$(MUTANT_LIBS),--lib $(lib)) -o $$dir/in/$${design}_ref.v \
	    --findings $$dir/in/$${design}_ref.found $(MUTANT_FILES) $$source > $$logs/mutant_$${design}_ref.log 2>&1 && \
	  $(SYNTH) --top wcb_store_buffer $(foreach lib,$(MUTANT_LIBS),--lib $(lib)) --threads $(NUM_THREADS) --same-polarity \
	    --registers keep --stages $$dir/in/$${design}_stages -o $$dir/in/$${design}_net.v $(MUTANT_FILES) $$source \
	    > $$logs/mutant_$${design}_synth.log 2>&1 || { tail -5 $$logs/mutant_$${design}_synth.log; exit 1; }; \
	done; \
	job() { sed -e "s|@GOLDEN@|$$2|" -e "s|@CANDIDATE@|$$3|" -e "s|@COARSE@|$$4|" -e "s|@HINTS@|$$5|" \
	  -e 's|@LIBS@|$(foreach lib,$(MUTANT_LIBS),"$(lib)",)|' -e 's|,\]|]|' \
	  -e 's|@THREADS@|$(NUM_THREADS)|' -e 's|@BUDGET@|$(MUTANT_BUDGET)|' -e '/hints: \[\]/d' \
	  tools/mutant_proof.yaml > $$dir/$$1.yaml; }; \
	job rtl "'in/rtl_ref.v', 'in/rtl_ref.v.boxes'" "'in/rtl_net.v', 'in/rtl_ref.v.boxes'" true "'in/rtl_stages'"; \
	job mutant "'in/mutant_ref.v', 'in/mutant_ref.v.boxes'" "'in/mutant_net.v', 'in/mutant_ref.v.boxes'" true "'in/mutant_stages'"; \
	job netlists "'in/rtl_net.v'" "'in/mutant_net.v'" false ""; \
	cd $$dir && for step in rtl mutant netlists; do \
	  start=$$(date +%s); $(EQUIV) --config $$step.yaml > $$logs/mutant_$$step.log 2>&1; status=$$?; \
	  echo "$@ $$step: $$(grep -o 'Verdict: [A-Z-]* (exit [0-9])' $$logs/mutant_$$step.log) after $$(($$(date +%s) - start)) s"; \
	  [ $$status = 0 ] && grep -q 'Verdict: EQUIVALENT' $$logs/mutant_$$step.log || exit 1; \
	done
endef

.PHONY: mutant-proof
mutant-proof: rtl/wcb_store_buffer.sv tools/mutant_proof.yaml
	$(call mutant_proof,rtl/wcb_store_buffer.sv,$(BUILD),$(LOGS))
