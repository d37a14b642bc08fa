# Top level on asap7, with the tiles as hardened blocks

DVT_ROOT := $(or $(DVT_ROOT),$(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..))
export TOP_FLOW_DIR := $(DVT_ROOT)/flow/dvt_top

export DESIGN_NAME = dvt_top
export DESIGN_NICKNAME = dvt_top
export PLATFORM = asap7

# Sources and constraints. The tile RTL is left out: its Liberty view makes
# it a black box.
export VERILOG_FILES = $(DVT_ROOT)/rtl/dvt_pkg.sv \
                       $(sort $(wildcard $(DVT_ROOT)/rtl/lib/*.sv)) \
                       $(sort $(wildcard $(DVT_ROOT)/rtl/top/*.sv))
export SYNTH_HDL_FRONTEND = slang
export TOP_SDC_DIR = $(DVT_ROOT)/constraints/dvt_top
export SDC_FILE = $(TOP_FLOW_DIR)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 891

# Hardened tile and SRAM views
TOP_VIEWS ?= $(DVT_ROOT)/build/dvt_top/views
export TILE_LEF = $(TOP_VIEWS)/dvt_tile.lef
export RAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export BANK_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
             $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(RAM_LEF) $(BANK_LEF) $(TILE_LEF)
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(TOP_VIEWS)/dvt_tile_slow.lib
export SYNTH_BLACKBOXES = dvt_tile

# Libraries: LVT first, so flops, clock gates and clock buffers are LVT.
# Synthesis maps at the slow corner; repair sees the slow and the fast one.
# The SRAM models are typical only and serve both corners.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(TOP_VIEWS)/dvt_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(TOP_VIEWS)/dvt_tile_fast.lib

# Synthesis
export SYNTH_SCRIPT = $(DVT_ROOT)/flow/scripts/synth.tcl
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_DONT_USE_CELLS = SDF* SDFL*
export SYNTH_CLOCK_GATE = ICGx1_ASAP7_75t_$(PRIMARY_VT_TAG) ENA:CLK:GCLK SE
# An enable shared by fewer than 16 flops keeps its mux. Several such groups
# sit at the far end of the row from their enable logic: behind a gate, the
# enable path would lose the gated branch's insertion, since the gate is
# clocked that much earlier than the registers.
export SYNTH_CLOCK_GATE_MIN_FLOPS = 16

# Floorplan: the die follows from the tile and SRAM outlines
TOP_PLAN = tclsh $(TOP_FLOW_DIR)/plan.tcl
export DIE_AREA = $(shell $(TOP_PLAN) die $(TILE_LEF) $(RAM_LEF) $(BANK_LEF) 2>/dev/null)
export CORE_AREA = $(shell $(TOP_PLAN) core $(TILE_LEF) $(RAM_LEF) $(BANK_LEF) 2>/dev/null)
export IO_CONSTRAINTS = $(TOP_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(DVT_ROOT)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/check_grid.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Scan: flops swapped after the floorplan, chains stitched after global
# placement. Chains 0 to 15 run on clk through the tile row, chain 16 on
# clk_axi.
export SCAN_FLOP_SWAP = DFFHQN SDFH
export SCAN_ENABLE_PORT = scan_en
export SCAN_ENABLE_PIN = SE
export SCAN_IN_PIN = SI
export SCAN_OUT_PIN = QN
export SCAN_CLOCK_GATE_CELLS = ICG*
export CLOCK_GATE_TEST_PIN = SE
export SCAN_TIE_CELLS = TIE*
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_TILE_CHAINS = 16
export SCAN_AXI_CHAIN = 16
export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_$(PRIMARY_VT_TAG)

# Placement
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/place_repair.tcl

# Clock tree: own H-tree and taps (clock_tree.tcl), the tree builder below
# the taps, then SRAM clocks, tap delays and repair (cts_repair.tcl). The
# constraints are read again after the tree (TOP_FLOW_SDC, since the flow
# has unset SDC_FILE by then), so that repair sees the port budgets from the
# mean clock arrival.
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/layer_rc.tcl
export TOP_FLOW_SDC = $(TOP_FLOW_DIR)/flow.sdc
export TILE_SLOW_LIB = $(TOP_VIEWS)/dvt_tile_slow.lib
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_$(PRIMARY_VT_TAG)
export CLOCK_TRUNK_BUFFER = BUFx12_ASAP7_75t_$(PRIMARY_VT_TAG)
export CLOCK_LEAF_BUFFER = BUFx12_ASAP7_75t_$(PRIMARY_VT_TAG)
export CLOCK_TAP_BUFFER = BUFx8_ASAP7_75t_$(PRIMARY_VT_TAG)
export CLOCK_ROOT_BUFFER = BUFx12_ASAP7_75t_$(PRIMARY_VT_TAG)
export CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG)
export CLOCK_SRAM_BUFFER = BUFx16f_ASAP7_75t_$(PRIMARY_VT_TAG)
# Head of each SRAM feed, beside the driver of the net that it taps: 1.2 fF
# of input, and the drive for the wire to the SRAM
export CLOCK_SRAM_HEAD_BUFFER = BUFx12_ASAP7_75t_$(PRIMARY_VT_TAG)
# Useful skew at the SRAMs, at the slow corner (specification, "SRAM clock
# skew")
export CLOCK_SRAM_EARLY = 70
# The lowest feed that lands this near the goal (ps) is taken
export CLOCK_SRAM_NEAR = 8
export CLOCK_AXI_LATENCY_LIMIT = 420
export CLOCK_AXI_LATENCY_MARGIN = 50

# Routing. The west-east control nets cross the die in the south strip, and
# by default the global router left them on M2: at 46 ohm/um one of the
# parser's event-number paths then missed setup by 13 ps. Resistance-aware
# layer assignment moves such nets to M4 and M6.
export ENABLE_RESISTANCE_AWARE = 1
export POST_GLOBAL_ROUTE_TCL = $(DVT_ROOT)/flow/scripts/connect_supplies.tcl
export POST_DETAIL_ROUTE_TCL = $(DVT_ROOT)/flow/scripts/connect_supplies.tcl

# Final: the tile's own GDS is merged in. The platform ships no layout for
# the SRAM models.
TILE_GDS ?= $(DVT_ROOT)/build/dvt_tile/results/asap7/dvt_tile/base/6_final.gds
export ADDITIONAL_GDS = $(TILE_GDS)
export GDS_ALLOW_EMPTY = fake.*

# M8 and M9 carry no resistance in the platform, which stops the power analysis
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl

# Repair after the tree and at global route. With no margins the routed top
# missed setup by 6.5 ps at SS and hold by 0.4 ps at FF on extracted
# parasitics. Aimed at 8 ps, hold on the routed top came out 9 ps lower at
# the scan and port paths of the west region, so repair aims 20 ps and 12 ps
# above zero.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 12

# Slew and capacitance repair aims 20% inside the limits: a 190 um wire that
# the placement estimate passed came out at 353 ps against 320 once
# extracted.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export TNS_END_PERCENT = 100

export OR_SEED = 1
