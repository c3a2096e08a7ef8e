# Footprint of both levels: outline, pins and macro places held to release 1.2
#
#   make footprint-lsq_bank | footprint-lsq_top     each level's LEF and final DEF against its footprint file
#   make footprint-fails                            the check on a bank LEF with one pin moved, which it must fail
#   make footprint-files FOOTPRINT_SOURCE=DIR       the footprint files again, from the release's build folder DIR
#   make footprint-lsq_bank FOOTPRINT_BANK_LEF=LEF FOOTPRINT_BANK_DEF=DEF    another layout, such as the release's own

ifndef TECH_LEF
include flow/common/asap7.mk
endif
ifndef BANK_LEF
include flow/views/views.mk
endif
ifndef BANK_FINAL_DIR
include flow/bank/bank.mk
endif
ifndef TOP_FINAL_DIR
include flow/top/top.mk
endif
ifndef TOP_HANDOFF
include flow/handoff/handoff.mk
endif

FOOTPRINT_RELEASE := 1.2
FOOTPRINT_COMMIT  := 12405fc
FOOTPRINT_BANK    := flow/bank/footprint.tcl
FOOTPRINT_TOP     := flow/top/footprint.tcl

# The files are written once, from the release's own layouts, and committed. The released top is the 1.1 top after
# ECO 1, which moved no pin, so the writer also holds the 1.1 top's DEF to the same pins.
footprint_writer = tclsh flow/common/write_footprint.tcl -release $(FOOTPRINT_RELEASE) -commit $(FOOTPRINT_COMMIT) \
    -build $(FOOTPRINT_SOURCE)

footprint-files:
	@test -n "$(FOOTPRINT_SOURCE)" || { echo "footprint: FOOTPRINT_SOURCE must name the build folder of release $(FOOTPRINT_RELEASE)"; exit 1; }
	$(footprint_writer) -level lsq_bank -layout lsq_bank/final/lsq_bank.def -manifest handoff/lsq_bank/manifest.txt \
	    -blocks "$(FOOTPRINT_SOURCE)/macros/lef/fakeregfile_32x46.lef" -out $(FOOTPRINT_BANK)
	$(footprint_writer) -level lsq_top -layout lsq_top_eco1/final/lsq_top.def -manifest handoff/lsq_top_eco1/manifest.txt \
	    -blocks "$(FOOTPRINT_SOURCE)/lsq_bank/views/lsq_bank.lef" \
	    -same-pins lsq_top/final/lsq_top.def -same-pins-note "the 1.1 top, before ECO 1" -out $(FOOTPRINT_TOP)

# The bank's LEF is its abstract, the top's the hand-off abstract.
FOOTPRINT_BANK_LEF  ?= $(BANK_LEF)
FOOTPRINT_BANK_DEF  ?= $(BANK_FINAL_DIR)/lsq_bank.def
FOOTPRINT_TOP_LEF   ?= $(TOP_HANDOFF)/lsq_top.lef
FOOTPRINT_TOP_DEF   ?= $(TOP_FINAL_DIR)/lsq_top.def
FOOTPRINT_CHECK_DIR ?= build/checks/footprint

# $(call footprint_check,LEVEL,FOOTPRINT,BLOCK_LEFS,LEF,DEF)
footprint_check = mkdir -p $(FOOTPRINT_CHECK_DIR); \
    tclsh flow/checks/footprint.tcl -footprint $(2) -blocks "$(3)" -lef $(4) -def $(5) | tee $(FOOTPRINT_CHECK_DIR)/$(1).log; \
    exit $${PIPESTATUS[0]}

footprint-lsq_bank: $(FOOTPRINT_BANK) $(FOOTPRINT_BANK_LEF) $(FOOTPRINT_BANK_DEF) flow/checks/footprint.tcl
	$(call footprint_check,lsq_bank,$(FOOTPRINT_BANK),$(MACRO_LEFS),$(FOOTPRINT_BANK_LEF),$(FOOTPRINT_BANK_DEF))

footprint-lsq_top: $(FOOTPRINT_TOP) $(FOOTPRINT_TOP_LEF) $(FOOTPRINT_TOP_DEF) flow/checks/footprint.tcl
	$(call footprint_check,lsq_top,$(FOOTPRINT_TOP),$(TOP_BLOCK_LEFS),$(FOOTPRINT_TOP_LEF),$(FOOTPRINT_TOP_DEF))

# The check must fail on a copy of the bank's LEF whose first signal pin is moved one M5 track (48 nm) east.
footprint-fails: $(FOOTPRINT_BANK) $(FOOTPRINT_BANK_LEF) flow/checks/footprint.tcl
	mkdir -p $(FOOTPRINT_CHECK_DIR)/bad
	awk '$$1 == "PIN" { signal = ($$2 != "VDD" && $$2 != "VSS") } \
	    signal && !moved && $$1 == "RECT" { $$2 = sprintf("%.3f", $$2 + 0.048); $$4 = sprintf("%.3f", $$4 + 0.048); \
	        $$0 = "        " $$0; moved = 1 } { print } END { exit !moved }' \
	    $(FOOTPRINT_BANK_LEF) > $(FOOTPRINT_CHECK_DIR)/bad/moved_pin.lef
	if tclsh flow/checks/footprint.tcl -footprint $(FOOTPRINT_BANK) -lef $(FOOTPRINT_CHECK_DIR)/bad/moved_pin.lef \
	    > $(FOOTPRINT_CHECK_DIR)/bad/moved_pin.log; then echo "the footprint check passed a moved pin"; exit 1; fi
	grep '^FAIL lef_pins: .*1 moved' $(FOOTPRINT_CHECK_DIR)/bad/moved_pin.log
	@echo "the footprint check failed on the moved pin, as it must"

.PHONY: footprint-files footprint-lsq_bank footprint-lsq_top footprint-fails
