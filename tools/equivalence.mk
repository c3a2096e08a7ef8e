# Equivalence of a level's last netlist to its RTL, for flow/checks/checks.mk
#
# The checker refuses a path through a symbolic link and inputs in its own working
# folder, so each job runs in the real path of its folder, with the reference, the
# netlist and the synthesis stages (its hints) one folder below, in in/.

EQUIV_THREADS  ?= 4
EQUIV_BUDGET_S ?= 3600
EQUIV_TEMPLATE := tools/eqcheck_job.tmpl

equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,
equiv_quote = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(foreach word,$(1),'$(word)')))

# $(call equiv_check,DIR,TOP,NETLIST,RTL,LIBS,PARAMETERS,STAGES,CLOCKS,HELD_INPUTS,LAYOUT_OUTPUTS)
# HELD_INPUTS are NAME=VALUE words. LAYOUT_OUTPUTS, which only the layout drives (scan
# chains), are taken off the reference and off a copy of the netlist. With more than
# one clock the control rule is off, so glitches and crossings are not checked here.
# Where the reference holds an unknown (an index past the end of a vector, say), the
# netlist may take any value there, and the findings that allow it are printed.
# Only exit 0, a full proof, passes.
equiv_check = \
    for file in $(3) $(5); do test -f $$file || { echo "equivalence: $$file is missing"; exit 1; }; done; \
    test -f $(7)/hints.lec || { echo "equivalence: no synthesis stages in $(7)"; exit 1; }; \
    rm -rf $(1); mkdir -p $(1)/in && cp -r $(7) $(1)/in/stages || exit 1; \
    tclsh flow/checks/drop_ports.tcl $(3) $(1)/in/net.v $(2) $(10) || exit 1; \
    $(SYNTH_TOOL) ref --top $(2) $(foreach lib,$(5),--lib $(lib)) $(foreach parameter,$(6),-G $(parameter)) \
        $(foreach port,$(10),--remove-port $(port)) --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(4) \
        > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }; \
    golden_x=free; \
    if grep -E '^(x|undriven|full_case|parallel_case) ' $(1)/in/findings.txt; then golden_x=dont_care; fi; \
    sed -e "s|@TOP@|$(2)|g" -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@LIBERTY@|$(call equiv_quote,$(realpath $(5)))|" \
        -e "s|@CLOCKS@|$(call equiv_quote,$(8))|" -e "s|@CONTROL_RULE@|$(if $(word 2,$(8)),off,on)|" \
        -e "s|@CONSTANTS@|$(subst =,: ,$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(9))))|" \
        -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" $(EQUIV_TEMPLATE) > $(1)/job.yaml || exit 1; \
    start=$$(date +%s); \
    ( cd $$(realpath $(1)) && $(LEC_TOOL) --config job.yaml > run.log 2>&1 ); status=$$?; \
    grep -h -o 'Verdict: .*' $(1)/run.log | cut -c1-400; \
    grep -h 'Found difference for\|diagnosis: points that differ' $(1)/run.log | head -4 | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' | cut -c1-300; \
    echo "equivalence: $(2), exit $$status after $$(( $$(date +%s) - start )) s"; \
    exit $$status

# Equivalence of two netlists of one level, register by register from the first cycle: for a netlist changed by hand
# from another, whose registers carry the names of the other's.
# $(call equiv_gates,DIR,TOP,GOLDEN,CANDIDATE,LIBS,CLOCKS,HELD_INPUTS,LAYOUT_OUTPUTS)
EQUIV_GATES_TEMPLATE := tools/eqcheck_gates.tmpl

equiv_gates = \
    for file in $(3) $(4) $(5); do test -f $$file || { echo "equivalence: $$file is missing"; exit 1; }; done; \
    rm -rf $(1); mkdir -p $(1)/in || exit 1; \
    tclsh flow/checks/drop_ports.tcl $(3) $(1)/in/golden.v $(2) $(8) || exit 1; \
    tclsh flow/checks/drop_ports.tcl $(4) $(1)/in/net.v $(2) $(8) || exit 1; \
    sed -e "s|@TOP@|$(2)|g" -e "s|@LIBERTY@|$(call equiv_quote,$(realpath $(5)))|" \
        -e "s|@CLOCKS@|$(call equiv_quote,$(6))|" -e "s|@CONTROL_RULE@|$(if $(word 2,$(6)),off,on)|" \
        -e "s|@CONSTANTS@|$(subst =,: ,$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(7))))|" \
        -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" $(EQUIV_GATES_TEMPLATE) > $(1)/job.yaml || exit 1; \
    start=$$(date +%s); \
    ( cd $$(realpath $(1)) && $(LEC_TOOL) --config job.yaml > run.log 2>&1 ); status=$$?; \
    grep -h -o 'Verdict: .*' $(1)/run.log | cut -c1-400; \
    grep -h 'Found difference for\|diagnosis: points that differ' $(1)/run.log | head -4 | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' | cut -c1-300; \
    echo "equivalence: $(2) against $(notdir $(3)), exit $$status after $$(( $$(date +%s) - start )) s"; \
    exit $$status
