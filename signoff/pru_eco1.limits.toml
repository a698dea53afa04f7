kind = "block"
kit = "sky130hd"
cells = 78000

[timing]
max_delay_ns = 13.333

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_rx"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.0]

[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 9.0]
against = "pin"

[[timing.port]]
name = "mo_ready"
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "mo_*"
modes = ["func"]
output_ns = [0.0, 5.3]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 8.3]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[limits]
ir_drop_pct = 3

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[[goal]]
figure = "bench_gate_rate_pct"
min = 100

[[goal]]
figure = "bench_burst_latency_cycles"
max = 36

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.485
max = 1.515

[[goal]]
figure = "die_area_um2"
min = 5300000
max = 5380000
