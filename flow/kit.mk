# ASAP7 views

FLOW_HOME ?= /opt/orfs/flow
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(KIT_DIR)/lib/NLDM

# Threshold flavours, the first gives flops, clock buffers, taps and fill
KIT_VTS := LVT RVT SLVT

# Standard cells at the slow corner (0.63 V, 100 C)
KIT_GROUPS := AO INVBUF OA SEQ SIMPLE
SLOW_CELL_LIBS := $(foreach vt,$(KIT_VTS),$(foreach group,$(KIT_GROUPS),$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

# Memories, typical views only
# The wide derivative takes 256x128 banks in place of the 256x64 ones.
MACRO_NAMES := $(if $(filter wide,$(GRADE)),fakeram_256x128,fakeram_256x64) fakeregfile_128x64
MACRO_LIBS := $(foreach m,$(MACRO_NAMES),$(KIT_LIB_DIR)/$(m).lib)
MACRO_LEFS := $(foreach m,$(MACRO_NAMES),$(KIT_DIR)/lef/$(m).lef)

# Cells that synthesis must not pick
# Scan flops come later and clock gates only from the RTL. DFFHQx4 has no scan
# twin, the kit update bans every xp33 cell, and delay cells are for hold repair.
SYNTH_DONT_USE := SDF* ICG* DFFHQx4* DFFLQx4* *xp33_ASAP7* HB*

# Cells that layout repair must not pick; the hold buffers (HB*xp67) stay free
LAYOUT_DONT_USE := SDF* ICG* DFFHQx4* DFFLQx4* *xp33_ASAP7*
