FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export BVTX_ROOT := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = beaumaris_vtx
export DESIGN_NICKNAME = beaumaris_vtx
export PLATFORM = ihp-sg13g2

# sram views
SRAM = RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
# synthesis maps against the slow corner, where setup binds
export LIB_FILES = $(SLOW_LIB_FILES)

# configuration: the chamber layer count, five for the block and six for the derivative.
# The RTL takes it as the define BVTX_LAYERS; the top module and instance names are the
# same in both.
export BVTX_LAYERS ?= 5
# revision B of the derivative clears accept on a missing or mismatched event
export BVTX_REVISION ?= A
export VERILOG_DEFINES = -DBVTX_LAYERS=$(BVTX_LAYERS) $(if $(filter B,$(BVTX_REVISION)),-DBVTX_REVISION_B)

# synthesis
export VERILOG_FILES ?= $(sort $(wildcard $(BVTX_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(BVTX_ROOT)/constraints/beaumaris_vtx_func.sdc
export BVTX_SDC = $(SDC_FILE)
# Each unit keeps its module. Flat synthesis merged the six layers' equal registers into
# one, which then drove every layer across the die.
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# floorplan
# The outline of each configuration is the specification's, derived once from its first
# synthesis, so that a change of synthesis settings can't move it (flow/layers5.mk,
# flow/layers6.mk).
include $(FLOW_DIR)/layers$(BVTX_LAYERS).mk
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_size.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/routing_layers.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export BVTX_CHANNEL_UNITS ?= *.u_map[./]* *.u_ingest[./]*
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/post_pdn.tcl
# spare cells for metal-only changes, every standard cell within this reach of a cluster
export BVTX_SPARE_REACH = 150
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export BVTX_SCAN_CHAINS = 8
export BVTX_SYNC_FIRST_STAGE = *first_stage*
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/test_nets.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supply_connect.tcl

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
# The buffers by level of the specification's clock tree: sg13g2_buf_16 at the root and the
# H-tree's branch points, sg13g2_buf_8 between, sg13g2_buf_4 at the leaves of up to eight
# clock pins (the kit's fanout limit). Repeaters follow from the wire estimate, with no
# fixed distance, and no dummy loads balance the branches. The tree's nets keep the stock
# rule: the routed ECO's detailed route could not connect trunk nets of twice the width
# (DRT-0206 on the cone engines' root nets).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_8 -buf_list "sg13g2_buf_4 sg13g2_buf_8" \
  -sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export BVTX_SRAM_CLOCK_LEAD = 1.0
export BVTX_GATE_REACH = 50
export BVTX_LEAF_REACH = 100
export HOLD_SLACK_MARGIN = 0.03

# Repair of each mode in a session of its own, after the tree and after global routing,
# on each corner's estimated parasitics as sign-off extracts them. The tree's setup margin
# covers the detours and layer changes that global routing adds to the placement
# estimate. Shift keeps more hold margin, since the functional repairs that follow can
# take delay out of a path that both modes share.
export BVTX_FUNC_SETUP_MARGIN = 0.1
export BVTX_FUNC_HOLD_MARGIN = 0.05
export BVTX_SHIFT_SETUP_MARGIN = 0
export BVTX_SHIFT_HOLD_MARGIN = 0.1

# routing
# ECO of the routed design on sign-off's parasitics. The margins cover the nets that the
# ECO itself routes again.
export BVTX_ROUTED_SETUP_MARGIN = 0.03
# weak drivers of long nets on paths within this window are sized or buffered first
export BVTX_ROUTED_SETUP_WINDOW = 0.30
export BVTX_ROUTED_HOLD_MARGIN = 0.03
# in shift, scan inputs and pins that a port feeds get a delay cell under this hold
export BVTX_SCAN_HOLD_MARGIN = 0.10
# The clock tree's buffers are sized on the routed wires until the skew over every clk
# register is at most this at the slow corner (flow/clock_skew_eco.tcl); the release
# target is 0.40 ns, and the rest covers the nets routed again and sign-off's reading.
export BVTX_ROUTED_SKEW_TARGET = 0.30
export BVTX_ROUTED_CLOCK_SLEW = 0.20
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/routing_layers.tcl
# antennas are repaired in post_grt.tcl, with a ratio margin
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_grt.tcl
export POST_FILLCELL_TCL = $(FLOW_DIR)/supply_connect.tcl
