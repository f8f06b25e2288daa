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

# Outline from the slice: 4 slices and 3 channels of 11.988 um wide between
# a 9.99 um west strip and a 29.862 um east strip, 2 slices, the 45.09 um
# south band, an 11.88 um channel and a 20.79 um north strip high, in whole
# sites and rows (2:1 exactly). The east strip holds the merger with its
# FIFO of 1,032 flops, which overfilled the centre channel's east end when
# the strip was 10 um wide (run r09).
export DIE_AREA               = 0 0 525.96 262.98
export CORE_AREA              = 1.08 1.08 524.88 261.9
export FOOTPRINT_TCL          = $(RFC_ROOT)/flow/manacor_rfc/pins.tcl
export POST_FLOORPLAN_TCL     = $(RFC_ROOT)/flow/manacor_rfc/floorplan.tcl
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
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(RFC_ROOT)/flow/manacor_rfc/fences.tcl

# Scan chains are stitched by location once the cells have places. The
# slice's own chains are counted in its placed database, beside its views.
export POST_GLOBAL_PLACE_TCL  = $(RFC_ROOT)/flow/manacor_rfc/scan_stitch.tcl
export SLICE_DATABASE        ?= $(abspath $(SLICE_VIEWS)/../results/asap7/rfc_slice/base/3_place.odb)

export PRE_DETAIL_PLACE_TCL   = $(RFC_ROOT)/flow/manacor_rfc/fence_release.tcl

# Once the fences are released, legalizing moves cells out of the crowded
# parts of the channels, up to 46 um in run r11.
export DETAIL_PLACEMENT_ARGS  = -max_displacement {120 100}
export POST_DETAIL_PLACE_TCL  = $(RFC_ROOT)/flow/place.tcl

# ============================================================================
# Scan
# ============================================================================

# The TAP stays off the chains, and no chain may end on a synchronizer's
# first stage, so synchronizers keep plain flops until the top is stitched.
export SCAN_EXCLUDE           = u_tap.* *sync*

# ============================================================================
# Final report
# ============================================================================

export PRE_FINAL_REPORT_TCL   = $(RFC_ROOT)/flow/manacor_rfc/layer_rc.tcl

include $(RFC_ROOT)/flow/backend.mk
