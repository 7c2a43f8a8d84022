# =============================================================================
# config.mk  OpenROAD-flow-scripts settings for sao_engine
# =============================================================================

SAO_ROOT := $(realpath $(dir $(DESIGN_CONFIG))/..)
SAO_FLOW := $(SAO_ROOT)/flow
FAKERAM   = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef

export PLATFORM    = asap7
export DESIGN_NAME = sao_engine
export SAO_ROOT

# =============================================================================
# Design
# =============================================================================

export VERILOG_FILES ?= $(SAO_ROOT)/rtl/sao_pkg.sv \
                        $(filter-out %/sao_pkg.sv,$(sort $(wildcard $(SAO_ROOT)/rtl/*.sv)))
export SDC_FILE       = $(SAO_ROOT)/constraints/sao_engine.sdc
export SAO_SDC_FILE   = $(SDC_FILE)
export SDC_MODE       = flow

export ADDITIONAL_LEFS = $(FAKERAM)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# =============================================================================
# Libraries and corners
# =============================================================================

# LVT gives the flops and the clock tree, SLVT is for repair only
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# =============================================================================
# Synthesis
# =============================================================================

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 941

# =============================================================================
# Floorplan
# =============================================================================

# The outline was sized from the netlist at 48% and is frozen with the RTL
export PRE_FLOORPLAN_TCL  = $(SAO_FLOW)/floorplan_outline.tcl
export DIE_AREA           = 0 0 382.860 191.430
export CORE_AREA          = 1.080 1.080 381.780 190.350
export SAO_UTILIZATION    = 48
export SAO_DIE_MARGIN     = 1.08
export FOOTPRINT_TCL      = $(SAO_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(SAO_FLOW)/post_floorplan.tcl

export MACRO_PLACEMENT_TCL  = $(SAO_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(SAO_FLOW)/macro_keepouts.tcl
export SAO_MACRO_CHANNEL    = 12
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2

export TAPCELL_TCL  = $(SAO_FLOW)/tapcell.tcl
export PDN_TCL      = $(SAO_FLOW)/pdn.tcl
export POST_PDN_TCL = $(SAO_FLOW)/post_pdn.tcl

# =============================================================================
# Placement
# =============================================================================

export LAYER_PARASITICS_FILE = $(SAO_FLOW)/layer_rc.tcl
export PLACE_DENSITY         = 0.60
export GPL_TIMING_DRIVEN     = 1
export POST_GLOBAL_PLACE_TCL = $(SAO_FLOW)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(SAO_FLOW)/post_detail_place.tcl
export HOLD_SLACK_MARGIN     = 10
# Global-route timing of run 6, with the layer RC of layer_rc.tcl, read
# the worst paths up to 8 ps better than its sign-off extraction
export SETUP_SLACK_MARGIN    = 10

# =============================================================================
# Clock tree and routing
# =============================================================================

export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL            = $(SAO_FLOW)/pre_cts.tcl
export POST_CTS_TCL           = $(SAO_FLOW)/post_cts.tcl
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export POST_GLOBAL_ROUTE_TCL  = $(SAO_FLOW)/post_global_route.tcl
# Sample-port chains ahead of the mean by more than this get a stage
export SAO_GRT_PORT_SKEW      = 20
