# Power and IR drop with the memory BIST run as the workload. The rest is the
# top's configuration; run it with --only power,ir and its own --out.
include = ["signoff/xchg_top.toml"]

[power]
workload = "test=bist,seed=5"
mode = "bist"
