# Elgafar-CRE build

BUILD ?= build
THREADS ?= 8
REV ?= base

include tools/flow.mk

.PHONY: synth floorplan place equivalence early floorplan-check bench model ci-flow \
    ci function unit model-test sim-checks cts grt route final gds layout-check picture signoff

# Synthesized netlist and its constraints
synth: $(SYNTH_DIR)/elgafar_cre.v

# Floorplan, macros, pins, keep-out, grid and scan flops
floorplan: $(ORFS_RESULTS)/2_floorplan.odb

# Placement with scan chains and timing repair, and its DEF
place: $(PLACED_DEF)

# Clock trees, repair after the tree and detailed placement
cts: $(ORFS_RESULTS)/4_cts.odb

# Global route, judged for overflow and timing before detailed routing
grt: $(ORFS_RESULTS)/5_1_grt.odb

# Detailed route and fill cells
route: $(ORFS_RESULTS)/5_route.odb

# Final database, DEF, netlist and parasitics
final: $(FINAL_DEF)

# Merged GDS
gds: $(FINAL_GDS)

# Placed netlist against the RTL
equivalence: $(EQUIVALENCE_PASS)

# Constraints and taps of the placed design at every mode and corner
early: $(PLACED_DEF)
	signoff run signoff/elgafar_cre.toml --early $(patsubst $(CURDIR)/%,%,$(PLACED_DEF))

# Placed design against the floorplan and scan targets, and the sequencer
# copies kept apart in the netlist
floorplan-check: $(PLACED_DEF)
	DEF=$(PLACED_DEF) openroad -no_init -no_splash -exit -threads $(THREADS) flow/checks/floorplan_check.tcl
	python3 flow/checks/seq_copies.py $(PLACED_NETLIST)

bench:
	tb/run.sh

model:
	$(MAKE) -C model/murphi

ci-flow:
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) floorplan-check
	$(MAKE) equivalence
	$(MAKE) early

# Codec unit tests against the reference model's vectors
unit:
	tests/unit/run.sh

# Scan shift through every chain, four-state reset of the RTL and the
# synthesized netlist, and the sequencer reset voter
SCAN_NETLIST ?= $(PLACED_NETLIST)
XPROP_NETLIST ?= $(SYNTH_DIR)/elgafar_cre.v

sim-checks:
	@status=0; \
	SCAN_BUILD=$(BUILD)/simchecks/scan tests/scan/run.sh $(SCAN_NETLIST) || status=1; \
	XPROP_BUILD=$(BUILD)/simchecks/xprop XPROP_NETLIST=$(XPROP_NETLIST) tests/xprop/run.sh || status=1; \
	UNIT_SIMULATOR=tools/sim.sh UNIT_BUILD=$(BUILD)/simchecks/unit tests/unit/run.sh seq_reset || status=1; \
	tests/decoders/run.sh --build $(BUILD)/decoders || status=1; \
	if [ $$status -eq 0 ]; then echo "SIM CHECKS PASS"; else echo "SIM CHECKS FAIL"; fi; \
	exit $$status

# Reference model self-test
model-test:
	python3 model/test_model.py

# Lock, design description, testbench runs, coverage and mutants of the sign-off
function:
	signoff run signoff/elgafar_cre.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-function

# Everything CI runs
ci:
	$(MAKE) model-test
	$(MAKE) unit
	$(MAKE) function
	$(MAKE) ci-flow

# Layout picture for the documents
picture: $(FINAL_GDS)
	klayout -zz -r flow/layout_picture.py -rd gds=$(FINAL_GDS) \
	    -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -rd out=doc/layout.png

# Own checks of the final layout: floorplan, scan and sequencer copies,
# clock trees at the slow and fast corners, and the layers of the GDS
layout-check: $(FINAL_GDS)
	@status=0; \
	DEF=$(FINAL_DEF) FINAL=1 openroad -no_init -no_splash -exit -threads $(THREADS) flow/checks/floorplan_check.tcl || status=1; \
	python3 flow/checks/seq_copies.py $(ORFS_RESULTS)/6_final.v || status=1; \
	for corner in slow fast; do \
	    DEF=$(FINAL_DEF) SPEF=$(ORFS_RESULTS)/6_final.spef CORNER=$$corner \
	        openroad -no_init -no_splash -exit -threads $(THREADS) flow/checks/clock_check.tcl || status=1; \
	done; \
	klayout -b -r flow/checks/gds_layers.py -rd gds=$(FINAL_GDS) -rd top=elgafar_cre || status=1; \
	if [ $$status -eq 0 ]; then echo "LAYOUT CHECKS PASS"; else echo "LAYOUT CHECKS FAIL"; fi; \
	exit $$status

# Every level to GDS, the sign-off command, the own layout and simulation
# checks. Outside CI. Each part runs even when an earlier one fails.
SIGNOFF_OUT = $(BUILD)/signoff/full

signoff:
	$(MAKE) gds
	@status=0; \
	signoff run signoff/elgafar_cre.toml -D rev=$(REV) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) layout-check || status=1; \
	if $(MAKE) -n sim-checks > /dev/null 2>&1; then \
	    $(MAKE) sim-checks || status=1; \
	else \
	    echo "signoff: the Makefile has no sim-checks target"; status=1; \
	fi; \
	if [ $$status -eq 0 ]; then echo "MAKE SIGNOFF PASS"; else echo "MAKE SIGNOFF FAIL"; fi; \
	exit $$status
