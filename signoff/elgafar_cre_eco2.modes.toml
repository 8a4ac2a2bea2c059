# Modes of the ECO 2 revisions

[[mode]]
name = "func"
sdc = ["flow/elgafar_cre_eco2.sdc"]
[[mode]]
name = "scan_shift"
sdc = ["flow/elgafar_cre_eco2.sdc"]
[[mode]]
name = "scan_capture"
sdc = ["flow/elgafar_cre_eco2.sdc"]
