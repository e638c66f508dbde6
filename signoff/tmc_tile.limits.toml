# Fruiteater-TMC lane tile (hardened, 12 instances at the top): limits of the specification.
# Port budgets are the partition's own and are set by the top-level floorplan.
kind = "block"
kit = "asap7"
cells = 48000                      # planned-size setting: twice the tile estimate of 24,000 cells (synthesis may hold 1.5 times this)

[limits]
ir_drop_pct = 1                    # static IR drop per rail: the tile's share of 3%, tile pins to cells

[routing]
top_layer = "M6"                   # tiles route M1-M6; M7 over the tiles belongs to the top
top_supply_layer = "M6"

# Functional mode: core clock 1.042 GHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9596
uncertainty_ns = [0.010, 0.030]

# Scan shift mode: 100 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Outline frozen with the RTL: 85.704 x 92.376 um, the tile's cells at 60%
# utilization.
[[goal]]
figure = "die_area_um2"
max = 7920
