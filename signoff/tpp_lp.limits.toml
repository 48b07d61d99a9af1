# Wairoa-TPP tower builder, release 1.2: the function of release 1.1 at lower power, in the outline of 1.0; the targets of tpp_eco1 and the outline goal of tpp
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # twice the planned 31,000 placed cells

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "TopMetal1"        # TopMetal2 belongs to the chip grid
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.0             # elastic-buffer read data; Gray bits are bounded at 3.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.3167             # 120.24 MHz
uncertainty_ns = [0.05, 0.2495]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 6.23753            # 160.32 MHz
uncertainty_ns = [0.05, 0.18713]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz on all six clocks
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "lane*"
modes = ["func"]
input_ns = [0.3, 2.8]          # after rx_clkN at the pins
against = "pin"

[[timing.port]]
name = "out*"
modes = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "bx_zero"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_cycles_per_event"
max = 3.0

[[goal]]
figure = "bench_latency_cycles"
max = 21

[[goal]]
figure = "die_area_um2"        # outline at RTL freeze: 2111.04 x 1319.22 um, 1.6:1, 53% starting utilization
min = 2757000
max = 2785000

# Power on the workload run of the locked bench, over its traffic alone: the release falls by core
# cycle 11,213 (bx_zero at 400, one orbit of 10,692, at most 40 BX of offset) and the 4,000 events
# run to cycle 23,093 at the earliest, so the window holds cycles 11,423 to 22,845 at 8.3167 ns
[power]
workload = "test=workload"
from_ns = 95000
to_ns = 190000

# Release 1.2 draws at least 12% less in that window than its baseline, the 1.1 RTL on the new layout
# with no power measure (89.019 mW): the planned measures that have an activity model estimate
# 14.7 mW, and the bound leaves 3.7 mW of that for the cells that they add and for estimate error
[[goal]]
figure = "power_mw"
max = 78.0
