# ============================================================================
# config.mk  ORFS configuration of manacor_rfc
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../asap7.mk

export DESIGN_NAME            = manacor_rfc
export DESIGN_NICKNAME        = manacor_rfc
export VERILOG_FILES         ?= $(RFC_ROOT)/rtl/rfc_pkg.sv \
                                $(filter-out %/rfc_pkg.sv,$(wildcard $(RFC_ROOT)/rtl/*.sv))
export SDC_FILE               = $(RFC_ROOT)/constraints/manacor_rfc.sdc

# The slice is hardened on its own and placed eight times, from the views
# that Makefile.flow writes. The front end reads every source, so the SRAM
# views name the slice's macros for it.
export SLICE_VIEWS           ?= $(RFC_ROOT)/build/flow/views
export ADDITIONAL_LEFS        = $(SLICE_VIEWS)/rfc_slice.lef
export ADDITIONAL_LIBS        = $(SRAM_LIBS) $(SLICE_VIEWS)/rfc_slice_slow.lib
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/rfc_slice_slow.lib
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/rfc_slice_fast.lib

# ============================================================================
# Floorplan
# ============================================================================

# Outline from the slice: 4 slices and 3 channels of 11.988 um wide with
# strips of 10 um, 2 slices, the 45.09 um south band, an 11.88 um channel
# and a 10 um north strip high, in whole sites and rows (2:1 within 0.1%).
export DIE_AREA               = 0 0 479.52 239.76
export CORE_AREA              = 1.08 1.08 478.44 238.68
export FOOTPRINT_TCL          = $(RFC_ROOT)/flow/manacor_rfc/pins.tcl
export POST_FLOORPLAN_TCL     = $(RFC_ROOT)/flow/manacor_rfc/keepout.tcl
export MACRO_PLACEMENT_TCL    = $(RFC_ROOT)/flow/manacor_rfc/macros.tcl
export MACRO_PLACE_HALO       = 1 1
export MACRO_ROWS_HALO_X      = 1.08
export MACRO_ROWS_HALO_Y      = 1.08
export PDN_TCL                = $(RFC_ROOT)/flow/manacor_rfc/pdn.tcl
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY          = 0.55
export POST_DETAIL_PLACE_TCL  = $(RFC_ROOT)/flow/place.tcl
