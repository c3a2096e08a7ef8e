# Clock and power figures of the sign-off runs, against the release 1.3 targets (runs/recovery.rst)
#
#   make power-groups-lsq_bank | power-groups-lsq_top
#   make clock-insertion-lsq_bank | clock-insertion-lsq_top          CLOCK_TARGETS=1 checks the insertion targets
#   make clock-ocv-lsq_bank | clock-ocv-lsq_top | clock-ocv-flat
#   make recovery-checks               all of them, with the targets, as make signoff runs them
#   make recovery-checks-fail          each target check on a bad input, which it must fail
#
# Release 1.2 is read in place, for example:
#   make power-groups-lsq_top SIGNOFF_OUT=/var/cache/inshore-lsq/rel12b_build/signoff TOP_RUN=lsq_top_eco1 \
#       RECOVERY_OUT=build/recovery/rel12

ifndef PNR_TOOL
include tools/tools.mk
endif
ifndef TECH_LEF
include flow/common/asap7.mk
endif

SIGNOFF_OUT  ?= build/signoff
RECOVERY_OUT ?= build/recovery
CHECK_THREADS ?= 4

# sign-off folders of the two levels under SIGNOFF_OUT, and the views and macros of the same build
BANK_RUN ?= lsq_bank
TOP_RUN  ?= lsq_top
recovery_run_lsq_bank = $(SIGNOFF_OUT)/$(BANK_RUN)
recovery_run_lsq_top  = $(SIGNOFF_OUT)/$(TOP_RUN)
RECOVERY_BANK_VIEWS  ?= $(SIGNOFF_OUT)/../lsq_bank/views
RECOVERY_MACRO_LIBS  ?= $(SIGNOFF_OUT)/../macros/lib/fakeregfile_32x46_0.7v_25c.lib

power-groups-% clock-insertion-% clock-ocv-% clock-targets-fails power-targets-fails: THREADS = $(CHECK_THREADS)

# The constraints and limits are those of the checkout that the sign-off runs were made from: name release 1.2's own
# checkout when reading its runs, since the bank's output budgets have changed since.
RECOVERY_SOURCES ?= .
recovery_sdc_lsq_bank = $(addprefix $(RECOVERY_SOURCES)/flow/constraints/,lsq_bank.sdc lsq_bank_func.sdc)
recovery_sdc_lsq_top  = $(addprefix $(RECOVERY_SOURCES)/flow/constraints/,lsq_top.sdc lsq_top_func.sdc)

# power by group at TT

TYPICAL_LIB_FILES := $(call asap7_libs,TT,LVT RVT SLVT)

# Release 1.3 targets from the release 1.2 baseline (runs/recovery.rst): each level's clock tree 25% below its 1.2
# figure (1.2814 and 3.9411 mW), and the whole block below 1.2's 132.2832 mW by that saving on the eight banks and the
# top (3.548 mW).
POWER_TARGETS ?=
CLOCK_TREE_TARGET_lsq_bank_MW ?= 0.961
CLOCK_TREE_TARGET_lsq_top_MW  ?= 2.955
BLOCK_POWER_TARGET_MW         ?= 128.735
power_targets_lsq_bank = $(if $(POWER_TARGETS),TARGETS=1 TREE_TARGET_MW=$(CLOCK_TREE_TARGET_lsq_bank_MW))
power_targets_lsq_top  = $(if $(POWER_TARGETS),TARGETS=1 TREE_TARGET_MW=$(CLOCK_TREE_TARGET_lsq_top_MW) \
    POWER_TARGET_MW=$(BLOCK_POWER_TARGET_MW))

