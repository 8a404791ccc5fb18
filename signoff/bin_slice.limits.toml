# Bin slice partition: limits from the specification
kind = "block"
kit = "asap7"

# planned 24,000 cells; the ceiling is twice that
cells = 48000

[limits]
# the slice's share of the 3% per rail
ir_drop_pct = 0.5

[routing]
top_layer = "M5"

[power]
macro_mw = { fakeram_256x64 = 4.0, fakeregfile_128x64 = 3.0 }

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# Outline at 54% utilisation: standard cells of the scan netlist at the
# floorplan (6,025 um2) over the area left beside the SRAMs (RTL freeze,
# window 32): 155.52 x 97.2 um
[[goal]]
figure = "die_area_um2"
max = 15117
