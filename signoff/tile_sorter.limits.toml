# Tile-bin sorter, top level: limits from the specification
kind = "block"
kit = "asap7"

# planned 16,000 cells of top logic; the ceiling is twice that
cells = 32000

[limits]
# 3% per rail in all, shared as 2.5% for the top and 0.5% inside a slice
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# Port budgets in functional mode
[[timing.port]]
name = ["tess*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["drain_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Port budgets in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Eight appends per cycle in the workload run
[[goal]]
figure = "bench_appends_per_cycle"
min = 7.92

# Outline at 54% utilisation, on the slice's basis: standard cells of the scan
# netlist at the floorplan (7,938 um2) over the spine and six channels, with
# the frozen slice outline (RTL freeze, window 32): 634.18 x 214.38 um, a
# spine of 74 rows
[[goal]]
figure = "die_area_um2"
max = 135955
