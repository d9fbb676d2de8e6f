# Zoom channelizer: limits from the statement of work (IHP SG13G2, flat block)
kind = "block"
kit = "ihp-sg13g2"

# planned size: the first synthesis of the full RTL gave about 47,000 logic
# cells at HB_TAPS = 7, the setting nearest the estimate of 32,000
cells = 47000

[limits]
# 2% per rail at 1.25 times peak-workload power is 1.6% at the workload's own power
ir_drop_pct = 1.6

[timing]
# longest bound on a crossing between clk_fabric and clk_sample, or on an asynchronous input
max_delay_ns = 7.5

# sample clock, 133 MHz
[[timing.clock]]
name = "clk_sample"
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.226]

# fabric clock, 50 MHz, asynchronous to clk_sample
[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift, 25 MHz in both domains
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# every port: outside driver and load
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# down-converter input, west edge
[[timing.port]]
name = "ddc_*"
modes = ["func"]
input_ns = [0.0, 3.7]
against = "mean"

# output stream to the spectrometer, east edge
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
against = "mean"

# AHB-Lite control, north edge
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
against = "mean"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# peak workload: one decimated pair every 256 sample clocks, none lost
[[goal]]
figure = "bench_output_interval_cycles"
max = 256

[[goal]]
figure = "bench_lost_samples"
max = 0

# outline fixed at RTL freeze: 1.6:1 core at 53% utilization,
# die 2,402.88 x 1,523.34 um
[[goal]]
figure = "die_area_um2"
min = 3655000
max = 3665000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.55
max = 1.65

# the chip grid lands only on six TopMetal2 taps per rail, three on the
# north edge and three on the south, at a sixth, a half and five sixths of
# the die width
[power]
sources.VDD = [["TopMetal2", 400.48, 7.74], ["TopMetal2", 1201.44, 7.74], ["TopMetal2", 2002.40, 7.74], ["TopMetal2", 400.48, 1515.60], ["TopMetal2", 1201.44, 1515.60], ["TopMetal2", 2002.40, 1515.60]]
sources.VSS = [["TopMetal2", 400.48, 20.74], ["TopMetal2", 1201.44, 20.74], ["TopMetal2", 2002.40, 20.74], ["TopMetal2", 400.48, 1502.60], ["TopMetal2", 1201.44, 1502.60], ["TopMetal2", 2002.40, 1502.60]]
