export DESIGN_NAME = vdll_top
export DESIGN_NICKNAME = vdll
export PLATFORM = ihp-sg13g2

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# corners and views
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# constraints
export SDC_FILE = constraints/vdll_func.sdc
export BLOCK_SDC_FILE = $(SDC_FILE)
export FLOW_SCAN_PATHS = 1

# synthesis
export VERILOG_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifneq ($(NUM_CHANNELS),)
export VERILOG_TOP_PARAMS = NUM_CHANNELS $(NUM_CHANNELS)
endif
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = flow/synth.tcl
export SYNTH_UNITS = vdll_channel_bank vdll_channel vdll_engine vdll_axi_slave vdll_regfile \
    vdll_update_control vdll_mem_bist vdll_sram_256x32 vdll_sram_256x64 vdll_clock_divider vdll_reset_control
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7270

# floorplan
# the floorplan check holds the die area within 1% of the specification's outline
export DIE_AREA_WINDOW = 1989000 2029000
export REMOVE_ABC_BUFFERS = 1
export PRE_FLOORPLAN_TCL = flow/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/floorplan_check.tcl
export MAKE_TRACKS = flow/tracks.tcl
export FASTROUTE_TCL = flow/fastroute.tcl
export MACRO_PLACEMENT_TCL = flow/macro_place.tcl
export POST_MACRO_PLACE_TCL = flow/regions.tcl
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/pdn_check.tcl

# placement
export PRE_IO_PLACEMENT_TCL = flow/pin_place.tcl
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = flow/place_post.tcl
export POST_DETAIL_PLACE_TCL = flow/place_check.tcl

# repair margins
# Extracted slews after routing came out up to twice the placement estimate on nets into the SRAMs (1.18 ns
# at u_sat_ram's A_DIN[54], limit 0.595 ns) and on long clock-gate enables, so the flow repairs slew and
# capacitance with 30% to spare.
export SLEW_MARGIN = 30
export CAP_MARGIN = 30

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
# CTS_ARGS replaces the flow's own flags, so the two settings above are repeated in it.
# Clock buffers: left to itself the tree builder characterized and built with sg13g2_buf_16 alone (2,067
# of the 2,069 clock buffers of release 1.1's tree, 48% of the block's power in the clock network) and added
# 296 dummy loads. The tree is built from sg13g2_buf_4 and sg13g2_buf_8 with no dummy loads, and
# flow/clock_size.tcl then sizes the leaves (trials p1 to p13, release 1.2 record).
CLOCK_BUFFERS = sg13g2_buf_4 sg13g2_buf_8
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
    -sink_clustering_size $(CTS_CLUSTER_SIZE) -macro_clustering_size 8 -macro_clustering_max_diameter 100 -balance_levels \
    -dont_use_dummy_load -buf_list "$(CLOCK_BUFFERS)" -root_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/cts_pre.tcl
export POST_CTS_TCL = flow/cts_post.tcl
export HOLD_SLACK_MARGIN = 0.05
# Setup repair works to 0.2 ns of slack, and hold repair keeps that much. With no margin, the worst paths
# of run release-1 kept their smallest repeaters at +0.047 ns and a hold delay cell that ate their slack.
export SETUP_SLACK_MARGIN = 0.2

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# the routing settings (flow/route.tcl), then antenna diodes for the pins and loads at the SRAMs that have none
export PRE_GLOBAL_ROUTE_TCL = flow/global_route_pre.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose

export PRE_DETAIL_ROUTE_TCL = flow/decap.tcl

# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
