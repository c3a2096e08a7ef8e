# Liberty views of each level against its sign-off timing, port by port
#
#   make view-check-lsq_bank | view-check-lsq_top     both corners of the functional mode
#   make view-check-lsq_top VIEW_SIGNOFF_lsq_top=build/signoff/top_timing_views
#   make view-check-fails                             the check on a view with one optimistic port
#   make view-check-lsq_bank VIEW_CHECK_MODE=shift    the bank's views against its shift-mode sign-off

ifndef PNR_TOOL
include tools/tools.mk
endif
ifndef TECH_LEF
include flow/common/asap7.mk
endif
ifndef BANK_VIEW_LIBS
include flow/views/views.mk
endif
ifndef TOP_HANDOFF
include flow/handoff/handoff.mk
endif

VIEW_CHECK_DIR ?= build/checks/views
VIEW_CHECK_MODE ?= func
VIEW_CHECK_THREADS ?= 4

# sign-off output folders and the folders that hold LEVEL_slow.lib and LEVEL_fast.lib
VIEW_SIGNOFF_lsq_bank ?= $(if $(SIGNOFF_OUT),$(SIGNOFF_OUT),build/signoff)/lsq_bank
VIEW_SIGNOFF_lsq_top  ?= $(if $(SIGNOFF_OUT),$(SIGNOFF_OUT),build/signoff)/lsq_top
VIEW_LIBS_lsq_bank    ?= $(BANK_VIEW_DIR)
VIEW_LIBS_lsq_top     ?= $(TOP_HANDOFF)
# the cell that each level's views describe
VIEW_CELL_lsq_bank    := lsq_bank
VIEW_CELL_lsq_top     := lsq_top

view-check-%: THREADS = $(VIEW_CHECK_THREADS)

view_role_SS  := slow
view_role_FF  := fast
view_cells_SS  = $(SLOW_LIB_FILES) $(MACRO_LIBS)
view_cells_FF  = $(FAST_LIB_FILES) $(MACRO_LIBS)

# $(call view_check,LEVEL,CORNER,SIGNOFF_FOLDER,VIEW_LIB,NAME)
# The reference pins' arrivals come from a session set up as sign-off's timing, then the harness times the view.
define view_check
	mkdir -p $(VIEW_CHECK_DIR)
	SIGNOFF_TIMING=$(3)/timing/$(VIEW_CHECK_MODE)/$(2) REFERENCE_FILE=$(VIEW_CHECK_DIR)/$(5).reference \
	    $(call view,flow/checks/view_reference.tcl,$(VIEW_CHECK_DIR)/$(5).reference.log) \
	    || { tail -20 $(VIEW_CHECK_DIR)/$(5).reference.log; exit 1; }
	grep '^reference:' $(VIEW_CHECK_DIR)/$(5).reference.log
	LEVEL=$(1) MODE=$(VIEW_CHECK_MODE) CORNER=$(2) SIGNOFF_TIMING=$(3)/timing/$(VIEW_CHECK_MODE)/$(2) REFERENCE_FILE=$(VIEW_CHECK_DIR)/$(5).reference \
	VIEW_LIB=$(4) LIB_FILES="$(view_cells_$(2))" HARNESS_FILE=$(VIEW_CHECK_DIR)/$(5).harness.v \
	REPORT_FILE=$(VIEW_CHECK_DIR)/$(5).tsv \
	    $(VIEW_STA) -no_init -no_splash -threads $(THREADS) -exit flow/checks/view_check.tcl > $(VIEW_CHECK_DIR)/$(5).log 2>&1; \
	    status=$$?; grep '^view check:' $(VIEW_CHECK_DIR)/$(5).log; exit $$status
endef

define view_check_rules
view-check-$(1)-$(2): $$(VIEW_LIBS_$(1))/$(VIEW_CELL_$(1))_$(view_role_$(2)).lib
	$$(call view_check,$(VIEW_CELL_$(1)),$(2),$$(VIEW_SIGNOFF_$(1)),$$<,$(1)_$$(VIEW_CHECK_MODE)_$(2))
.PHONY: view-check-$(1)-$(2)
endef
$(foreach level,lsq_bank lsq_top,$(foreach corner,SS FF,$(eval $(call view_check_rules,$(level),$(corner)))))

view-check-lsq_bank: view-check-lsq_bank-SS view-check-lsq_bank-FF
view-check-lsq_top: view-check-lsq_top-SS view-check-lsq_top-FF

# The check must fail on a bank view whose first input has a hold check 5 ps too short.
view-check-fails: $(BANK_VIEW_DIR)/lsq_bank_slow.lib
	mkdir -p $(VIEW_CHECK_DIR)/bad
	awk '/^    pin\("/ && !found { pin = $$0 } /timing_type : hold_rising/ && !found { found = 1; shifting = 1; print "shortened: " pin > "/dev/stderr" } \
	    shifting && /values\(|^ *"/ { line = $$0; out = ""; \
	        while (match(line, /-?[0-9]+(\.[0-9]+)?/)) { out = out substr(line, 1, RSTART - 1) sprintf("%.2f", substr(line, RSTART, RLENGTH) - 5); \
	            line = substr(line, RSTART + RLENGTH) } \
	        $$0 = out line } \
	    shifting && /^      }$$/ { shifting = 0 } { print }' $< > $(VIEW_CHECK_DIR)/bad/lsq_bank_slow.lib
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) view-check-lsq_bank-SS VIEW_LIBS_lsq_bank=$(VIEW_CHECK_DIR)/bad \
	    VIEW_CHECK_DIR=$(VIEW_CHECK_DIR)/bad_run VIEW_CHECK_MODE=func; then echo "the view check passed a short hold check"; exit 1; fi
	grep '^view check: lsq_bank func SS FAIL input hold' $(VIEW_CHECK_DIR)/bad_run/lsq_bank_func_SS.log

.PHONY: view-check-lsq_bank view-check-lsq_top view-check-fails
