# Modes of the 150 MHz grade

[[mode]]
name = "func"
sdc = ["flow/elgafar_cre_150.sdc"]
[[mode]]
name = "scan_shift"
sdc = ["flow/elgafar_cre_150.sdc"]
[[mode]]
name = "scan_capture"
sdc = ["flow/elgafar_cre_150.sdc"]
