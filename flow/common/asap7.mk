# ASAP7 files and cell choices shared by both levels

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# corners, LVT first so that flops and clock buffers are LVT
kit_libs = $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_$(2)_nldm_220123.lib \
           $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_$(2)_nldm_220122.lib.gz \
           $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)VT_$(2)_nldm_211120.lib.gz \
           $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(1)VT_$(2)_nldm_211120.lib.gz \
           $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(1)VT_$(2)_nldm_211120.lib.gz
SRAM_LIB = $(KIT_LIB_DIR)/fakeram7_128x64.lib
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
SLOW_LIBS = $(call kit_libs,L,SS) $(call kit_libs,SL,SS) $(SRAM_LIB)
FAST_LIBS = $(call kit_libs,L,FF) $(call kit_libs,SL,FF) $(SRAM_LIB)
TYPICAL_LIBS = $(call kit_libs,L,TT) $(call kit_libs,SL,TT) $(SRAM_LIB)

# Cells kept out of synthesis and repair. Flops stay LVT, DFFHQx4 has no scan twin,
# scan flops come in only by the swap after the floorplan, and clock gates only
# from the RTL.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* DFF*_ASAP7_75t_SL
