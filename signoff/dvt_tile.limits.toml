# Mahanadi-DVT intersection tile: limits from the specification
kind = "block"
kit = "asap7"
cells = 48000                      # twice the planned 24,000 cells a tile

[limits]
ir_drop_pct = 0.3                  # the tile's share of the 2% per rail; the top has 1.7

[routing]
top_layer = "M5"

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

# outline: the routed tile at the specification's 58% utilization, about 1:2
# (2,607 um2 of routed cells over 58% is a 4,494 um2 core; with the ring of
# the outer rails about 4,810 um2 of die)
[[goal]]
figure = "die_area_um2"
max = 4850
