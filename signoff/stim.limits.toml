# stim.limits.toml -- specification limits of the stim level

kind = "block"
kit  = "sky130hd"

# Planned size is about 34,000 cells; the bar is twice that.
cells = 68000

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

[timing]
# Longest bound on a clock-domain crossing or an asynchronous input: one core period.
max_delay_ns = 12.8

# Clocks. Setup uncertainty is 3% of the period, hold uncertainty 50 ps.
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 12.8
uncertainty_ns = [0.05, 0.384]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

# Port budgets. The first entry that matches a port and mode binds each key.
[[timing.port]]
name       = "scan_*"
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name      = "row_*"
modes     = ["func"]
input_ns  = [0.0, 6.4]
output_ns = [0.0, 6.4]

[[timing.port]]
name      = "pat_*"
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = "rb_*"
modes     = ["func"]
input_ns  = [0.0, 5.8]
output_ns = [0.0, 5.8]

[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# Signals on met1 to met4. Supply may use met5, where the chip grid's straps cross the block.
[routing]
top_layer = "met4"

[limits]
ir_drop_pct = 3.0

# Static IR drop assumes 5 mW for each SRAM.
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

# A drop period's 256 beats leave within 264 cycles, pat_ready held high.
[[goal]]
figure = "bench_drop_cycles"
max    = 264

# Drop start to first pattern beat, pat_ready held high.
[[goal]]
figure = "bench_first_beat_cycles"
max    = 9

# Outline at RTL freeze: 46% starting utilization of 289,470 um2 of standard cells
# and 1,613,405 um2 of SRAM gives a 4.137 mm2 core near 1.5:1, and 5.5 um margins
# bring the die to about 4.183 mm2. The bar leaves room for row and site rounding.
[[goal]]
figure = "die_area_um2"
max    = 4190000
