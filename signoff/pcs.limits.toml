# ----------------------------------------------------------------------------
# pcs.limits.toml
# Specification limits of the segmentation engine
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                      # ceiling, twice the 50,000-cell estimate

[limits]
ir_drop_pct = 3.0                   # per rail

[routing]
top_layer        = "M7"             # M8 and M9 belong to the chip grid
top_supply_layer = "M7"

[timing]
max_delay_ns = 1.176                # clock crossings and asynchronous inputs

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name           = ["core_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["hclk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.075]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# points in, decoder abuts the west edge
[[timing.port]]
name      = ["pts_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

# label and descriptor streams, fabric across a channel
[[timing.port]]
name      = ["lbl_*", "dsc_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]

# control, with hresetn released on hclk
[[timing.port]]
name      = ["ahb_*", "irq", "hresetn"]
modes     = ["func", "shift"]
input_ns  = [0.0, 1.250]
output_ns = [0.0, 1.250]

# scan shift
[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_256x32 = 1.0, fakeregfile_64x64 = 1.0 }

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_cycles_per_column"  # FIGURE cycles_per_column of the workload run
max    = 400

# Outline of the frozen netlist at 56 % utilization, 3:2, long side east-west
[[goal]]
figure = "die_area_um2"
max    = 60190

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.497
max    = 1.503
