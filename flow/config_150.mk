# Elgafar-CRE flow settings of the 150 MHz grade
#
# The settings of the 133 MHz revisions, with the grade's constraints and
# the changes below, each with its reason.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SDC_FILE = $(FLOW_DIR)/elgafar_cre_150.sdc
export ELGAFAR_SDC = $(SDC_FILE)
