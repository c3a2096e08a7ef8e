# ASAP7 kit: libraries, layout views and cell choices shared by every level

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS  := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Liberty of one corner: $(call asap7_libs,CORNER,VT...)
asap7_libs = $(foreach vt,$(2), \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)

# The LVT flop library comes first: it sets the units (ps, fF). RVT and SLVT
# flops stay barred below, and the RVT library is read for its clock gate.
SLOW_LIB_FILES := $(call asap7_libs,SS,LVT RVT SLVT)
FAST_LIB_FILES := $(call asap7_libs,FF,LVT RVT SLVT)

# Flops: LVT DFFHQN only, each of which has an SDFH twin for scan. DFFHQx4 has no
# scan twin, and none of the others maps to one. Latches and clock gates come
# from the RTL's own instances alone. The weakest drives are left out, as the
# platform does, to keep pins apart.
DONT_USE_CELLS := \
    *x1p*_ASAP7* *xp*_ASAP7* \
    DFFHQx4* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL* HB* \
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

SCAN_FLOP_MAP := \
    DFFHQNx1_ASAP7_75t_L:SDFHx1_ASAP7_75t_L \
    DFFHQNx2_ASAP7_75t_L:SDFHx2_ASAP7_75t_L \
    DFFHQNx3_ASAP7_75t_L:SDFHx3_ASAP7_75t_L

PLACE_SITE    := asap7sc7p5t
TAP_CELL_NAME := TAPCELL_ASAP7_75t_R
# Rows hold cells of all three flavours, and a gap needs fill of its neighbours' implant.
FILL_CELLS    := $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                 DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
                 DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

# stream-out: the kit's cell layouts and its layer map. The register files have no layout.
SC_GDS        := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH  := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_ALLOW_EMPTY := fakeregfile_.*
KLAYOUT       ?= klayout

MAKE_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
SET_RC_TCL  := $(PLATFORM_DIR)/setRC.tcl
RCX_RULES   := $(PLATFORM_DIR)/rcx_patterns.rules

# macro set, as flow/macros/macro_set.tcl writes it
MACRO_DIR ?= build/macros
MACRO_LEFS = $(MACRO_DIR)/lef/fakeregfile_32x46.lef
MACRO_LIBS = $(MACRO_DIR)/lib/fakeregfile_32x46_0.7v_25c.lib
