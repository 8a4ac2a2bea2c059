include = ["signoff/elgafar_cre.limits.toml", "signoff/elgafar_cre.common.toml", "signoff/elgafar_cre.modes.toml"]
name = "elgafar_cre-$rev"
design = "eco/final.json"
patience = 3

[vars]
rev = "final"

[files]
synth = "build/synth/$rev/elgafar_cre.v"
def = "build/orfs/results/ihp-sg13g2/elgafar_cre/$rev/6_final.def"
gds = "build/orfs/results/ihp-sg13g2/elgafar_cre/$rev/6_final.gds"

# The final drop is placed and routed again in the outline of the routed
# base revision, with its pins in the same places and order
[frozen]
start = "build/orfs/results/ihp-sg13g2/elgafar_cre/base/6_final.def"
keep = ["pins", "pin_order", "outline"]

# Verify: last segment record to the commit decision, 512 / 2 decoders + 16
[[goal]]
figure = "bench_max_verify_cycles"
max = 272
