include = ["signoff/elgafar_cre.limits.toml", "signoff/elgafar_cre.common.toml", "signoff/elgafar_cre.modes.toml"]
name = "elgafar_cre-$rev"
design = "eco/final-eco1.json"
patience = 3

[vars]
rev = "final-eco1"

# The synthesized ECO RTL is the reference of the ECO netlist
[files]
synth = "build/synth/$rev/elgafar_cre.v"
def = "build/orfs/results/ihp-sg13g2/elgafar_cre/$rev/6_final.def"
gds = "build/orfs/results/ihp-sg13g2/elgafar_cre/$rev/6_final.gds"

# Functional ECO on the routed final revision of release 1.0
[frozen]
start = "build/orfs/results/ihp-sg13g2/elgafar_cre/final/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # Registers that the fix adds, each on a leaf net of its clock's tree
    "u_cdc.control_holding[122]$_DFFE_PP_", "u_cdc.inject_cancel$_DFF_PP0_",
    "u_ring.pending[3]$_DFF_PP1_",
    # Gates that drove only the rewired endpoints, removed by the edit step
    # (its list of removed cells, eco1_removed.txt in the results folder)
    "_17692_", "_17693_", "_21028_", "_21029_", "_21030_", "_21031_", "_21032_", "_21033_",
    "_21034_", "_21035_", "_21036_", "_21037_", "_21038_", "_28458_", "_28459_",
    "rebuffer4133", "rebuffer4357"
]
reason = "functional ECO: the three new registers of the INJECT cancel join the clock trees, and the gates of the old next-state logic of the changed registers are removed once nothing reads them; spacer cells taken out for the new cells are not compared"

# Verify: last segment record to the commit decision, 512 / 2 decoders + 16
[[goal]]
figure = "bench_max_verify_cycles"
max = 272

# Rollback at the latest point of a checkpoint, snapshot 40 cycles after
# the request: every sample replayed
[[goal]]
figure = "bench_max_late_rollback_lost_samples"
max = 0

# Matching writes injected after a cancel has reached the core
[[goal]]
figure = "bench_max_injections_after_cancel"
max = 0