# $(call power_groups,LEVEL,LOG NAME,extra environment)
define power_groups
	mkdir -p $(RECOVERY_OUT)/power && ( LEVEL=$(1) SIGNOFF_DIR=$(recovery_run_$(1)) LIB_FILES="$(TYPICAL_LIB_FILES)" \
	    SDC_FILES="$(recovery_sdc_$(1))" LIMITS=$(RECOVERY_SOURCES)/signoff/$(1).limits.toml \
	    GROUPS_OUT=$(RECOVERY_OUT)/power/$(2).tsv $(3) \
	    $(call view,flow/checks/power_groups.tcl,$(RECOVERY_OUT)/power/$(2).log); \
	    status=$$?; \
	    grep -E '^(PASS|FAIL) |^(power group|bank groups|instances|tree cells|clock nets|clock parts|versus sign-off):' \
	        $(RECOVERY_OUT)/power/$(2).log || tail -20 $(RECOVERY_OUT)/power/$(2).log; exit $$status )
endef

power-groups-lsq_bank:
	$(call power_groups,lsq_bank,lsq_bank,$(power_targets_lsq_bank))

# The top reads the bank's split, so power-groups-lsq_bank must have run first on the same sign-off runs. It is no
# prerequisite, so that the top is still split when the bank misses a target.
power-groups-lsq_top:
	$(call power_groups,lsq_top,lsq_top,BANK_SIGNOFF_DIR=$(recovery_run_lsq_bank) \
	    BANK_GROUPS=$(RECOVERY_OUT)/power/lsq_bank.tsv $(power_targets_lsq_top))

# The power check must fail on the bank read against the top's sign-off figures, and on a clock tree target of 0.1 mW.
power-targets-fails:
	if $(call power_groups,lsq_bank,power_targets_fails,REPORT=$(recovery_run_lsq_top)/report.json TARGETS=1 \
	    TREE_TARGET_MW=0.1); then echo "the power check passed a wrong sum and a clock tree of at most 0.1 mW"; exit 1; fi
	grep '^FAIL power sum: lsq_bank' $(RECOVERY_OUT)/power/power_targets_fails.log
	grep '^FAIL power target: lsq_bank clock_tree' $(RECOVERY_OUT)/power/power_targets_fails.log

.PHONY: power-groups-lsq_bank power-groups-lsq_top power-targets-fails

# core_clk insertion at SS and FF

# The plan's split of the 330 ps: 165 ps in a bank and 165 ps from the top's pin to the bank pins (Inshore-LSQ plan,
# Clock tree).
CLOCK_TARGETS ?=
INSERTION_TARGET_lsq_bank_PS ?= 165
INSERTION_TARGET_lsq_top_PS  ?= 330
BANK_PIN_SPREAD_TARGET_PS    ?= 10

recovery_libs_SS = $(SLOW_LIB_FILES) $(RECOVERY_MACRO_LIBS)
recovery_libs_FF = $(FAST_LIB_FILES) $(RECOVERY_MACRO_LIBS)
recovery_view_SS := slow
recovery_view_FF := fast
recovery_level_libs_lsq_bank =
recovery_level_libs_lsq_top  = $(RECOVERY_BANK_VIEWS)/lsq_bank_$(recovery_view_$(1)).lib

# $(call clock_insertion,LEVEL,CORNER,LOG NAME,TARGETS,MEAN TARGET)
define clock_insertion
	mkdir -p $(RECOVERY_OUT)/clock && ( LEVEL=$(1) CORNER=$(2) SIGNOFF_DIR=$(recovery_run_$(1)) \
	    SDC_FILES="$(recovery_sdc_$(1))" LIB_FILES="$(recovery_libs_$(2)) $(call recovery_level_libs_$(1),$(2))" \
	    WIRE_FILE=$(RECOVERY_OUT)/clock/$(3).wire \
	    TARGETS=$(4) MEAN_TARGET_PS=$(5) PIN_SPREAD_TARGET_PS=$(BANK_PIN_SPREAD_TARGET_PS) \
	    $(call view,flow/checks/clock_insertion.tcl,$(RECOVERY_OUT)/clock/$(3).log); \
	    status=$$?; grep -E '^(PASS|FAIL) |^(insertion|tree levels|tree cells|tree wire|macro pins?)' \
	        $(RECOVERY_OUT)/clock/$(3).log || tail -20 $(RECOVERY_OUT)/clock/$(3).log; exit $$status )
