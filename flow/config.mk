# ============================================================================
# config.mk : ORFS synthesis settings for kimzeyite_ing
# ============================================================================

# ---------------------------------------------------------------- design
export DESIGN_NAME            = kimzeyite_ing
export DESIGN_NICKNAME        = kimzeyite_ing
export PLATFORM               = asap7

export VERILOG_FILES          = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SDC_FILE               = constraints/kimzeyite_ing_func.sdc

ALIGN_POSITIONS              ?= 8
export VERILOG_TOP_PARAMS     = ALIGN_POSITIONS $(ALIGN_POSITIONS)

# ---------------------------------------------------------------- macros
PLATFORM_VIEWS                = $(FLOW_HOME)/platforms/asap7

export ADDITIONAL_LEFS        = $(PLATFORM_VIEWS)/lef/fakeregfile_128x64.lef \
                                $(PLATFORM_VIEWS)/lef/fakeregfile_64x64.lef

# The clock wrappers instantiate RVT cells by name. Their views are loaded
# here, and the whole RVT set is kept out of mapping by DONT_USE_CELLS.
export ADDITIONAL_LEFS       += $(PLATFORM_VIEWS)/lef/asap7sc7p5t_28_R_1x_220121a.lef

export ADDITIONAL_LIBS        = $(PLATFORM_VIEWS)/lib/NLDM/fakeregfile_128x64.lib \
                                $(PLATFORM_VIEWS)/lib/NLDM/fakeregfile_64x64.lib \
                                $(PLATFORM_VIEWS)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                                $(PLATFORM_VIEWS)/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
                                $(PLATFORM_VIEWS)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# ---------------------------------------------------------------- synthesis
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export SYNTH_REPEATABLE_BUILD = 1
# The platform's synthesis maps memories in its fine step, under register
# names that the sign-off rtl check cannot pair. SYNTH_KEEP = 1 maps them word
# by word before the coarse step instead, and the check then pairs every
# register.
SYNTH_KEEP                   ?= 0
ifeq ($(SYNTH_KEEP),1)
export SYNTH_SCRIPT           = flow/synth_keep.tcl
endif
export CORNER                 = WC
export ASAP7_USE_VT           = LVT SLVT

# Delay-driven mapping: no adder map, and no ABC pass inside Yosys's own
# synth script, so that the flow's ABC run maps the whole netlist for speed.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

export NUM_CORES             ?= 4
