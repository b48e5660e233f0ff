KIT_SELFTEST := $(KIT_OUT)/selftest

.PHONY: kit-update-selftest

# SELF TEST
# A copy of the platform with one cell taken out of the slow Liberty, Metal3
# out of the layer RC and TopMetal2's tables out of the extraction rules must
# fail with each of them named, and write nothing.
KIT_PLATFORM := $(STOCK_FLOW_HOME)/platforms/ihp-sg13g2
KIT_BROKEN := $(KIT_SELFTEST)/platform
KIT_EXPECT := 'sg13g2_stdcell_slow_1p08V_125C.lib: cell sg13g2_mux2_1 found 0 times' \
	'setRC.tcl: no set_layer_rc for layer Metal3' \
	'rcx_patterns.rules: no capacitance of layer TopMetal2' \
	'nothing written to $(KIT_SELFTEST)/out'

kit-update-selftest:
	@rm -rf $(KIT_SELFTEST) && mkdir -p $(KIT_BROKEN)/lib
	@for entry in $(KIT_PLATFORM)/*; do \
		case $$(basename $$entry) in lib|setRC.tcl|rcx_patterns.rules) ;; *) ln -s $$(realpath $$entry) $(KIT_BROKEN)/;; esac; \
	done
	@for entry in $(KIT_PLATFORM)/lib/*; do ln -s $$(realpath $$entry) $(KIT_BROKEN)/lib/; done
	@rm $(KIT_BROKEN)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
	@awk '/^ *cell \(sg13g2_mux2_1\) \{/ { skip = 1 } !skip { print } skip && /^  \}$$/ { skip = 0 }' \
		$(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib > $(KIT_BROKEN)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
	@grep -v -- '-layer Metal3 ' $(KIT_PLATFORM)/setRC.tcl > $(KIT_BROKEN)/setRC.tcl
	@awk '/^Metal 7 / { skip = 1 } /^END DensityModel/ { skip = 0 } !skip' $(KIT_PLATFORM)/rcx_patterns.rules \
		> $(KIT_BROKEN)/rcx_patterns.rules
	@if $(PYTHON_EXE) scripts/kit_update --platform $(KIT_BROKEN) --out $(KIT_SELFTEST)/out \
			> $(KIT_SELFTEST)/kit_update.log 2>&1; then \
		echo "kit-update-selftest: FAIL the broken kit passed"; exit 1; fi
	@for expected in $(KIT_EXPECT); do \
		grep -q -F "$$expected" $(KIT_SELFTEST)/kit_update.log || { \
			grep FAIL $(KIT_SELFTEST)/kit_update.log; echo "kit-update-selftest: FAIL no '$$expected'"; exit 1; }; \
	done
	@test ! -e $(KIT_SELFTEST)/out || { echo "kit-update-selftest: FAIL the broken kit wrote files"; exit 1; }
	@grep FAIL $(KIT_SELFTEST)/kit_update.log
	@echo "kit-update-selftest: the broken kit failed as expected"
