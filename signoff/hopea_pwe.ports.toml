# the partition by its ports alone, for an early run before its views are built
[[macro]]
name = "pwe_port"
