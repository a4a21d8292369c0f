# ASAP7 kit

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# technology and cell views
KIT_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
KIT_CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
KIT_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
           $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# Liberty of one corner ($1: SS, TT or FF) and one threshold ($2: LVT or SLVT)
kit_seq_lib = $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(2)_$(1)_nldm_220123.lib
kit_libs = $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(2)_$(1)_nldm_211120.lib.gz \
           $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(2)_$(1)_nldm_220122.lib.gz \
           $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(2)_$(1)_nldm_211120.lib.gz \
           $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(2)_$(1)_nldm_211120.lib.gz \
           $(call kit_seq_lib,$(1),$(2))

KIT_LIBS_SS_LVT := $(call kit_libs,SS,LVT)
KIT_LIBS_SS_SLVT := $(call kit_libs,SS,SLVT)
KIT_LIBS_TT_LVT := $(call kit_libs,TT,LVT)
KIT_LIBS_TT_SLVT := $(call kit_libs,TT,SLVT)
KIT_LIBS_FF_LVT := $(call kit_libs,FF,LVT)
KIT_LIBS_FF_SLVT := $(call kit_libs,FF,SLVT)

# LVT first in every list, since the first library sets the units and flops stay LVT
KIT_LIBS_SS := $(KIT_LIBS_SS_LVT) $(KIT_LIBS_SS_SLVT)
KIT_LIBS_TT := $(KIT_LIBS_TT_LVT) $(KIT_LIBS_TT_SLVT)
KIT_LIBS_FF := $(KIT_LIBS_FF_LVT) $(KIT_LIBS_FF_SLVT)

# register-file macro, which has a typical view only (time in ns)
REGFILE_MACRO := fakeregfile_128x64
REGFILE_LEF := $(PLATFORM_DIR)/lef/$(REGFILE_MACRO).lef
REGFILE_LIB := $(KIT_LIB_DIR)/$(REGFILE_MACRO).lib

# parasitics
KIT_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
KIT_RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
