# ============================================================================
# config.mk  ORFS configuration of rfc_slice
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../asap7.mk

export DESIGN_NAME            = rfc_slice
export DESIGN_NICKNAME        = rfc_slice
export VERILOG_FILES         ?= $(RFC_ROOT)/rtl/rfc_pkg.sv \
                                $(filter-out %/rfc_pkg.sv %/manacor_rfc.sv,$(wildcard $(RFC_ROOT)/rtl/*.sv))
export SDC_FILE               = $(RFC_ROOT)/constraints/rfc_slice.sdc

export ADDITIONAL_LEFS        = $(SRAM_LEFS)
export ADDITIONAL_LIBS        = $(SRAM_LIBS)

# ============================================================================
# Floorplan
# ============================================================================

# Synthesis with two candidates gave 3,800 um2 of cells besides 1,053 um2
# of SRAM, and scan flops add 420 um2 (SDFHx1 is 0.27 um wider than
# DFFHQNx1, 5,716 times). A core of 9,516 um2 held 54% at placement, and
# the tree's hold buffers on scan and SRAM inputs took it to 57.7% (run
# r10). The core is sized at 9,984 um2, for about 51.5% at placement and
# 55% after the tree. Width and height are whole sites and rows.
export DIE_AREA               = 0 0 112.536 92.61
export CORE_AREA              = 1.08 1.08 111.456 91.53
export FOOTPRINT_TCL          = $(RFC_ROOT)/flow/rfc_slice/pins.tcl
export MACRO_PLACEMENT_TCL    = $(RFC_ROOT)/flow/rfc_slice/macros.tcl
export MACRO_PLACE_HALO       = 2 2
export MACRO_ROWS_HALO_X      = 2.16
export MACRO_ROWS_HALO_Y      = 1.08
export POST_FLOORPLAN_TCL     = $(RFC_ROOT)/flow/scan_replace.tcl
export PDN_TCL                = $(RFC_ROOT)/flow/rfc_slice/pdn.tcl
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M6

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY          = 0.62
export POST_GLOBAL_PLACE_TCL  = $(RFC_ROOT)/flow/rfc_slice/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(RFC_ROOT)/flow/place.tcl

include $(RFC_ROOT)/flow/backend.mk
