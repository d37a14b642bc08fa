include = ["signoff/dvt_top.limits.toml", "signoff/dvt_top.bumps.toml"]
design = "design.json"

# the top holds eight hardened tiles and ten SRAMs, and its decks and gate-level
# runs take several times a plain block's
patience = 4

# clk_axi is clk divided by two outside the block with rising edges aligned, and the
# two are timed together as synchronous clocks
related_clocks = [["clk", "clk_axi"]]

# The top's outline derived from its content (specification, "Floorplan"), inside the
# locked goal of 74,500 um2
[[goal]]
figure = "die_area_um2"
max = 65000

[files]
synth = "build/dvt_top/results/asap7/dvt_top/base/1_2_yosys.v"
odb = "build/dvt_top/results/asap7/dvt_top/eco/6_final.odb"
gds = "build/dvt_top/results/asap7/dvt_top/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dvt_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dvt_top/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# the hardened intersection tile; views written from the tile's own database by make top-tile-views
[[macro]]
name = "dvt_tile"
lef = "build/dvt_top/views/dvt_tile.lef"
lib = { slow = "build/dvt_top/views/dvt_tile_slow.lib", typical = "build/dvt_top/views/dvt_tile_typical.lib", fast = "build/dvt_top/views/dvt_tile_fast.lib" }
gds = "build/dvt_tile/results/asap7/dvt_tile/base/6_final.gds"

# Ports that the specification's limits leave open. The scan chains take 40% of their
# clock's period at each end, as the functional ports on the tiles' channels do; in shift
# every port keeps 2 ns of the 5 ns period; the clock, reset and test pins come from the
# same kind of neighbour as the functional ports.
[[timing.port]]
name = ["scan_in[16]", "scan_out[16]"]
modes = ["func"]
input_ns = [0.0, 0.712]
output_ns = [0.0, 0.712]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

