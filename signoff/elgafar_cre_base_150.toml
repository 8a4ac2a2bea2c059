include = ["signoff/elgafar_cre.limits.toml", "signoff/elgafar_cre.common.toml", "signoff/elgafar_cre_150.modes.toml"]
name = "elgafar_cre-$rev"
design = "eco/base-150.json"
patience = 3

[vars]
rev = "base-150"

# The grade is synthesized anew from the ECO 1 RTL at 150 MHz
[files]
synth = "build/synth/$rev/elgafar_cre.v"
def = "build/orfs/results/ihp-sg13g2/elgafar_cre/$rev/6_final.def"
gds = "build/orfs/results/ihp-sg13g2/elgafar_cre/$rev/6_final.gds"

# A new layout in the outline, pins and pin order of release 1.2
[frozen]
start = "build/orfs/results/ihp-sg13g2/elgafar_cre/base-spare/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the 150 MHz grade is synthesized, placed and routed anew; the chip slot keeps the outline, pins and pin order of release 1.2"

# The grade's core clock: 150 MHz, 20/3 ns
[[goal]]
figure = "period_ns"
max = 6.667

# Rollback at the latest point of a checkpoint, snapshot 40 cycles after
# the request: every sample replayed
[[goal]]
figure = "bench_max_late_rollback_lost_samples"
max = 0

# Matching writes injected after a cancel has reached the core
[[goal]]
figure = "bench_max_injections_after_cancel"
max = 0
