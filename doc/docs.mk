# HAND-OFF DOCUMENTS
# Written into doc/ from the final layouts and chain maps as they stand. These
# targets never rebuild a layout, so run them after make handoff.
.PHONY: pin-order pin-order-bad bist-map scan-map

DOCS_SLICE ?= $(or $(SLICE),build/port_slice)
DOCS_TOP ?= $(or $(TOP),build/lightship_axi)
DOCS_OUT ?= $(or $(BUILD),build)/docs
DOCS_MACRO_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef

pin-order:
	python3 -B scripts/pin_order.py $(DOCS_SLICE)/9_final.def -o doc/pin_order_port_slice.rst
	python3 -B scripts/pin_order.py $(DOCS_TOP)/9_final.def -o doc/pin_order_lightship_axi.rst

bist-map:
	python3 -B scripts/bist_map.py --top-def $(DOCS_TOP)/9_final.def --slice-def $(DOCS_SLICE)/9_final.def \
	  --macro-lef $(DOCS_MACRO_LEF) --slice-rtl rtl/slice/port_slice.sv --top-rtl rtl/top/lightship_axi.sv \
	  -o doc/bist_map.rst

scan-map:
	python3 -B scripts/scan_map.py --slice-map $(DOCS_SLICE)/scan_chains.txt --top-map $(DOCS_TOP)/scan_chains.txt \
	  --slice-def $(DOCS_SLICE)/9_final.def --top-def $(DOCS_TOP)/9_final.def -o doc/scan_map.rst

# BAD INPUTS
# Each broken DEF must be refused (exit 2) for its own fault, and the sound
# one they were cut from must pass, so that a refusal is not just a fragment
# the script cannot read at all.
PIN_CASES := tests/cases/pin_order
pin-order-bad:
	mkdir -p $(DOCS_OUT)
	python3 -B scripts/pin_order.py $(PIN_CASES)/good.def -o $(DOCS_OUT)/pin_order_good.rst
	status=0; \
	for case in "wrong_count.def:declares 4 pins, the section holds 3" \
	  "unplaced_pin.def:pin w_out_valid: a shape that is not placed" \
	  "no_shape.def:pin w_out_valid: a port without a shape"; do \
	  file=$${case%%:*}; reason=$${case#*:}; \
	  python3 -B scripts/pin_order.py $(PIN_CASES)/$$file -o $(DOCS_OUT)/pin_order_bad.rst 2> $(DOCS_OUT)/pin_order_bad.txt; \
	  code=$$?; cat $(DOCS_OUT)/pin_order_bad.txt; \
	  if [ $$code -eq 2 ] && grep -qF "$$reason" $(DOCS_OUT)/pin_order_bad.txt; then echo "rejected as expected: $$file"; \
	  else echo "NOT rejected (exit $$code, wanted 2 and \"$$reason\"): $$file"; status=1; fi; \
	done; exit $$status
