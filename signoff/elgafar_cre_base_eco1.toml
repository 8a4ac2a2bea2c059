include = ["signoff/elgafar_cre.limits.toml", "signoff/elgafar_cre.common.toml", "signoff/elgafar_cre.modes.toml"]
name = "elgafar_cre-$rev"
design = "eco/base-eco1.json"
patience = 3

[vars]
rev = "base-eco1"

# The synthesized ECO RTL is the reference of the ECO netlist
[files]
synth = "build/synth/$rev/elgafar_cre.v"
def = "build/orfs/results/ihp-sg13g2/elgafar_cre/$rev/6_final.def"
gds = "build/orfs/results/ihp-sg13g2/elgafar_cre/$rev/6_final.gds"

# Functional ECO on the routed base revision of release 1.0
[frozen]
start = "build/orfs/results/ihp-sg13g2/elgafar_cre/base/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # Registers that the fix adds, each on a leaf net of its clock's tree
    "u_cdc.control_holding[122]$_DFFE_PP_", "u_cdc.inject_cancel$_DFF_PP0_",
    "u_ring.pending[3]$_DFF_PP1_",
    # Gates that drove only the rewired endpoints, removed by the edit step
    # (its list of removed cells, eco1_removed.txt in the results folder)
    "_14994_", "_15005_", "_15006_", "_15007_", "_15008_", "_15009_", "_15010_", "_15011_",
    "_15012_", "_15013_", "_15014_", "_15015_", "_15016_", "_15017_", "_15018_", "_15019_",
    "_15020_", "_16673_", "_16674_", "_16685_", "_16686_", "_16690_", "_16691_", "_16692_",
    "_16693_", "_16697_", "_16698_", "_16699_", "_16961_", "_16962_", "_16967_", "_16968_",
    "_16969_", "_16970_", "_16971_", "_16972_", "_16974_", "_17255_", "_17256_", "_20519_",
    "_20520_", "_20522_", "_20528_", "_20529_", "_20535_", "_20536_", "_20541_", "_20542_",
    "_20545_", "_20546_", "_20569_", "_20576_", "_20577_", "_20578_", "_20579_", "_20580_",
    "_20581_", "_20582_", "_20583_", "_20584_", "_20585_", "_20587_", "_20588_", "_20589_",
    "_20590_", "_20591_", "_20592_", "_20593_", "_20594_", "_20595_", "_20596_", "_20597_",
    "_20598_", "_20599_", "_20600_", "_20601_", "_20602_", "_20603_", "_20604_", "_20605_",
    "_20616_", "_20617_", "_20618_", "_20619_", "_20620_", "_20621_", "_20623_", "_20624_",
    "_20625_", "_20626_", "_20627_", "_28232_", "_28233_", "_28238_", "_28239_", "_28240_",
    "_28241_", "_28242_", "_28243_", "_28245_", "_28273_", "_28274_", "_29049_",
    "load_slew9317", "load_slew9319", "rebuffer4084", "rebuffer4468", "rebuffer4469",
    "rebuffer4470", "rebuffer9407"
]
reason = "functional ECO: the three new registers of the INJECT cancel join the clock trees, and the gates of the old next-state logic of the changed registers are removed once nothing reads them; spacer cells taken out for the new cells are not compared"

# Rollback at the latest point of a checkpoint, snapshot 40 cycles after
# the request: every sample replayed
[[goal]]
figure = "bench_max_late_rollback_lost_samples"
max = 0

# Matching writes injected after a cancel has reached the core
[[goal]]
figure = "bench_max_injections_after_cancel"
max = 0
