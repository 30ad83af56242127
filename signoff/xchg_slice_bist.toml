# Power and IR drop with the memory BIST run as the workload. The rest is the
# slice's configuration; run it with --only power,ir and its own --out.
include = ["signoff/xchg_slice.toml"]

[power]
workload = "test=bist,seed=5"
mode = "bist"