endef

define clock_insertion_rules
clock-insertion-$(1)-$(2):
	$$(call clock_insertion,$(1),$(2),$(1)_$(2),$$(CLOCK_TARGETS),$$(INSERTION_TARGET_$(1)_PS))
.PHONY: clock-insertion-$(1)-$(2)
endef
$(foreach level,lsq_bank lsq_top,$(foreach corner,SS FF,$(eval $(call clock_insertion_rules,$(level),$(corner)))))

clock-insertion-lsq_bank: clock-insertion-lsq_bank-SS clock-insertion-lsq_bank-FF
clock-insertion-lsq_top: clock-insertion-lsq_top-SS clock-insertion-lsq_top-FF

# The insertion target check must fail on the bank with its mean tightened to 50 ps, below any tree that reaches
# 5,400 flops at SS.
clock-targets-fails:
	if $(call clock_insertion,lsq_bank,SS,clock_targets_fails,1,50); \
	    then echo "the insertion check passed a bank mean of at most 50 ps"; exit 1; fi
	grep '^FAIL insertion target: lsq_bank mean' $(RECOVERY_OUT)/clock/clock_targets_fails.log

.PHONY: clock-insertion-lsq_bank clock-insertion-lsq_top clock-targets-fails

# clock OCV of the worst setup paths at SS, at each level and flat

# OpenROAD links a netlist only on a technology, so the flat netlists go to the timer alone.
RECOVERY_STA ?= sta
recovery_sta = $(RECOVERY_STA) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1

# $(call clock_ocv,NAME,environment,RUNNER)
define clock_ocv
	mkdir -p $(RECOVERY_OUT)/clock && ( $(2) $(call $(3),flow/checks/clock_ocv.tcl,$(RECOVERY_OUT)/clock/ocv_$(1).log); \
	    status=$$?; grep -E '^(ocv path|clock ocv):' $(RECOVERY_OUT)/clock/ocv_$(1).log \
	        || tail -20 $(RECOVERY_OUT)/clock/ocv_$(1).log; exit $$status )
endef

clock-ocv-lsq_bank clock-ocv-lsq_top: clock-ocv-%:
	$(call clock_ocv,$*,LEVEL=$* SIGNOFF_DIR=$(recovery_run_$*) SDC_FILES="$(recovery_sdc_$*)" \
	    LIB_FILES="$(recovery_libs_SS) $(call recovery_level_libs_$*,SS)",view)

# the flat timing check's netlists and parasitics of the two sign-off runs
clock-ocv-flat:
	$(call clock_ocv,flat,TOP_NETLIST=$(recovery_run_lsq_top)/layout/final.v \
	    BANK_NETLIST=$(recovery_run_lsq_bank)/layout/final.v TOP_SPEF=$(recovery_run_lsq_top)/parasitics/SS.spef \
	    BANK_SPEF=$(recovery_run_lsq_bank)/parasitics/SS.spef SDC_FILES="$(recovery_sdc_lsq_top)" \
	    LIB_FILES="$(recovery_libs_SS)",recovery_sta)

.PHONY: clock-ocv-lsq_bank clock-ocv-lsq_top clock-ocv-flat

# every figure of the recovery with its targets, and each target check on a bad input
recovery-checks: POWER_TARGETS = 1
recovery-checks: CLOCK_TARGETS = 1
recovery-checks: power-groups-lsq_bank power-groups-lsq_top clock-insertion-lsq_bank clock-insertion-lsq_top \
    clock-ocv-lsq_bank clock-ocv-lsq_top clock-ocv-flat

recovery-checks-fail: power-targets-fails clock-targets-fails

.PHONY: recovery-checks recovery-checks-fail
