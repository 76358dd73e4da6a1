export PLATFORM = asap7
export DESIGN_NAME = mpm
export DESIGN_NICKNAME = mpm

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
LEVEL_DIR = $(PROJECT_ROOT)/flow/mpm
COMMON_DIR = $(PROJECT_ROOT)/flow/common

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/synth/mpm/mpm.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/mpm.sdc

# The flow drops SDC_FILE after synthesis, and the constraints are read again once the tree is built.
export CONSTRAINTS_FILE = $(SDC_FILE)

# LIBRARIES AND CORNERS
# The lane partition comes as the abstract, timing views and GDS written from its routed database. The rule SRAMs'
# view is typical only and serves both corners.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
LANE_VIEWS ?= $(PROJECT_ROOT)/build/mpm_lane/views
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib
export ADDITIONAL_LEFS = $(LANE_VIEWS)/mpm_lane.lef $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
export ADDITIONAL_LIBS = $(LANE_VIEWS)/mpm_lane_slow.lib $(SRAM_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_VIEWS)/mpm_lane_slow.lib $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/mpm_lane_fast.lib $(SRAM_LIB)
export ADDITIONAL_GDS = $(LANE_VIEWS)/mpm_lane.gds
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# The die follows the partition's size: two partitions and the spine wide, two partitions and the channel high. The
# spine is 80 um at an aspect of 1.2:1, and the channel is at most 12 um. The rule SRAMs face each other across a
# 15 um merge channel. Halos of 2 um keep cells off every macro's edge.
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/outline.tcl
export SPARE_REVISION_CELLS = *u_revision*
export SPINE_WIDTH = 80
export LANE_CHANNEL = 12
export RULE_CHANNEL = 15
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/revision_cells.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_MACRO_PLACE_TCL = $(LEVEL_DIR)/pins.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/pdn_release.tcl

# Signals route up to M7, over the partitions too. M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# Port buffers would stand in the spine, a partition's width from the west ports.
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY = 0.45
# Spare cell islands as in the lane, with one first beside the match output buffer, where the last change went. The
# revision register's tie pairs are fixed beside the ring node's read multiplexer.
export SPARE_PITCH = 28
export SPARE_REACH = 30
export SPARE_TIE_FANOUT = 10
export SPARE_ANCHORS = u_out_buffer.*
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/placed_repair.tcl

# CLOCK TREE
# The partitions' clock pins carry their trees' insertion delay in their timing views, and the spine's registers are
# balanced to it. The rule SRAMs join the register tree after it is built, and port budgets follow the tree, so
# timing repair waits for the constraints to be read again. The top's hook also reads the tool's own repair settings.
# The output buffer stands farthest from the clock port, and its branch, long unrepeated wires, came 18 ps early at SS
# and 16 ps late at FF against the mean register (layout top_full12), since wire delay does not scale with the cells'.
# Cells at most 60 um apart keep every branch's delay mostly in cells, so that it tracks the mean between corners: the
# skew there fell to 7 ps at SS and match_ready's miss from -24.1 to -7.1 ps (top_full13). 30 and 90 um did worse.
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_tree.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L \
    -max_skew 25 -sink_clustering_size 16 -sink_clustering_max_diameter 30 -distance_between_buffers 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_DIR)/clock_tree_built.tcl
# The strong tree buffers keep others off their stretch of rail, as in the lane. They are not also centred on the M5
# pairs here, since that moved the spine's tree enough for match_ready to miss setup by 2.1 ps (layout top_full50).
export CLOCK_BUFFER_PADDING = BUFx24_ASAP7_75t_L 15 BUFx12f_ASAP7_75t_L 21 BUFx8_ASAP7_75t_L 8
# match_ready gets a port buffer like the scan inputs, since sign-off asks a buffer between each port and its logic,
# and the hold repair's first buffer there stood in for one only by chance (layout top_full13).
export PORT_BUFFER_INPUTS = scan_in* match_ready
# The partitions' scan outputs get a buffer of their own beside the pin, which drives the spine's long wire to the
# scan port in the partition's place (runs/mpm_flat_timing.rst).
export PARTITION_OUTPUT_BUFFERS = scan_out*
# Slack moved by up to 13 ps between global route and the extracted routed database, where no repair follows, so
# the repairs keep that much in hand, and 25 ps of setup: with the spine clocked at the lanes' mean, 10 ps left the
# match_ready paths 10.9 ps short at SS in sign-off (layout top_full24).
export SETUP_SLACK_MARGIN = 25
export HOLD_SLACK_MARGIN = 20

# ROUTING
# Repairs at global route keep 30% of the slew limit and 20% of the capacitance limit in hand for the detours of the
# detailed route. The global router takes M6 at its full capacity (global_route.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/global_route.tcl
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
export POST_DETAIL_ROUTE_TCL = $(COMMON_DIR)/route_repair.tcl
# The functional constraints hold scan_en and test_mode, so no repair before routing sees the slew of the trees behind
# them, and sign-off found 39 scan enable pins over the limit (layout top_full28). After routing, those trees are
# timed in the shift mode with both ports free and repaired on the extracted wires (scan_enable.tcl).
export SCAN_ENABLE_PORTS = scan_en test_mode
export SHIFT_CONSTRAINTS_FILE = $(PROJECT_ROOT)/constraints/mpm_shift.sdc
# The last setup misses are port paths whose hold is as tight as their setup. The stock threshold swaps cost hold at
# the output buffer in a trial and brought hold buffers with them, so the top takes its own ECO instead: threshold
# swaps one at a time, each kept only where hold through the cell keeps 3 ps at the fast corner (port_eco.tcl).
export ROUTE_ECO_TCL = $(LEVEL_DIR)/port_eco.tcl
# The flow's extraction reads the west inputs' port wires, which cross a partition on M6, faster than sign-off's:
# lane_data[98] met setup by 17 ps here and missed by 3.2 ps in sign-off (layout top_full17). The swaps therefore go
# on to 12 ps on every path, and to 25 ps on the paths from the lane ports.
# match_ready reaches 64 output buffer registers, each through its own select gate, and the rounds that mend one end
# each left the worst at +7.3 ps when the stock 20 rounds ran out, which sign-off read as +9.7 ps at SS against
# release 1.3's goal of +16.9 (layout top_s13e). Its paths get the lane ports' margin and up to 100 rounds.
export ECO_SETUP_MARGIN = 12
export ECO_PORT_MARGINS = lane_* 25 match_ready 25
export ECO_ROUNDS = 100
# Hold through a swapped cell keeps 7 ps at the fast corner in the flow's timing. With 3 ps, match_ready to the output
# buffer held +3.3 ps here and missed by 0.2 ps in sign-off (layout top_s13a), so sign-off reads hold about 3.5 ps
# below the flow there, and 7 ps keeps release 1.3's goal of +3.4 ps.
export ECO_HOLD_MARGIN = 7

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_report.tcl
