include = "signoff/elgafar_cre.limits.toml"
name = "elgafar_cre-$rev"
design = "design.json"
patience = 3

[vars]
rev = "base"

[files]
synth = "build/synth/elgafar_cre.v"
odb = "build/orfs/results/ihp-sg13g2/elgafar_cre/$rev/6_final.odb"
gds = "build/orfs/results/ihp-sg13g2/elgafar_cre/$rev/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/elgafar_cre.sdc"]
[[mode]]
name = "scan_shift"
sdc = ["flow/elgafar_cre.sdc"]
[[mode]]
name = "scan_capture"
sdc = ["flow/elgafar_cre.sdc"]

# Board-side drive and load of every port; the accelerator, front-end and
# ring neighbours sit next to the block, so a mid-size buffer and 10 fF
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan shift at 25 MHz: a quarter of the period for the tester's skew
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["scan_shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan ports in functional and capture modes: a quarter of the core period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "scan_capture"]
input_ns = [0.0, 1.875]
output_ns = [0.0, 1.875]

# Functional ports during shift keep their functional budgets
[[timing.port]]
name = ["acc_*"]
modes = ["scan_shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["fe_*", "upset*"]
modes = ["scan_shift"]
input_ns = [0.0, 3.75]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["scan_shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan; functional mode holds scan_en and test_mode low, and test mode is covered by the scan shift check"
