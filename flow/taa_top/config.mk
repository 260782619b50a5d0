# ===========================================================================
# config.mk : ORFS synthesis settings of the top level
# ===========================================================================

export DESIGN_NAME     = taa_top
export DESIGN_NICKNAME = taa_top
export PLATFORM        = asap7

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)

# ---------------------------------------------------------------------------
# Sources and constraints
# ---------------------------------------------------------------------------

# The RTL list is the one in the design description, so both stay in step.
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON_EXE) -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(PROJECT_ROOT)/designs/taa_top.json))
export SDC_FILE               = $(PROJECT_ROOT)/flow/sdc/taa_top.sdc
export TAA_MODE               = func
export ABC_CLOCK_PERIOD_IN_PS = 888

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The partitions are hardened separately and stand here as black boxes, so
# their RTL is read only for its ports.
export SYNTH_BLACKBOXES      = taa_slice taa_reproj
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/scripts/top_synth_blackbox.tcl

# The collars inside the partitions name the macros, which must be known
# cells even though no macro is placed at this level.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS         = -noabc
export ADDER_MAP_FILE     =
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
