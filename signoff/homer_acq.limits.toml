# Homer-ACQ limits

kind = "block"
kit = "asap7"

# Planned size: about 50,000 placed cells, held at twice that
cells = 100000

# Core clock, 1.125 GHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

# AXI4-Lite clock, core clock divided by two
[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.778
uncertainty_ns = [0.008, 0.027]

# Scan shift, 200 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Sample bus and dispersion ready, from the abutting equalizer
[[timing.port]]
name = ["smp_*", "disp_ready"]
modes = ["func"]
input_ns = [0.0, 0.355]

# Dispersion command to the equalizer
[[timing.port]]
name = ["disp_valid", "disp_value*"]
modes = ["func"]
output_ns = [0.0, 0.400]

# Result port and interrupt, across the die
[[timing.port]]
name = ["res_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# AXI4-Lite, on the divided clock
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

# Resets and clock phase, half a period of their clock
[[timing.port]]
name = ["core_rst_n", "axi_rst_n", "axi_phase"]
modes = ["func"]
input_pct = [0, 50]

# Every port in every mode, scan included
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[limits]
ir_drop_pct = 2.0

# Signals on M1 to M7, supplies up to M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM taken as active at 4 mW
[power]
macro_mw.fakeram_256x128 = 4.0

# One hypothesis in 1,152 cycles plus four passes of 2,048 / LANES
[[goal]]
figure = "hypothesis_cycles_over_budget"
value = "bench_hypothesis_cycles - (1152 + 8192 / bench_lanes)"
max = 0

# Outline fixed at RTL freeze: 53% starting utilization, 1.4 high to 1 wide
[[goal]]
figure = "die_area_um2"
max = 32721.0

[[goal]]
figure = "die_aspect_ratio"
value = "die_height_um / die_width_um"
min = 1.39
max = 1.41
