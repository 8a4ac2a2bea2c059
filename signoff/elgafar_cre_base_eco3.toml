# The ECO 3 revision keeps the crossings and modes of the ECO 2 revisions
include = ["signoff/elgafar_cre.limits.toml", "signoff/elgafar_cre_eco2.common.toml", "signoff/elgafar_cre_eco2.modes.toml"]
name = "elgafar_cre-$rev"
design = "eco/base-eco3.json"
# Every check's time-out three times the default, for a block of this
# size. A patience of 8 was tried (run 028): it does not raise the
# fixed 20 s CPU limit of each mutant's equivalence proof
patience = 3

[vars]
rev = "base-eco3"

# The ECO 3 revision is synthesized and laid out anew from the ECO 3 RTL
# by the flow of the low-power revisions
[files]
synth = "build/synth/$rev/elgafar_cre.v"
def = "build/orfs/results/ihp-sg13g2/elgafar_cre/$rev/6_final.def"
gds = "build/orfs/results/ihp-sg13g2/elgafar_cre/$rev/6_final.gds"

# A new layout in the outline, pins and pin order of release 1.2
[frozen]
start = "build/orfs/results/ihp-sg13g2/elgafar_cre/base-spare/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the ECO 3 revision is synthesized, placed and routed anew; the chip slot keeps the outline, pins and pin order of release 1.2"

# Workload power no higher than release 1.2's base spare (33.0 mW), the bound
# of the low-power revisions
[[goal]]
figure = "power_mw"
max = 33.0

# Rollback at the latest point of a checkpoint, snapshot 40 cycles after
# the request: every sample replayed
[[goal]]
figure = "bench_max_late_rollback_lost_samples"
max = 0

# Matching writes injected after a cancel has reached the core
[[goal]]
figure = "bench_max_injections_after_cancel"
max = 0
