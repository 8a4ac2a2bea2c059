# ECO 2 revisions: the low-power flow of tools/lp.mk on the ECO 2 RTL, with
# the constraints of its crossings

ECO2 = $(if $(filter %-eco2,$(REV)),eco2)

ifneq ($(ECO2),)
SDC = flow/elgafar_cre_eco2.sdc
FLOW_CONFIG = $(CURDIR)/flow/config_eco2.mk
FLOORPLAN_INPUTS += flow/config_eco2.mk tools/eco2.mk
endif
