# the partition, hardened once and placed eight times
[[macro]]
name = "pwe_port"
lef = "build/flow/pwe_port/pwe_port.lef"
lib = { slow = "build/flow/pwe_port/pwe_port_SS.lib", typical = "build/flow/pwe_port/pwe_port_TT.lib", fast = "build/flow/pwe_port/pwe_port_FF.lib" }
gds = "build/flow/pwe_port/6_final.gds"
