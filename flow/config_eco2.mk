# Elgafar-CRE flow settings of the ECO 2 revisions: those of the low-power
# revisions, with the constraints of the ECO 2 crossings

include $(dir $(lastword $(MAKEFILE_LIST)))config_lp.mk

export SDC_FILE = $(FLOW_DIR)/elgafar_cre_eco2.sdc
export ELGAFAR_SDC = $(SDC_FILE)
