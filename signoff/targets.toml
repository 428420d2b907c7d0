# Limits of the project's own checks, as the specification states them
# (Hopea-PWE requirements, item 4).

[utilisation]
partition_pct = 58.0
top_pct = 54.0

[channel]
max_width_um = 12.0

[slvt]
max_share_pct = 25.0

[clock.core_clk]
skew_ns = 0.100
insertion_ns = 0.595

[clock.pclk]
skew_ns = 0.080
insertion_ns = 0.595

[lane]
window_ns = 0.070

[floorplan]
pclk_beside_um = 0.912
