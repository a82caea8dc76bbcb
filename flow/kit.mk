# ASAP7 views

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# Liberty at one corner and threshold
# $(1) corner (SS, TT or FF), $(2) threshold (L, SL or R)
kit_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_$(2)VT_$(1)_nldm_220123.lib \
           $(LIB_DIR)/asap7sc7p5t_INVBUF_$(2)VT_$(1)_nldm_220122.lib.gz \
           $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(2)VT_$(1)_nldm_211120.lib.gz \
           $(LIB_DIR)/asap7sc7p5t_AO_$(2)VT_$(1)_nldm_211120.lib.gz \
           $(LIB_DIR)/asap7sc7p5t_OA_$(2)VT_$(1)_nldm_211120.lib.gz

# Bank macro
MACRO_NAME := fakeram7_64x256
MACRO_LIB := $(LIB_DIR)/$(MACRO_NAME).lib
MACRO_LEF := $(LEF_DIR)/$(MACRO_NAME).lef

# Slow corner, LVT first so that flops and clock buffers are LVT. SLVT
# serves the late paths within the 25% cap. The RVT sequential library
# only supplies the clock gate that the wrapper instantiates.
SS_LIBS := $(call kit_libs,SS,L) $(call kit_libs,SS,SL) \
           $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(MACRO_LIB)
FF_LIBS := $(call kit_libs,FF,L) $(call kit_libs,FF,SL) \
           $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib $(MACRO_LIB)

# Physical views, technology first
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
             $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
             $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef
KIT_LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF)
