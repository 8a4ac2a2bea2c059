# Elgafar-CRE flow settings of the low-power revisions

include $(dir $(lastword $(MAKEFILE_LIST)))config_150.mk

# Constraints of the 133 MHz revisions
export SDC_FILE = $(FLOW_DIR)/elgafar_cre.sdc
export ELGAFAR_SDC = $(SDC_FILE)

# Slew rule on setup-critical drivers
# The load rule of flow/config_150.mk stays on drivers of paths under
# 0.5 ns of slack. The slew cap on every other data path of clk is eased
# from 0.75 to 1.2 ns: at 7.5 ns it had repair buffer some 500 more nets
# (load_slew buffers of the first final-lp layout, run 028) for no path
# that needed it.
export CRITICAL_SLEW_NS = 1.2
