# Modes of the 133 MHz revisions

[[mode]]
name = "func"
sdc = ["flow/elgafar_cre.sdc"]
[[mode]]
name = "scan_shift"
sdc = ["flow/elgafar_cre.sdc"]
[[mode]]
name = "scan_capture"
sdc = ["flow/elgafar_cre.sdc"]
