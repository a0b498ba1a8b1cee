# the changed layout's netlist against the patched sources
# The hints are the stages of the patched sources' own synthesis: with the base's, whose last netlist no longer
# matches, the search ended without a verdict at 900 and at 2,400 s.
equivalence-eco: $(ECO)/final.v $(ECO)/synth.v tools/equivalence.yaml tools/strip_port.py
	@mkdir -p $(ECO_LOGS)
	@start=$$(date +%s); dir=$$(realpath -m $(ECO))/equivalence; logs=$$(realpath -m $(ECO_LOGS)); \
	rm -rf $$dir && mkdir -p $$dir/in && \
	$(SYNTH) ref --top $(DESIGN) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $$dir/in/ref.v --findings $$dir/in/ref.found $(ECO_RTL_FILES) > $$logs/equivalence_ref.log 2>&1 && \
	python3 tools/strip_port.py scan_out < $(ECO)/final.v > $$dir/in/net.v && \
	cp -rL $(ECO)/stages $$dir/in/stages && \
	sed -e 's|@DESIGN@|$(DESIGN)|g' -e 's|@LIBS@|$(foreach lib,$(EQUIV_LIBS),"$(lib)",)|' -e 's|,\]|]|' \
	  -e 's|@THREADS@|$(NUM_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' tools/equivalence.yaml > $$dir/job.yaml && \
	cd $$dir && $(EQUIV) --config job.yaml > $$logs/equivalence.log 2>&1; \
	status=$$?; tail -3 $$logs/equivalence.log; echo "equivalence: exit $$status after $$(($$(date +%s) - start)) s"; exit $$status

# the surviving mutant on the patched store buffer, which the allocation hold changes
.PHONY: mutant-proof-eco
mutant-proof-eco: eco-sources tools/mutant_proof.yaml
	$(call mutant_proof,$(ECO_SRC)/rtl/wcb_store_buffer.sv,$(ECO),$(ECO_LOGS))
