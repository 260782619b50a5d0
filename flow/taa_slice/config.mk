# ===========================================================================
# config.mk : ORFS synthesis settings of the resolve slice
# ===========================================================================

export DESIGN_NAME     = taa_slice
export DESIGN_NICKNAME = taa_slice
export PLATFORM        = asap7

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)

# ---------------------------------------------------------------------------
# Sources and constraints
# ---------------------------------------------------------------------------

# The RTL list is the one in the design description, so both stay in step.
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON_EXE) -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(PROJECT_ROOT)/designs/taa_slice.json))
export SDC_FILE               = $(PROJECT_ROOT)/flow/sdc/taa_slice.sdc
export TAA_MODE               = func
export ABC_CLOCK_PERIOD_IN_PS = 888

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# fakeram ships one typical Liberty view, which stands in the slow and the
# fast corner alike. The SDC derates it.
FAKERAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
               $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(FAKERAM_LIBS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(FAKERAM_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(FAKERAM_LIBS)
