include = ["signoff/elgafar_cre.limits.toml", "signoff/elgafar_cre.common.toml", "signoff/elgafar_cre.modes.toml"]
name = "elgafar_cre-$rev"
design = "eco/base-eco1.json"
patience = 3

[vars]
rev = "base-spare"

# The spare revision carries the ECO 1 RTL, whose synthesized netlist is
# its reference
[files]
synth = "build/synth/base-eco1/elgafar_cre.v"
def = "build/orfs/results/ihp-sg13g2/elgafar_cre/$rev/6_final.def"
gds = "build/orfs/results/ihp-sg13g2/elgafar_cre/$rev/6_final.gds"

# Spare cell islands on the routed base ECO 1 revision of release 1.1
[frozen]
start = "build/orfs/results/ihp-sg13g2/elgafar_cre/base-eco1/6_final.def"
keep = ["netlist", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "the spare cells and their tie nets are added in the fill and decap of the routed layout; every other cell, net, place and clock tree stays as signed off in release 1.1"

# Rollback at the latest point of a checkpoint, snapshot 40 cycles after
# the request: every sample replayed
[[goal]]
figure = "bench_max_late_rollback_lost_samples"
max = 0

# Matching writes injected after a cancel has reached the core
[[goal]]
figure = "bench_max_injections_after_cancel"
max = 0
