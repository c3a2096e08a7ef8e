# ECO 1 of lsq_top: the patched sources and their synthesis, and the checks and hand-off of the ECO'd top. The layout
# stage is flow/eco1/layout.mk.
#
#   make eco1-sources | eco1-synth
#   make targets-lsq_top_eco1 | closure-lsq_top_eco1 | spares-lsq_top_eco1 | scan-shift-lsq_top_eco1 | equiv-lsq_top_eco1
#   make early-lsq_top_eco1
#   make flat-timing-lsq_top_eco1 | port-groups-lsq_top_eco1 | scan-enable-lsq_top_eco1 | scan-enable-flat-lsq_top_eco1
#   make view-check-lsq_top_eco1 | handoff-parasitics-lsq_top_eco1    on the sign-off runs in SIGNOFF_OUT
#   make spares-lsq_top_eco1-fails

ifndef ECO1_FINAL_DIR
include flow/eco1/layout.mk
endif

ECO1_SETTINGS := flow/eco1/settings.tcl

# patched copies of rtl/ and tb/
ECO1_SOURCE_DIR := build/eco1
ECO1_PATCHES    := eco/eco1/rtl.patch eco/eco1/tb.patch

$(ECO1_SOURCE_DIR)/sources.sum: FORCE
	$(call content_sum,$(sort $(wildcard rtl/* tb/*)) $(ECO1_PATCHES),$(ECO1_PATCHES))

# A patch that does not apply exactly, with no fuzz, leaves no copy behind.
$(ECO1_SOURCE_DIR)/patch.log: $(ECO1_SOURCE_DIR)/sources.sum
	rm -rf $(ECO1_SOURCE_DIR)/rtl $(ECO1_SOURCE_DIR)/tb $@ $@.part
	cp -r rtl tb $(ECO1_SOURCE_DIR)
	for patch in $(ECO1_PATCHES); do \
	    echo "$$patch" >> $@.part; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO1_SOURCE_DIR) < $$patch >> $@.part 2>&1 \
	        || { cat $@.part; rm -rf $(ECO1_SOURCE_DIR)/rtl $(ECO1_SOURCE_DIR)/tb $@.part; \
	             echo "eco1-sources: $$patch does not apply to rtl/ and tb/"; exit 1; }; \
	done
	mv $@.part $@
	grep -c '^patching file' $@ | sed 's/^/eco1-sources: files patched: /'

eco1-sources: $(ECO1_SOURCE_DIR)/patch.log

# Synthesis of the patched top, for equivalence and sign-off's files.synth alone: the top's own rule, run again on the
# patched RTL into the ECO's folder.
ECO1_RTL       := $(patsubst rtl/%,$(ECO1_SOURCE_DIR)/rtl/%,$(TOP_RTL))
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_NETLIST   := $(ECO1_SYNTH_DIR)/lsq_top.v

ifneq ($(TOP_NETLIST),$(ECO1_NETLIST))
$(ECO1_NETLIST): $(ECO1_SOURCE_DIR)/patch.log FORCE
	$(MAKE) --no-print-directory $@ TOP_SYNTH_DIR=$(ECO1_SYNTH_DIR) TOP_RTL="$(ECO1_RTL)"
endif

eco1-synth: $(ECO1_NETLIST)

# floorplan, scan and SLVT targets, router violations and slack, and the spare cells of the ECO'd layout
targets-lsq_top_eco1: $(ECO1_FINAL_DIR)/lsq_top.def
	$(call target_check,lsq_top,$<,$(ECO1_SETTINGS),$(MACRO_LEFS) $(BANK_LEF),$(ECO1_REPORTS)/targets.log)

closure-lsq_top_eco1: $(ECO1_FINAL_DIR)/lsq_top.def
	tclsh flow/checks/closure.tcl lsq_top_eco1 $(ECO1_REPORTS)/eco1.rpt $(ECO1_REPORTS)/eco1_drc.rpt signoff/pending

spares-lsq_top_eco1:
	@$(call spare_check,$(ECO1_FINAL_DIR)/lsq_top.def,$(ECO1_SETTINGS),$(MACRO_LEFS) $(BANK_LEF),$(ECO1_REPORTS)/spares.log)

# The spare check must fail on the ECO'd layout when the first used spare is left off the list, and when an unused
# spare is added to it.
spares-lsq_top_eco1-fails:
	mkdir -p $(CHECK_DIR)/bad
	printf '%s\n' 'source $(ECO1_SETTINGS)' 'set spare_used [lrange $$spare_used 1 end]' > $(CHECK_DIR)/bad/eco1_unlisted.tcl
	printf '%s\n' 'source $(ECO1_SETTINGS)' 'lappend spare_used spare_return_nand2_1' > $(CHECK_DIR)/bad/eco1_unused.tcl
	if $(call spare_check,$(ECO1_FINAL_DIR)/lsq_top.def,$(CHECK_DIR)/bad/eco1_unlisted.tcl,$(MACRO_LEFS) $(BANK_LEF), \
	    $(CHECK_DIR)/bad/eco1_unlisted.log); then echo "the spare check passed a used spare that is not listed"; exit 1; fi
	first=$$(echo 'source $(ECO1_SETTINGS); puts [lindex $$spare_used 0]' | tclsh); \
	    grep "^FAIL $$first/" $(CHECK_DIR)/bad/eco1_unlisted.log
	if $(call spare_check,$(ECO1_FINAL_DIR)/lsq_top.def,$(CHECK_DIR)/bad/eco1_unused.tcl,$(MACRO_LEFS) $(BANK_LEF), \
	    $(CHECK_DIR)/bad/eco1_unused.log); then echo "the spare check passed an unused spare listed as used"; exit 1; fi
	grep '^FAIL spare_return_nand2_1 is listed as used but is still tied and open' $(CHECK_DIR)/bad/eco1_unused.log
	@echo "the spare check failed on both lists, as it must"

checks-bad-inputs: spares-lsq_top_eco1-fails eco1-base-bench reset-x-lsq_top_eco1-unordered-fails

# netlist and chains of the ECO'd layout, and scan shift through the four top chains and the banks' chains
$(eval $(call top_layout_checks,lsq_top_eco1,$(ECO1_FINAL_DIR)/lsq_top.def,$(ECO1_SETTINGS)))

# Equivalence of the ECO'd netlist to the patched RTL, in two proofs. The synthesis of the patched RTL is proved equal
# to it with its stages as hints. The ECO'd netlist, its used spare flops named as the registers they became, is then
# proved equal to that synthesis register by register. The ECO'd netlist's names come from the 1.1 synthesis, so a
# direct proof against the patched RTL found no relation between their registers and ended undecided.
ECO1_EQUIV_DIR := $(CHECK_DIR)/equivalence/lsq_top_eco1

equiv-lsq_top_eco1: $(CHECK_DIR)/lsq_top_eco1/chains.txt $(ECO1_NETLIST) flow/eco1/rename_registers.tcl
	$(call equiv_check,$(ECO1_EQUIV_DIR)/synthesis,lsq_top,$(ECO1_NETLIST),$(ECO1_RTL),$(TOP_EQUIV_LIBS),, \
	    $(ECO1_SYNTH_DIR)/stages,core_clk ring_clk,scan_en=0,scan_out)
	mkdir -p $(ECO1_EQUIV_DIR)
	tclsh flow/eco1/rename_registers.tcl $(CHECK_DIR)/lsq_top_eco1/lsq_top.v $(ECO1_DIR)/registers.txt $(ECO1_NETLIST) \
	    $(ECO1_EQUIV_DIR)/renamed.v
	$(call equiv_gates,$(ECO1_EQUIV_DIR)/layout,lsq_top,$(ECO1_NETLIST),$(ECO1_EQUIV_DIR)/renamed.v,$(TOP_EQUIV_LIBS), \
	    core_clk ring_clk,scan_en=0,scan_out)

# The second proof must fail on the renamed netlist with the drain gate's spare AND2 turned into an OR2, and name the
# register that the gate feeds. The unused spare flops, which nothing pairs, leave that verdict undecided (exit 2) rather
# than a difference (exit 1); either fails the check.
equiv-lsq_top_eco1-fails: equiv-lsq_top_eco1
	mkdir -p $(CHECK_DIR)/bad
	awk '!changed && /^ *AND2x2_ASAP7_75t_R +spare_drain_seq_and2_4 / { sub(/AND2x2/, "OR2x2"); changed = 1 } { print } \
	    END { exit !changed }' $(ECO1_EQUIV_DIR)/renamed.v > $(CHECK_DIR)/bad/lsq_top_eco1_or_for_and.v
	( $(call equiv_gates,$(CHECK_DIR)/bad/eco1_equivalence,lsq_top,$(ECO1_NETLIST),$(CHECK_DIR)/bad/lsq_top_eco1_or_for_and.v, \
	    $(TOP_EQUIV_LIBS),core_clk ring_clk,scan_en=0,scan_out) ); \
	    status=$$?; if [ $$status -eq 0 ]; then echo "equivalence passed a changed spare gate"; exit 1; fi
	grep -q 'single_hold_q.*differs\|Found difference for.*single_hold_q' $(CHECK_DIR)/bad/eco1_equivalence/run.log
	@echo "equivalence failed on the changed spare gate, at the register it feeds, as it must"

checks-bad-inputs: equiv-lsq_top_eco1-fails

.PHONY: equiv-lsq_top_eco1 equiv-lsq_top_eco1-fails

equiv-lsq_top_eco1: $(ECO1_NETLIST)

# constraints and taps of the ECO'd layout
early-lsq_top_eco1: $(ECO1_FINAL_DIR)/lsq_top.def
	$(SIGNOFF) run signoff/lsq_top_eco1.toml --early $< --out build/signoff/lsq_top_eco1.early

# Checks on the ECO'd top's sign-off run: flat timing and port groups with the 1.1 banks, scan enable alone and flat,
# and the Liberty views against its sign-off timing
flat-timing-lsq_top_eco1: $(foreach mode,func shift,$(foreach corner,SS FF,flat-timing-lsq_top_eco1-$(mode)-$(corner)))
port-groups-lsq_top_eco1: $(foreach run,flat top,$(foreach corner,SS FF,$(run)-timing-lsq_top_eco1-func-$(corner)))

$(eval $(call scan_enable_top_rules,lsq_top_eco1,flat-lsq_top_eco1,$$(SIGNOFF_OUT)/lsq_top_eco1))

ECO1_HANDOFF := $(HANDOFF_DIR)/lsq_top_eco1

VIEW_SIGNOFF_lsq_top_eco1 ?= $(SIGNOFF_OUT)/lsq_top_eco1
VIEW_LIBS_lsq_top_eco1    ?= $(ECO1_HANDOFF)
VIEW_CELL_lsq_top_eco1    := lsq_top
$(foreach corner,SS FF,$(eval $(call view_check_rules,lsq_top_eco1,$(corner))))
view-check-lsq_top_eco1: view-check-lsq_top_eco1-SS view-check-lsq_top_eco1-FF

# Hand-off of release 1.2: the ECO'd top beside the 1.1 bank
ECO1_HANDOFF_STAGE := 'eco1, ECO 1 on the 6_eco database of the 1.1 top, with the 1.1 lsq_bank'

$(eval $(call top_handoff_rules,$(ECO1_HANDOFF),$(ECO1_FINAL_DIR),$(ECO1_DIR),$$(ECO1_HANDOFF_STAGE)))

# The ECO touches no pin, no outline and no layer that the abstract draws, so its LEF must hold the 1.1 top's pins and
# obstructions. The pins come in another order, since the ECO's database is read back from its DEF, so each PIN
# block is compared as one line, sorted, and the rest line by line.
$(ECO1_DIR)/handoff/lsq_top_1.1.lef: $(TOP_FINAL_DIR)/lsq_top.def flow/handoff/abstract.tcl
	mkdir -p $(@D)
	$(call top_abstract,$(TOP_FINAL_DIR)/lsq_top.odb,$@,$(ECO1_DIR)/handoff/abstract_1.1.log)

lef_blocks = awk '/^  PIN / { pin = 1; block = $$0; next } \
    pin { block = block "|" $$0; if (/^  END /) { print "pin " block; pin = 0 }; next } \
    { printf "line %06d %s\n", ++line, $$0 }' $(1) | sort > $(2)

eco1-handoff-lef: $(ECO1_HANDOFF)/lsq_top.lef $(ECO1_DIR)/handoff/lsq_top_1.1.lef
	$(call lef_blocks,$<,$(ECO1_DIR)/handoff/lsq_top.blocks)
	$(call lef_blocks,$(word 2,$^),$(ECO1_DIR)/handoff/lsq_top_1.1.blocks)
	cmp $(ECO1_DIR)/handoff/lsq_top.blocks $(ECO1_DIR)/handoff/lsq_top_1.1.blocks \
	    || { echo "handoff: the ECO'd top's LEF differs from the 1.1 top's"; \
	         diff $(ECO1_DIR)/handoff/lsq_top.blocks $(ECO1_DIR)/handoff/lsq_top_1.1.blocks | cut -c1-200 | head -10; exit 1; }
	@echo "handoff: the ECO'd top's LEF holds the 1.1 top's $$(grep -c '^pin ' $(ECO1_DIR)/handoff/lsq_top.blocks) pins and its obstructions"

handoff: $(ECO1_HANDOFF)/manifest.txt eco1-handoff-lef

handoff-parasitics-lsq_top_eco1: $(ECO1_HANDOFF)/lsq_top_slow.spef $(ECO1_HANDOFF)/lsq_top.v
	$(call handoff_compare,lsq_top,$<,$(SIGNOFF_OUT)/lsq_top_eco1/parasitics/SS.spef,$(ECO1_HANDOFF)/lsq_top.v, \
	    $(SLOW_LIB_FILES) $(MACRO_LIBS) $(BANK_VIEW_DIR)/lsq_bank_slow.lib,$(TOP_SDC) $(TOP_FUNC_SDC),lsq_top_eco1)

.PHONY: eco1-sources eco1-synth targets-lsq_top_eco1 closure-lsq_top_eco1 spares-lsq_top_eco1 spares-lsq_top_eco1-fails \
    early-lsq_top_eco1 flat-timing-lsq_top_eco1 port-groups-lsq_top_eco1 view-check-lsq_top_eco1 eco1-handoff-lef \
    handoff-parasitics-lsq_top_eco1
