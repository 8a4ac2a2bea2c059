# ECO 2 and ECO 3 revisions: the low-power flow of tools/lp.mk on their RTL,
# with the constraints of the ECO 2 crossings, which ECO 3 keeps

ECO2 = $(if $(filter %-eco2 %-eco3,$(REV)),eco2)

ifneq ($(ECO2),)
SDC = flow/elgafar_cre_eco2.sdc
FLOW_CONFIG = $(CURDIR)/flow/config_eco2.mk
FLOORPLAN_INPUTS += flow/config_eco2.mk tools/eco2.mk
endif

# The ECO 3 revisions repair setup in the ECO on the routed database too
ifneq ($(filter %-eco3,$(REV)),)
ECO_SETUP_MARGIN = 0.05
ECO_INPUTS += flow/eco_setup_find.tcl tools/eco2.mk
endif
