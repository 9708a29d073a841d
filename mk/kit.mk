PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR := $(PLATFORM_DIR)/lef

# threshold flavours by library tag
VT_TAGS := R L SL

# standard cell liberty of one corner (SS, FF or TT) for the flavours given
kit_libs = $(foreach vt,$(2),\
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)

KIT_TECH_LEF := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
KIT_CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LAYERS := $(PLATFORM_DIR)/KLayout/asap7.lyt
KIT_CELL_LEFS := $(foreach vt,$(VT_TAGS),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# SRAM views: typical only, the same file serves every corner
SRAMS_PART := fakeram7_256x32 fakeram7_64x256
SRAMS_TOP := fakeram_256x128
sram_libs = $(foreach m,$(1),$(KIT_LIB_DIR)/$(m).lib)
sram_lefs = $(foreach m,$(1),$(KIT_LEF_DIR)/$(m).lef)

# run-time copy of the kit with the block's rules applied, and the SRAM views once a corner
KIT_DIR := $(BUILD)/kit
KIT_SOURCES := $(KIT_TECH_LEF) $(KIT_CELL_LEFS) \
  $(call sram_lefs,$(SRAMS_PART) $(SRAMS_TOP)) \
  $(PLATFORM_DIR)/openRoad/make_tracks.tcl $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules
KIT_MACRO_LIBS := $(call sram_libs,$(SRAMS_PART) $(SRAMS_TOP))
