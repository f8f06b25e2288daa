# ============================================================================
# asap7.mk  ORFS settings shared by slice and top
# ============================================================================

export PLATFORM               = asap7
export RFC_ROOT              := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_HDL_FRONTEND     = slang
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export SYNTH_HIERARCHICAL     = 1
export ABC_CLOCK_PERIOD_IN_PS = 888.8

# ============================================================================
# SRAM views and corners
# ============================================================================

# fakeram has a typical view only, read at both corners
export SRAM_LEFS              = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                                $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export SRAM_LIBS              = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                                $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# The flow repairs both corners
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES      = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ============================================================================
# Placement and repair
# ============================================================================

export HOLD_SLACK_MARGIN      = 15
export TNS_END_PERCENT        = 100
export SKIP_REPORT_METRICS    = 1
