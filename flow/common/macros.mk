# Macro set: the kit's register files, less the withdrawn shape

MACRO_SET_SCRIPT := flow/macros/macro_set.tcl

$(MACRO_DIR).sum: FORCE
	$(call content_sum,$(MACRO_SET_SCRIPT) $(wildcard $(PLATFORM_DIR)/lef/fakeregfile_*.lef $(PLATFORM_DIR)/lib/NLDM/fakeregfile_*.lib),$(PLATFORM_DIR))

$(MACRO_DIR)/manifest.txt: $(MACRO_DIR).sum
	tclsh $(MACRO_SET_SCRIPT) -kit $(PLATFORM_DIR) -out $(MACRO_DIR)
	tclsh flow/macros/check_shapes.tcl $(MACRO_DIR)

# The check must fail on the bad netlist and DEF in tests/cases.
macros-check-fails:
	@if tclsh flow/macros/check_shapes.tcl tests/cases/withdrawn_shape.v tests/cases/withdrawn_shape.def; then \
	    echo "check_shapes passed a withdrawn shape"; exit 1; \
	else echo "check_shapes failed on the withdrawn shape, as it must"; fi

macros: $(MACRO_DIR)/manifest.txt
.PHONY: macros macros-check-fails
