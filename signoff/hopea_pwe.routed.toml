# the partition, hardened once and placed eight times
[[macro]]
name = "pwe_port"
lef = "$port/pwe_port.lef"
lib = { slow = "$port/pwe_port_SS.lib", typical = "$port/pwe_port_TT.lib", fast = "$port/pwe_port_FF.lib" }
gds = "$port/6_final.gds"

# The reset scheme stops at the partition pins, so the partition's own run checks the pclk synchroniser behind them.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_port*.rst_n"]
reason = "each partition takes the raw rst_n and releases it into its pclk through a two-flop reset synchroniser of its own"
