# Footprint of both levels: outline, pins and macro places held to release 1.2
#
#   make footprint-files FOOTPRINT_SOURCE=DIR       the footprint files again, from the release's build folder DIR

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

.PHONY: footprint-files
