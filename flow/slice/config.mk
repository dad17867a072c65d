# Slice partition flow settings

SLICE_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(SLICE_DIR)/../..)

# Design
export DESIGN_NAME = acl_slice
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/acl_slice.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Threshold flavours and corners
# SLVT is for the clock tree alone, which the make include enforces by its list of barred cells.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Leave scan_en free, so that repair also sees the shift paths
export SCAN_ENABLE_FREE = 1

# Floorplan
export PRE_FLOORPLAN_TCL = $(SLICE_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(SLICE_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(SLICE_DIR)/pins.tcl
export SLICE_UTILIZATION = 62
export SLICE_CORE_MARGIN = 2.16
export SLICE_MACRO_ROW_GAP = 15.6

# Macros
export MACRO_PLACEMENT_TCL = $(SLICE_DIR)/macros.tcl
export SLICE_PIN_CHANNEL = 12.96
export SLICE_PAIR_GAP = 2.16
export SLICE_MACRO_HALO = 1.08
export MACRO_PLACE_HALO = $(SLICE_MACRO_HALO) $(SLICE_MACRO_HALO)

# Taps and power grid
export TAPCELL_TCL = $(SLICE_DIR)/taps.tcl
export PDN_TCL = $(SLICE_DIR)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(SLICE_DIR)/after_global_place.tcl
export SLICE_FLOW_DIR = $(SLICE_DIR)
export SLICE_SCAN_CHAINS = 2
export POST_RESIZE_TCL = $(SLICE_DIR)/place_repair.tcl
export TNS_END_PERCENT = 100

# Clock tree, routing and finishing
include $(SLICE_DIR)/cts.mk
include $(SLICE_DIR)/route.mk