[[timing.port]]
name = ["trk_*", "tag_*", "s_axi_*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["clk", "clk_axi", "rst_n", "s_axi_aresetn", "scan_en", "scan_mode", "scan_in*", "scan_out*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Scan is stitched into the placed top: the flops' scan inputs, the chains'
# ends at scan_out, the tiles' scan inputs and the test enables. Functional
# comparisons hold both test controls low, as the tester does in functional
# operation, and the tiles' scan inputs at the RTL's 0, since a tile reads
# them only while scan_en is high.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches seventeen chains after global placement, sixteen of them through the tile row; in the RTL scan_in is unread, scan_out is tied low and every tile's scan_in is tied low"

# Bit 0 of both AXI4-Lite responses is 0 in every response: the slave answers only
# OKAY (00) and SLVERR (10).
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "OKAY and SLVERR both have bit 0 clear, and the slave gives no other response"

# No writable register has a bit above 14 (COS_CUT is the widest, [14:0]), so the
# upper write data and its strobes are read by nothing.
[[allow]]
what = "unread_input"
names = ["s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "no writable register has bits above 14, so write data bits 31 to 15 and the strobes of bytes 2 and 3 have nothing to write"

# Resets: each pin is asynchronous and passes a three-flop synchronizer in its own
# domain, assertion and release alike.
[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain by dvt_reset_sync"

# Faults of the project's own checks (make check-own). Each check reads both
# levels, so every one stands here, with the large built files that it reads.
[[fault]]
patch = "tests/faults/four_state_clear_without_reset.patch"
command = "make check-four-state"
says = "unknown: tag_valid"
needs = ["build/dvt_top/results/asap7/dvt_top/base/1_2_yosys.v", "build/dvt_tile/results/asap7/dvt_tile/base/1_2_yosys.v"]

[[fault]]
name = "scan_enable_open"
build = "openroad -exit -no_init -threads 1 tests/faults/scan_enable_open.tcl"
command = "make check-scan"
says = "the pattern never reaches scan_out"
needs = ["build/dvt_tile/results/asap7/dvt_tile/base/6_final.odb", "build/dvt_top/results/asap7/dvt_top/eco/6_final.odb"]

[[fault]]
name = "clock_leaf_weakened"
build = "openroad -exit -no_init -threads 1 tests/faults/clock_leaf_weakened.tcl"
command = "make check-clock"
says = "FAIL  clk skew"
needs = ["build/dvt_tile/results/asap7/dvt_tile/base/6_final.odb", "build/dvt_tile/results/asap7/dvt_tile/base/6_final.spef",
         "build/dvt_top/results/asap7/dvt_top/eco/6_final.odb", "build/dvt_top/results/asap7/dvt_top/eco/6_final.spef",
         "build/dvt_top/views/dvt_tile_slow.lib", "build/dvt_top/views/dvt_tile_fast.lib"]

[[fault]]
name = "sram_clock_late"
build = "openroad -exit -no_init -threads 1 tests/faults/sram_clock_late.tcl"
command = "make check-clock"
says = "FAIL  sram"
needs = ["build/dvt_tile/results/asap7/dvt_tile/base/6_final.odb", "build/dvt_tile/results/asap7/dvt_tile/base/6_final.spef",
         "build/dvt_top/results/asap7/dvt_top/eco/6_final.odb", "build/dvt_top/results/asap7/dvt_top/eco/6_final.spef",
         "build/dvt_top/views/dvt_tile_slow.lib", "build/dvt_top/views/dvt_tile_fast.lib"]

[[fault]]
name = "tile_clock_late"
build = "openroad -exit -no_init -threads 1 tests/faults/tile_clock_late.tcl"
command = "make check-clock CHECK_MODES=func"
says = "FAIL  clk u_tile_3 to u_tile_4"
needs = ["build/dvt_tile/results/asap7/dvt_tile/base/6_final.odb", "build/dvt_tile/results/asap7/dvt_tile/base/6_final.spef",
         "build/dvt_top/results/asap7/dvt_top/eco/6_final.odb", "build/dvt_top/results/asap7/dvt_top/eco/6_final.spef",
         "build/dvt_top/views/dvt_tile_slow.lib", "build/dvt_top/views/dvt_tile_fast.lib"]

[[fault]]
name = "tile_hold_buffers_added"
build = "openroad -exit -no_init -threads 1 tests/faults/tile_hold_buffers_added.tcl"
command = "make check-hold-buffers"
says = "FAIL  hold_buffers"
needs = ["build/dvt_tile/results/asap7/dvt_tile/base/6_final.odb", "build/dvt_top/results/asap7/dvt_top/eco/6_final.odb"]

[[fault]]
name = "tile_overfilled"
build = "openroad -exit -no_init -threads 1 tests/faults/tile_overfilled.tcl"
command = "make check-utilization"
says = "FAIL  utilization"
needs = ["build/dvt_tile/results/asap7/dvt_tile/base/6_final.odb", "build/dvt_top/results/asap7/dvt_top/eco/6_final.odb"]

[[fault]]
name = "channel_widened"
build = "openroad -exit -no_init -threads 1 tests/faults/channel_widened.tcl"
command = "make check-utilization"
says = "FAIL  u_tile_3 to u_tile_4 channel"
needs = ["build/dvt_tile/results/asap7/dvt_tile/base/6_final.odb", "build/dvt_top/results/asap7/dvt_top/eco/6_final.odb"]

[[fault]]
name = "tile_slvt_swap"
build = "openroad -exit -no_init -threads 1 tests/faults/tile_slvt_swap.tcl"
command = "make check-vt"
says = "FAIL  slvt"
needs = ["build/dvt_tile/results/asap7/dvt_tile/base/6_final.odb", "build/dvt_top/results/asap7/dvt_top/eco/6_final.odb"]

[[fault]]
name = "channel_detour"
build = "tclsh tests/faults/channel_detour.tcl"
command = "make check-flat-timing"
says = "FAIL  u_tile_3 to u_tile_4 setup"
needs = ["build/dvt_tile/results/asap7/dvt_tile/base/6_final.v", "build/dvt_tile/results/asap7/dvt_tile/base/6_final.spef",
         "build/dvt_top/results/asap7/dvt_top/eco/6_final.v", "build/dvt_top/results/asap7/dvt_top/eco/6_final.spef"]

[[fault]]
name = "view_setup_optimistic"
build = "tclsh tests/faults/view_setup_optimistic.tcl"
command = "make check-view-timing CHECK_CORNERS=slow CHECK_MODES=func"
says = "FAIL  top to u_tile_0 setup"
needs = ["build/dvt_tile/results/asap7/dvt_tile/base/6_final.v", "build/dvt_tile/results/asap7/dvt_tile/base/6_final.spef",
         "build/dvt_top/results/asap7/dvt_top/eco/6_final.v", "build/dvt_top/results/asap7/dvt_top/eco/6_final.spef",
         "build/dvt_top/views/dvt_tile_slow.lib"]

# The hand-off's text views, committed in handoff/ by make handoff-commit,
# against the ones make handoff has just built
[[rebuilt]]
committed = "handoff/dvt_top/*.lef"
built = "build/handoff/dvt_top/*.lef"

[[rebuilt]]
committed = "handoff/dvt_top/*.lib"
built = "build/handoff/dvt_top/*.lib"

[[rebuilt]]
committed = "handoff/dvt_top/*_func_*.sdc"
built = "build/handoff/dvt_top/*_func_*.sdc"

[[rebuilt]]
committed = "handoff/dvt_top/*_shift_*.sdc"
built = "build/handoff/dvt_top/*_shift_*.sdc"

[[rebuilt]]
committed = "handoff/dvt_top/*_pin_order.txt"
built = "build/handoff/dvt_top/*_pin_order.txt"
