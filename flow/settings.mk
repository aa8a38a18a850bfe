FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

PLATFORM := $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
OPENROAD ?= openroad
YOSYS ?= yosys
THREADS ?= 8

TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
RC_FILE := $(PLATFORM)/setRC.tcl
SITE := asap7sc7p5t

# LVT first: synthesis takes its flops and the tree its buffers from it. SLVT only where the 25% share is needed.
VT ?= LVT RVT
CORNER ?= SS
CELL_LIB_NAMES = $(foreach vt,$(VT),asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib \
  asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# run-time copies, unzipped for abc
LIB_DIR := build/platform/lib
CELL_LIBS_SS := $(addprefix $(LIB_DIR)/,$(call CELL_LIB_NAMES,SS))
CELL_LIBS_FF := $(addprefix $(LIB_DIR)/,$(call CELL_LIB_NAMES,FF))
CELL_LIBS_TT := $(addprefix $(LIB_DIR)/,$(call CELL_LIB_NAMES,TT))
DFF_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

MACRO_LEF = $(PLATFORM)/lef/$(1).lef
MACRO_LIB = $(PLATFORM)/lib/NLDM/$(1).lib

# the platform bars the smallest drives to ease congestion, and DFFHQx4 has no scan twin. scan flops and clock
# gates enter synthesis only by the scan step and the RTL, while the flow may size them.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDFL*
SYNTH_DONT_USE := $(DONT_USE_CELLS) SDF* ICG*

ABC_DRIVER := BUFx2_ASAP7_75t_L
ABC_LOAD := 3.898
TIEHI := TIEHIx1_ASAP7_75t_L H
TIELO := TIELOx1_ASAP7_75t_L L
MIN_BUFFER := BUFx2_ASAP7_75t_L A Y
TAP_CELL := TAPCELL_ASAP7_75t_L
CLOCK_PERIOD := 1000
MAX_FANOUT := 24
