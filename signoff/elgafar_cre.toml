include = ["signoff/elgafar_cre.limits.toml", "signoff/elgafar_cre.common.toml", "signoff/elgafar_cre.modes.toml"]
name = "elgafar_cre-$rev"
design = "design.json"
patience = 3

[vars]
rev = "base"

[files]
synth = "build/synth/$rev/elgafar_cre.v"
def = "build/orfs/results/ihp-sg13g2/elgafar_cre/$rev/6_final.def"
gds = "build/orfs/results/ihp-sg13g2/elgafar_cre/$rev/6_final.gds"

