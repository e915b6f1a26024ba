# Equivalence of a flow stage's netlist with the RTL. The checker refuses a
# path through a link and inputs in its own folder, so it runs in the real
# folder with its inputs one below. The scan outputs are taken off both
# sides, with scan_en held at 0 in the job.
$(SLICE)/equiv_%/report.json: $(SLICE)/%.odb $(SLICE_RTL) tools/equiv_slice.yaml.in
	rm -rf $(SLICE)/equiv_$* && mkdir -p $(SLICE)/equiv_$*/in
	$(EQUIV_REF) --top port_slice $(addprefix --lib ,$(EQUIV_LIBERTY)) --remove-port scan_out -o $(SLICE)/equiv_$*/in/ref.v $(SLICE_RTL) > $(SLICE)/equiv_$*/ref.log 2>&1
	python3 tools/drop_port.py $(SLICE)/$*.v $(SLICE)/equiv_$*/in/net.v scan_out
	cp -r $(SLICE)/synth/stages $(SLICE)/equiv_$*/in/stages
	sed "s|@LIBERTY@|$(foreach lib,$(EQUIV_LIBERTY),'$(lib)',)|; s|,\]|]|" tools/equiv_slice.yaml.in > $(SLICE)/equiv_$*/job.yaml
	cd $$(realpath $(SLICE)/equiv_$*) && $(EQUIV) job.yaml > run.log 2>&1 || { tail -5 run.log; rm -f report.json; exit 1; }
	tail -1 $(SLICE)/equiv_$*/run.log
