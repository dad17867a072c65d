# Top level flow settings

TOP_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(TOP_DIR)/../..)
TOP_SLICE_DIR ?= $(PROJECT_DIR)/build/acl_slice/abstract

# Design
export DESIGN_NAME = acl_top
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/acl_top.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(TOP_SLICE_DIR)/acl_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/acl_slice/results/6_final.gds

# Threshold flavours and corners
# SLVT is for the clock tree alone. Each corner takes the slices' own view of it.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(TOP_SLICE_DIR)/acl_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(TOP_SLICE_DIR)/acl_slice_fast.lib

# Leave scan_en free, so that repair also sees the shift paths
export SCAN_ENABLE_FREE = 1

# Floorplan
export PRE_FLOORPLAN_TCL = $(TOP_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/slice/scan_swap.tcl
export IO_CONSTRAINTS = $(TOP_DIR)/pins.tcl
export TOP_SPINE_WIDTH = 80
export TOP_CHANNEL = 11.52
export TOP_BOTTOM_STRIP = 9.984
export TOP_PIN_MARGIN = 1.0

# Macros
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
export TOP_MACRO_HALO = 1.08
export TOP_COUNTER_CHANNEL = 6.0
export TOP_COUNTER_PAIR_GAP = 0.56
export MACRO_PLACE_HALO = $(TOP_MACRO_HALO) $(TOP_MACRO_HALO)

# Taps and power grid
export TAPCELL_TCL = $(TOP_DIR)/taps.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl

# Routing layers
# Top wires may cross the slices on M7, which the slices leave free.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_DIR)/port_registers.tcl
export TOP_PORT_FENCE_DEPTH = 12
export PLACE_DENSITY = 0.55
export POST_RESIZE_TCL = $(TOP_DIR)/place_repair.tcl
export TNS_END_PERCENT = 100
export TOP_SETUP_MARGIN = 25
export TOP_FLOP_SWAP_SLACK = 60
export TOP_PORT_BUFFER = BUFx2_ASAP7_75t_R

# Scan chains, stitched after global placement
# A slice holds two chains of 3,217 flip-flops.
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/scan_stitch.tcl
export TOP_SLICE_SCAN_FLOPS = 6434

# Clock tree, routing and finishing
include $(TOP_DIR)/cts.mk
include $(TOP_DIR)/route.mk
