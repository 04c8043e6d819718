export DESIGN_NAME = mrc_fill
export DESIGN_NICKNAME = mrc_fill
export PLATFORM = ihp-sg13g2

FILL_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(FILL_FLOW_DIR)/../..)

# SOURCES
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.v)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/fill/*.v))
export SDC_FILE = $(PROJECT_DIR)/constraints/mrc_fill/func.sdc
export FILL_SDC = $(SDC_FILE)
ifneq ($(LANES),)
export VERILOG_TOP_PARAMS = LANES $(LANES)
endif

# SRAM AND CELL VIEWS
# Synthesis, repair, the views and sign-off time the standard cells with the kit's own Liberty
# (revision 0.1.4) at every corner, in place of the platform's copies of revision 0.1.3.
SRAM_CELL = RM_IHPSG13_1P_64x64_c2_bm_bist
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_STDCELL_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM_CELL).lef
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM_CELL).gds
export SLOW_LIB_FILES = $(KIT_STDCELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM_CELL)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(KIT_STDCELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM_CELL)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(KIT_STDCELL_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_VIEWS)/lib/$(SRAM_CELL)_typ_1p20V_25C.lib
export LIB_FILES = $(TYP_LIB_FILES)
export CORNERS ?= slow fast

# SYNTHESIS
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0

# FLOORPLAN
# The width leaves 15 um on each side inside the chip's core of 1,733.76 um (plan, Outline at RTL
# freeze), and the two SRAM columns leave 124.96 um of the core to the three corridors.
export DIE_AREA = 0 0 1703.52 700
export CORE_AREA = 4.80 7.56 1698.72 695.52
export MAKE_TRACKS = $(FILL_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FILL_FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FILL_FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FILL_FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(FILL_FLOW_DIR)/rows.tcl
export PDN_TCL = $(FILL_FLOW_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
# Every repair leaves a fifth of the slew and capacitance limits, because the SRAM pins (0.6 ns,
# 0.064 pF) were missed again after the incremental routes at the end of global routing.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FILL_FLOW_DIR)/pin_registers.tcl
export PRE_IO_PLACEMENT_TCL = $(FILL_FLOW_DIR)/pins.tcl
export IO_PLACER_V = Metal2 Metal4
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FILL_FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FILL_FLOW_DIR)/ties.tcl

# CLOCK TREE
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FILL_FLOW_DIR)/post_cts.tcl
# The first root delay buffer comes off every path at the tree stage (post_cts.tcl, ROOT DELAY),
# and the final ECO takes out tree-stage lifts that the routes made late and lifts early subtrees
# again on its extraction of the routed database (clock_eco.tcl, from eco.tcl). Without
# them (run make_signoff_5) the partition's latest register read 1.850 ns on sign-off's
# extraction against its 1.8 ns share, and its spread 0.302 ns against 0.3 ns. Set either to 0
# to build without it.
export FILL_ROOT_TRIM ?= 1
export FILL_ROUTE_LIFT ?= 1
# Repair aims past zero, because extraction after detailed routing read setup about 0.1 ns worse
# than the estimate at global route.
export SETUP_SLACK_MARGIN = 0.15
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FILL_FLOW_DIR)/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FILL_FLOW_DIR)/post_grt.tcl
export PRE_DETAIL_ROUTE_TCL = $(FILL_FLOW_DIR)/decap.tcl
export POST_DETAIL_ROUTE_TCL = $(FILL_FLOW_DIR)/post_route.tcl

# FILL
# Decap goes in before detailed routing, so the fill after routing is plain: decap placed as
# fill broke the Metal1 spacing rule beside routed wires.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# ECO
# The final stage does not see FILL_CELLS, so the ECO ahead of the final report gets a copy.
export ECO_FILL_CELLS = $(FILL_CELLS)
export PRE_FINAL_REPORT_TCL = $(FILL_FLOW_DIR)/eco.tcl
