# Mahanadi-DVT top: limits from the specification
kind = "block"
kit = "asap7"
cells = 34000                      # twice the top's own planned 17,000 cells

[limits]
ir_drop_pct = 1.7                  # the top's share of the 2% per rail; the tile has 0.3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM at full rate, for the static drop
[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.0

# AXI4-Lite clock, the core clock divided by two
[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 1.782
uncertainty_ns = [0.008, 0.027]

# core clock, functional
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.891
uncertainty_ns = [0.008, 0.027]

# scan shift at 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# track input from the track-jet finder
[[timing.port]]
name = ["trk_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

# tag output
[[timing.port]]
name = ["tag_*"]
modes = ["func"]
output_ns = [0.0, 0.360]

# AXI4-Lite, against clk_axi
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

# neighbouring blocks drive and load the functional ports in every mode
[[timing.port]]
name = ["trk_*", "tag_*", "s_axi_*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# a full event of 12 jets of 16 tracks, first track read to last tag
[[goal]]
figure = "bench_event_cycles"
max = 504

# one jet alone, first track read out of the event buffer to its tag
[[goal]]
figure = "bench_jet_latency_cycles"
max = 96

# outline: eight tiles at their 58% outline in one row with 5 um channels, the
# event buffers west, the banks east and the strip for the clock and AXI4-Lite
# south, as the floorplan plans them
[[goal]]
figure = "die_area_um2"
max = 74500
