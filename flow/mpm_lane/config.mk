export PLATFORM = asap7
export DESIGN_NAME = mpm_lane
export DESIGN_NICKNAME = mpm_lane

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
LEVEL_DIR = $(PROJECT_ROOT)/flow/mpm_lane
COMMON_DIR = $(PROJECT_ROOT)/flow/common

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/synth/mpm_lane/mpm_lane.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/mpm_lane.sdc

# The flow drops SDC_FILE after synthesis, and the constraints are read again once the tree is built.
export CONSTRAINTS_FILE = $(SDC_FILE)

# LIBRARIES AND CORNERS
# RVT comes first and gives the taps, ties and fill. The SRAM views are typical only and serve both corners.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_NAMES = fakeram_256x128 fakeregfile_128x64
MACRO_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)

# FLOORPLAN
# Square core at 56% utilization of the area left by the macros and their 1 um halos. Synthesis gives 10,753 um2 of
# standard cells and the scan flops add 967, so the cells need 11,720 / 0.56 = 20,929 um2. The four literal and two
# carry SRAMs with halos take 4 x 18.72 x 86 + 2 x 10.36 x 35.6 = 7,178 um2. The core is then 28,107 um2, or
# 167.67 um a side on whole rows, and the die adds four rows all round.
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export DIE_AREA = 0 0 169.83 169.83
export CORE_AREA = 1.08 1.08 168.75 168.75
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export TAPCELL_TCL = $(LEVEL_DIR)/taps.tcl
export PDN_TCL = $(LEVEL_DIR)/power.tcl
# The supply pins are pads under the top's M7 straps, which stand every 2.7 um a net, VDD and VSS 1.35 um apart and
# symmetric about the block's centre line. That line is 419.634 / 2 = 209.817 um from a west partition's west edge,
# so the first VDD pad is at 209.817 mod 2.7 = 1.917 um (4.617 counts the same). The top checks that every pad lands.
export POST_PDN_TCL = $(LEVEL_DIR)/supply_pads.tcl
export SUPPLY_PAD_PITCH ?= 2.7
export SUPPLY_PAD_OFFSET ?= 4.617
export SUPPLY_PAD_WIDTH = 0.544
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.64
# Spare cell islands stand on a checkerboard of 28 um, so that no logic cell lies farther than 30 um (Manhattan) from
# one, and go in before the scan chains are stitched.
export SPARE_PITCH = 28
export SPARE_REACH = 30
export SPARE_TIE_FANOUT = 10
export SPARE_ANCHORS =
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/placed_repair.tcl

# CLOCK TREE
# LVT buffers keep the insertion short and alike at every corner. Skew is held to 25 ps, so that the port registers
# stay within sign-off's 32 ps of the mean arrival once the tree is routed. The SRAM clock pins join the register tree after it is built, and port budgets follow the
# tree, so timing repair waits for the constraints to be read again.
export PRE_CTS_TCL = $(COMMON_DIR)/clock_tree_prepare.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L \
    -max_skew 25 -sink_clustering_size 16 -sink_clustering_max_diameter 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_DIR)/clock_tree_built.tcl
# The tree's BUFx24, the gated branches' roots at the filter's hot spot, are padded so that each, with its padding,
# spans the 3.24 um between two M5 pairs (60 sites), and held centred on a pair. Padding and centring the BUFx12f and
# BUFx8 as well moved so much of the tree that the rank stage missed setup by 12.3 ps at SS (layout lane_full24).
export CLOCK_BUFFER_PADDING = BUFx24_ASAP7_75t_L 15
export CLOCK_BUFFER_ON_STRAPS = BUFx24_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10
# The repairs keep 10 ps of setup in hand. Without it they stopped 10.4 ps short on the rank stage at global route,
# the route ECO's threshold swaps left +5.2 ps, and sign-off read +8.1 ps at SS against release 1.3's goal of +11.5
# (layout lane_s13b). With it the global route ended at +0.6 ps over the margin and the routed lane at +10.1 ps
# (lane_s13x). A higher price of area in the repairs alone changed nothing.
export SETUP_SLACK_MARGIN = 10
# A port's own buffer stands within 10 um of its pin, so that the top sees a strong driver at each output pin.
export PORT_BUFFER_REACH = 10

# ROUTING
export FASTROUTE_TCL = $(LEVEL_DIR)/route_layers.tcl
# Repairs at global route keep 30% of the slew limit and 20% of the capacitance limit in hand for the detours of the
# detailed route.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
# The router's last violations sit at clusters of pin-dense cells, which the repair spreads and routes again. The
# last setup misses then get threshold swaps on the routed wires (route_eco.tcl).
export POST_DETAIL_ROUTE_TCL = $(COMMON_DIR)/route_repair.tcl
export ROUTE_TIMING_ECO = 1

# FINAL
# The kit ships no SRAM layout, so every SRAM's GDS is an empty cell.
export GDS_ALLOW_EMPTY = fake.*
