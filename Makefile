# Elgafar-CRE build

BUILD ?= build
THREADS ?= 8
REV ?= base

include tools/flow.mk
include tools/grade.mk
include tools/eco1.mk
include tools/spare.mk
include tools/lp.mk
include tools/eco2.mk

# Revisions laid out anew, with spare islands planned before detailed
# placement: the 150 MHz grade and the low-power revisions
ANEW = $(GRADE)$(LP)

# Sign-off configuration and source tree of each revision. The final
# revision is the base with the final drop of eco/ applied, in a copy.
# The ECO revisions of release 1.1 add eco/REV.patch to their revision's
# sources (on top of the final drop for the final revision). The grade
# revisions add eco/grade-bench.patch to the ECO 1 sources of theirs.
SIGNOFF_CONFIG_base = signoff/elgafar_cre.toml
SIGNOFF_CONFIG_final = signoff/elgafar_cre_final.toml
SIGNOFF_CONFIG_base-eco1 = signoff/elgafar_cre_base_eco1.toml
SIGNOFF_CONFIG_final-eco1 = signoff/elgafar_cre_final_eco1.toml
SIGNOFF_CONFIG_base-spare = signoff/elgafar_cre_base_spare.toml
SIGNOFF_CONFIG_final-spare = signoff/elgafar_cre_final_spare.toml
SIGNOFF_CONFIG_base-150 = signoff/elgafar_cre_base_150.toml
SIGNOFF_CONFIG_final-150 = signoff/elgafar_cre_final_150.toml
SIGNOFF_CONFIG_base-lp = signoff/elgafar_cre_base_lp.toml
SIGNOFF_CONFIG_final-lp = signoff/elgafar_cre_final_lp.toml
SIGNOFF_CONFIG_base-eco2 = signoff/elgafar_cre_base_eco2.toml
SIGNOFF_CONFIG_final-eco2 = signoff/elgafar_cre_final_eco2.toml
SIGNOFF_CONFIG_base-eco3 = signoff/elgafar_cre_base_eco3.toml
SIGNOFF_CONFIG_final-eco3 = signoff/elgafar_cre_final_eco3.toml
SIGNOFF_CONFIG = $(SIGNOFF_CONFIG_$(REV))
REV_PATCHES_final = final
REV_PATCHES_base-eco1 = base-eco1
REV_PATCHES_final-eco1 = final final-eco1
REV_PATCHES_base-spare = base-eco1
REV_PATCHES_final-spare = final final-eco1
REV_PATCHES_base-150 = base-eco1 grade-bench
REV_PATCHES_final-150 = final final-eco1 grade-bench
REV_PATCHES_base-lp = base-eco1
REV_PATCHES_final-lp = final final-eco1
REV_PATCHES_base-eco2 = base-eco1 base-eco2
REV_PATCHES_final-eco2 = final final-eco1 final-eco2
REV_PATCHES_base-eco3 = base-eco1 base-eco2 base-eco3
REV_PATCHES_final-eco3 = final final-eco1 final-eco2 final-eco3
REV_ROOT = $(if $(filter base,$(REV)),$(CURDIR),$(abspath $(BUILD))/$(REV)/src)

rev-sources:
	eco/apply.sh $(BUILD)/$(REV)/src $(REV_PATCHES_$(REV))

.PHONY: synth floorplan place equivalence early floorplan-check bench model ci-flow \
    ci function function-eco1 function-spare function-150 unit model-test sim-checks cts grt route eco eco1 spare final gds layout-check \
    picture picture-eco1 picture-spare power-breakdown mutant-proof mutant-proof-fault ring-enable ring-enable-fault spare-table floorplan-check-faults signoff signoff-rev signoff-verdict own-checks rev-sources compare-revisions views views-check \
    path-classes grade-patch-check picture-grade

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

# Decap, detailed route and fill cells
route: $(ORFS_RESULTS)/5_3_routed.odb

# Slew repair on the routed database
eco: $(ORFS_RESULTS)/5_route.odb

# Functional ECO of an ECO revision on its 1.0 routed database, to GDS
eco1: $(ECO1_DONE)

# Spare cell islands of a spare revision on its 1.1 routed database, to GDS
spare: $(SPARE_DONE)

# Final database, DEF, netlist and parasitics
final: $(FINAL_DEF)

# Merged GDS
gds: $(FINAL_GDS)

# Placed netlist against the RTL
equivalence: $(EQUIVALENCE_PASS)

# Constraints and taps of the placed design at every mode and corner
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(patsubst $(CURDIR)/%,%,$(PLACED_DEF))

# Placed design against the floorplan and scan targets, and the sequencer
# copies kept apart in the netlist
floorplan-check: $(PLACED_DEF)
	DEF=$(PLACED_DEF) $(if $(ANEW),SPARES=flow/spare_cells/mix.txt SPARE_SPREAD_UM=40) \
	    openroad -no_init -no_splash -exit -threads $(THREADS) flow/checks/floorplan_check.tcl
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
# of the revision's own sources
# The ECO and spare revisions check their routed netlist.
ifeq ($(ECO1_PARENT)$(SPARE_PARENT),)
SCAN_NETLIST ?= $(PLACED_NETLIST)
XPROP_NETLIST ?= $(SYNTH_DIR)/elgafar_cre.v
else
SCAN_NETLIST ?= $(ORFS_RESULTS)/6_final.v
XPROP_NETLIST ?= $(ORFS_RESULTS)/6_final.v
endif
SIM_BUILD = $(abspath $(BUILD))/simchecks/$(REV)

sim-checks: $(REV_SOURCES)
	@status=0; \
	SCAN_BUILD=$(SIM_BUILD)/scan $(REV_ROOT)/tests/scan/run.sh $(abspath $(SCAN_NETLIST)) || status=1; \
	XPROP_BUILD=$(SIM_BUILD)/xprop XPROP_NETLIST=$(abspath $(XPROP_NETLIST)) $(REV_ROOT)/tests/xprop/run.sh || status=1; \
	UNIT_SIMULATOR=$(CURDIR)/tools/sim.sh UNIT_BUILD=$(SIM_BUILD)/unit $(REV_ROOT)/tests/unit/run.sh seq_reset || status=1; \
	$(REV_ROOT)/tests/decoders/run.sh --build $(SIM_BUILD)/decoders || status=1; \
	if [ -n "$(ECO2)" ]; then \
	    RING_ENABLE_BUILD=$(SIM_BUILD)/ring_enable bash $(REV_ROOT)/tests/ring_enable/run.sh $(abspath $(XPROP_NETLIST)) || status=1; \
	fi; \
	if [ $$status -eq 0 ]; then echo "SIM CHECKS PASS ($(REV))"; else echo "SIM CHECKS FAIL ($(REV))"; fi; \
	exit $$status

# Ring write under an unknown core reset on the synthesized netlist of an
# ECO 2 revision, and the same check on the ECO 1 netlist of base-lp, whose
# ring enables the core reset clears at once, where it must fail
RING_ENABLE_REV ?= base-eco2
RING_ENABLE_FAULT_REV = base-lp

RING_ENABLE_CHECK = bash $(abspath $(BUILD))/$(RING_ENABLE_REV)/src/tests/ring_enable/run.sh
RING_ENABLE_FAULT_LOG = $(abspath $(BUILD))/simchecks/$(RING_ENABLE_FAULT_REV)/ring_enable.log

ring-enable:
	$(MAKE) --no-print-directory synth REV=$(RING_ENABLE_REV)
	RING_ENABLE_BUILD=$(abspath $(BUILD))/simchecks/$(RING_ENABLE_REV)/ring_enable \
	    $(RING_ENABLE_CHECK) $(abspath $(BUILD))/synth/$(RING_ENABLE_REV)/elgafar_cre.v

# The fault counts as seen only when the check ran to its verdict and found
# unknown ring register flops
ring-enable-fault:
	$(MAKE) --no-print-directory synth REV=$(RING_ENABLE_FAULT_REV)
	$(MAKE) --no-print-directory rev-sources REV=$(RING_ENABLE_REV)
	@mkdir -p $(dir $(RING_ENABLE_FAULT_LOG)); \
	RING_ENABLE_BUILD=$(abspath $(BUILD))/simchecks/$(RING_ENABLE_FAULT_REV)/ring_enable \
	    $(RING_ENABLE_CHECK) $(abspath $(BUILD))/synth/$(RING_ENABLE_FAULT_REV)/elgafar_cre.v > $(RING_ENABLE_FAULT_LOG) 2>&1; \
	cat $(RING_ENABLE_FAULT_LOG); \
	if grep -q '^RING ENABLE CHECK FAIL' $(RING_ENABLE_FAULT_LOG) && grep -q 'ring register flops unknown' $(RING_ENABLE_FAULT_LOG); then \
	    echo "RING ENABLE FAULT SEEN (ECO 1 netlist of $(RING_ENABLE_FAULT_REV))"; \
	else echo "RING ENABLE FAULT MISSED: no unknown ring register flop reported on the ECO 1 netlist of $(RING_ENABLE_FAULT_REV)"; exit 1; fi

# Reference model self-test
model-test:
	python3 model/test_model.py

# Lock, design description, testbench runs, coverage and mutants of the sign-off
function:
	signoff run signoff/elgafar_cre.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-function

# Lock, design description and testbench runs of one derived revision, on
# its sources (written again only where their content changes)
FUNCTION_REVISIONS = final base-eco1 final-eco1 base-150 final-150 base-eco2 final-eco2 base-eco3 final-eco3
.PHONY: $(addprefix function-,$(FUNCTION_REVISIONS))
$(addprefix function-,$(FUNCTION_REVISIONS)):
	$(MAKE) --no-print-directory rev-sources REV=$(@:function-%=%)
	signoff run signoff/elgafar_cre_$(subst -,_,$(@:function-%=%)).toml --only lock,design,bench \
	    --out $(BUILD)/signoff/ci-$@

# The ECO 1 revisions, and the 150 MHz grade
function-eco1: function-base-eco1 function-final-eco1
function-150: function-base-150 function-final-150

# Lock of the spare and low-power configurations, whose RTL and bench are
# those of the ECO 1 revisions
function-spare:
	signoff run signoff/elgafar_cre_base_spare.toml --only lock --out $(BUILD)/signoff/ci-function-base-spare
	signoff run signoff/elgafar_cre_final_spare.toml --only lock --out $(BUILD)/signoff/ci-function-final-spare
	signoff run signoff/elgafar_cre_base_lp.toml --only lock --out $(BUILD)/signoff/ci-function-base-lp
	signoff run signoff/elgafar_cre_final_lp.toml --only lock --out $(BUILD)/signoff/ci-function-final-lp

# The flow through placement of one revision, with make's own job count
ci-flow-%:
	$(MAKE) -j1 ci-flow REV=$*

# Everything CI runs. The derived revisions' sources are written first;
# then the checks, which share no file, run CI_JOBS at a time, the longest
# first, and each prints its output whole when it ends. Most of them wait
# on one compiler or simulator process: one at a time took 1,684 s and
# five at a time 500 s (run 027).
CI_JOBS ?= 5
CI_CHECKS = function-final-150 function-final function-final-eco1 function-final-eco2 function-final-eco3 ci-flow-final-150 \
    ci-flow-final-lp ci-flow-base function function-base-150 function-base-eco1 function-base-eco2 function-base-eco3 unit function-spare model-test mutant-proof-fault \
    ring-enable ring-enable-fault
ci:
	for rev in $(FUNCTION_REVISIONS); do $(MAKE) --no-print-directory rev-sources REV=$$rev || exit 1; done
	$(MAKE) -j$(CI_JOBS) --output-sync=recurse $(CI_CHECKS)

# Layout of the revision: the flow's GDS, or the ECO's for an ECO revision
LAYOUT_DONE = $(if $(ECO1_PARENT),$(ECO1_DONE),$(if $(SPARE_PARENT),$(SPARE_DONE),$(FINAL_GDS)))
LAYOUT_TARGET = $(if $(ECO1_PARENT),eco1,$(if $(SPARE_PARENT),spare,gds))

# Layout picture for the documents
picture: $(LAYOUT_DONE)
	klayout -zz -r flow/layout_picture.py -rd gds=$(FINAL_GDS) \
	    -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -rd out=doc/layout.png

# Layout picture of an ECO revision with the ECO's cells marked
picture-eco1: $(ECO1_DONE)
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/functional_eco/eco_picture.py -rd gds=$(FINAL_GDS) -rd def=$(FINAL_DEF) \
	    -rd cells=$(ORFS_RESULTS)/eco1_placed_cells.txt -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	    -rd out=doc/layout-$(REV).png

# Layout picture of a spare revision with its islands marked
picture-spare: $(SPARE_DONE)
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/functional_eco/eco_picture.py -rd gds=$(FINAL_GDS) -rd def=$(FINAL_DEF) \
	    -rd cells=$(ORFS_RESULTS)/spare_cells.txt -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	    -rd out=doc/layout-$(REV).png

# Layout picture of a grade revision with its spare islands marked
GRADE_SPARE_CELLS = $(ORFS_RESULTS)/spare_cells.txt

picture-grade: $(FINAL_GDS)
	@[ -n "$(ANEW)" ] || { echo "picture-grade: $(REV) is not laid out anew"; exit 1; }
	grep -o "^ *- spare_[0-9]*_[a-z_0-9]* sg13g2_" $(FINAL_DEF) | awk '{ print $$2 }' > $(GRADE_SPARE_CELLS)
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/functional_eco/eco_picture.py -rd gds=$(FINAL_GDS) -rd def=$(FINAL_DEF) \
	    -rd cells=$(GRADE_SPARE_CELLS) -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	    -rd out=doc/layout-$(REV).png

# Table of the spare islands of both spare revisions for the integration guide
SPARE_TABLES = $(foreach rev,base-spare final-spare,$(ORFS_WORK)/results/ihp-sg13g2/elgafar_cre/$(rev)/spare_islands.tsv)

spare-table:
	python3 flow/spare_cells/island_table.py --revision "base spare" $(word 1,$(SPARE_TABLES)) \
	    --revision "final spare" $(word 2,$(SPARE_TABLES)) --out doc/spare-islands.rst

# Own checks of the final layout: floorplan, scan and sequencer copies,
# clock trees at the slow and fast corners, and the layers of the GDS
layout-check: $(LAYOUT_DONE)
	@status=0; \
	DEF=$(FINAL_DEF) FINAL=1 $(if $(SPARE_PARENT)$(ANEW),SPARES=flow/spare_cells/mix.txt) $(if $(ANEW),SPARE_SPREAD_UM=40) \
	    openroad -no_init -no_splash -exit -threads $(THREADS) flow/checks/floorplan_check.tcl || status=1; \
	python3 flow/checks/seq_copies.py $(ORFS_RESULTS)/6_final.v || status=1; \
	for corner in slow fast; do \
	    DEF=$(FINAL_DEF) SPEF=$(ORFS_RESULTS)/6_final.spef CORNER=$$corner \
	        $(if $(GRADE),CLOCK_SDC=$(SDC) CLK_PERIOD=$(GRADE_PERIOD_NS)) \
	        openroad -no_init -no_splash -exit -threads $(THREADS) flow/checks/clock_check.tcl || status=1; \
	done; \
	klayout -b -r flow/checks/gds_layers.py -rd gds=$(FINAL_GDS) -rd top=elgafar_cre || status=1; \
	if [ $$status -eq 0 ]; then echo "LAYOUT CHECKS PASS"; else echo "LAYOUT CHECKS FAIL"; fi; \
	exit $$status

# The spare rules of the floorplan check with one island removed and one
# spare input left open, and on a grade revision one island cell moved
# 60 um from its centre, where the check must fail on every fault
SPARE_FAULTY_DEF = $(BUILD)/spare-faults-$(REV).def
SPARE_FAULT_MOVE = $(if $(ANEW),spare_20_flop_set)

floorplan-check-faults: $(LAYOUT_DONE)
	DEF=$(FINAL_DEF) OPEN_PIN=spare_10_xor/A $(if $(SPARE_FAULT_MOVE),MOVE_CELL=$(SPARE_FAULT_MOVE)) \
	    FAULTY_DEF=$(SPARE_FAULTY_DEF) openroad -no_init -no_splash -exit flow/checks/spare_faults.tcl | grep "^faults:"
	@if DEF=$(SPARE_FAULTY_DEF) FINAL=1 SPARES=flow/spare_cells/mix.txt $(if $(ANEW),SPARE_SPREAD_UM=40) \
	        openroad -no_init -no_splash -exit -threads $(THREADS) flow/checks/floorplan_check.tcl \
	        > $(BUILD)/spare-faults-$(REV).log 2>&1; then \
	    echo "floorplan check passed a layout with spare faults"; exit 1; \
	fi
	@grep "^FAIL" $(BUILD)/spare-faults-$(REV).log
	@grep -q "spare_10_xor/A is open" $(BUILD)/spare-faults-$(REV).log && grep -q "no spare island within" $(BUILD)/spare-faults-$(REV).log \
	    $(if $(SPARE_FAULT_MOVE),&& grep -q "spare cell $(SPARE_FAULT_MOVE) of island .* lies .* from its island centre" $(BUILD)/spare-faults-$(REV).log) \
	    && echo "floorplan check failed on every spare fault, as it must"

# Setup path classes of one routed revision in the functional and capture
# modes, against the 150 MHz constraints unless PATH_SDC names others.
# PATH_SPEF can name sign-off's slow extraction in place of the flow's
# parasitics, whose slack is some 0.4 ns more optimistic.
PATH_SDC ?= flow/elgafar_cre_150.sdc
PATH_SPEF ?= $(ORFS_RESULTS)/6_final.spef
PATH_CLASSES_DIR = $(BUILD)/path-classes/$(REV)

path-classes:
	@for file in $(ORFS_RESULTS)/6_final.def $(PATH_SPEF) $(PATH_SDC); do \
	    [ -f $$file ] || { echo "path classes: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(PATH_CLASSES_DIR)
	@for mode in func scan_capture; do \
	    echo "path classes: $(REV) $$mode"; \
	    DEF=$(ORFS_RESULTS)/6_final.def SPEF=$(PATH_SPEF) SDC=$(PATH_SDC) MODE=$$mode \
	    OUT=$(PATH_CLASSES_DIR)/$$mode.tsv THREADS=$(THREADS) \
	        openroad -no_init -no_splash -exit -threads $(THREADS) flow/checks/path_classes.tcl \
	        > $(PATH_CLASSES_DIR)/$$mode.log 2>&1 || { tail -5 $(PATH_CLASSES_DIR)/$$mode.log; exit 1; }; \
	    grep "^paths:" $(PATH_CLASSES_DIR)/$$mode.log; \
	done
	python3 flow/checks/path_classes.py $(PATH_CLASSES_DIR)/func.tsv $(PATH_CLASSES_DIR)/scan_capture.tsv \
	    --out $(PATH_CLASSES_DIR)/report.txt

# Power breakdown of a signed-off revision, from its sign-off folder, by
# group, unit and cause (flow/power/). The spare revisions' layouts were
# placed from the 1.0 synthesis, whose instance names they keep.
POWER_SIGNOFF ?= $(BUILD)/signoff/full-$(REV)
POWER_NETLIST_base-spare = $(BUILD)/synth/base/elgafar_cre.v
POWER_NETLIST_final-spare = $(BUILD)/synth/final/elgafar_cre.v
POWER_NETLIST = $(or $(POWER_NETLIST_$(REV)),$(SYNTH_DIR)/elgafar_cre.v)
POWER_TABLES = $(BUILD)/power/$(REV)/breakdown
POWER_ENV = SIGNOFF_DIR=$(POWER_SIGNOFF) OUT_DIR=$(POWER_TABLES) SDC_FILE=$(SDC)

power-breakdown:
	@mkdir -p $(POWER_TABLES)
	for step in power slack; do \
	    $(POWER_ENV) POWER_STEP=$$step openroad -no_init -no_splash -exit -threads $(THREADS) flow/power/breakdown.tcl \
	        > $(POWER_TABLES)/$$step.log 2>&1 || { tail -20 $(POWER_TABLES)/$$step.log; exit 1; }; \
	done
	python3 flow/power/breakdown.py report --name $(REV) --signoff $(POWER_SIGNOFF) --netlist $(POWER_NETLIST) \
	    --tables $(POWER_TABLES) --out $(BUILD)/power/$(REV)/breakdown.rst

# The grade's clk period in the own clock check: 20/3 ns
GRADE_PERIOD_NS ?= 6.666667

# The grade's bench patch against the ECO 1 bench of the revision: every run
# at 7.5 ns equal with and without it, and the cancel run at sign-off's
# period failing without it and passing with it (eco/grade_bench_check.sh)
GRADE_ECO1_PATCHES = $(filter-out grade-bench,$(REV_PATCHES_$(REV)))

grade-patch-check:
	@[ -n "$(GRADE)" ] || { echo "grade-patch-check: $(REV) is not a grade revision"; exit 1; }
	eco/grade_bench_check.sh $(abspath $(BUILD))/grade-patch/$(REV) $(GRADE_ECO1_PATCHES)

# Die, pins and keep-out of every other revision against the base
REVISION_RESULTS = $(BUILD)/orfs/results/ihp-sg13g2/elgafar_cre
COMPARED_REVISIONS = final base-eco1 final-eco1 base-spare final-spare base-150 final-150 base-lp final-lp base-eco2 final-eco2 \
    base-eco3 final-eco3

compare-revisions:
	@status=0; \
	for rev in $(COMPARED_REVISIONS); do \
	    python3 flow/checks/compare_revisions.py $(REVISION_RESULTS)/base/6_final.def $(REVISION_RESULTS)/$$rev/6_final.def \
	        > $(BUILD)/compare-$$rev.log 2>&1 || status=1; \
	    grep "^COMPARE\|^FAIL" $(BUILD)/compare-$$rev.log; \
	done; \
	exit $$status

# Every revision to GDS, the sign-off command on each, the own checks, and
# the comparison of pins and keep-out with the base. The 1.0 revisions are
# built first, since the ECO revisions start from their routed databases.
# Outside CI. Each part runs even when an earlier one fails.
# Sign-off gives each mutant's equivalence proof a CPU limit of its own
# (20 s) that the configurations' patience does not raise (run 028), and
# the final revisions' mutant bar rests on the proof of mutant 18, which
# takes 13 to 16 s of CPU on an idle machine and 26 s beside other work
# (run 029). Signed off one at a time with nothing beside them, the fourteen
# revisions would take over five hours. So that item stands in tb/pending
# with a 'tool:' reason, make mutant-proof stands in for it, and every
# revision is signed off in SIGNOFF_JOBS lanes of SIGNOFF_CORES cores, the
# final revisions first, each followed by its own checks. A revision is
# PASS on SIGNOFF PASS with its own checks passing, and OPEN on SIGNOFF
# OPEN with them passing; make signoff ends in MAKE SIGNOFF PASS only when
# every revision is PASS. Each revision keeps its own log in the build
# folder, printed when all have finished.
REVISIONS = base final base-eco1 final-eco1 base-spare final-spare base-150 final-150 base-lp final-lp base-eco2 final-eco2 \
    base-eco3 final-eco3
SIGNOFF_ORDER = $(filter final%,$(REVISIONS)) $(filter-out final%,$(REVISIONS))
SIGNOFF_JOBS ?= 3
SIGNOFF_CORES ?= 5
# The router's repair follows the thread count, so the layouts are built
# at the count of the recorded ones (7). Base-lp, recorded at 4 in run
# 028, gave the same figures at 7 in run 030.
SIGNOFF_THREADS ?= 7
SIGNOFF_LOG = $(BUILD)/make-signoff

signoff:
	@status=0; open=""; \
	for rev in $(REVISIONS); do \
	    case $$rev in *-eco1) target=eco1 ;; *-spare) target=spare ;; *) target=gds ;; esac; \
	    $(MAKE) --no-print-directory $$target REV=$$rev THREADS=$(SIGNOFF_THREADS) || status=1; \
	done; \
	rm -f $(SIGNOFF_LOG)-*.status; \
	printf '%s\n' $(SIGNOFF_ORDER) | xargs -r -P $(SIGNOFF_JOBS) -I @rev@ sh -c \
	    '$(MAKE) --no-print-directory signoff-rev REV=@rev@ THREADS=$(SIGNOFF_THREADS) > $(SIGNOFF_LOG)-@rev@.log 2>&1'; \
	for rev in $(REVISIONS); do \
	    cat $(SIGNOFF_LOG)-$$rev.log; \
	    case "$$(cat $(SIGNOFF_LOG)-$$rev.status 2>/dev/null)" in \
	        PASS) ;; \
	        OPEN) open="$$open $$rev" ;; \
	        *) status=1 ;; \
	    esac; \
	done; \
	$(MAKE) --no-print-directory compare-revisions || status=1; \
	if [ $$status -ne 0 ]; then echo "MAKE SIGNOFF FAIL"; \
	elif [ -n "$$open" ]; then echo "MAKE SIGNOFF OPEN (open:$$open; only items of tb/pending failed)"; \
	else echo "MAKE SIGNOFF PASS ($(REVISIONS))"; fi; \
	exit $$status

# One revision: GDS and sign-off, passing on SIGNOFF PASS only; the
# verdict's line stays in build/signoff/full-REV.out
SIGNOFF_OUT = $(BUILD)/signoff/full-$(REV).out
signoff-verdict:
	@$(MAKE) $(LAYOUT_TARGET) || exit 1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/full-$(REV) > $(SIGNOFF_OUT) 2>&1; \
	cat $(SIGNOFF_OUT); \
	grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT)

# One revision's own checks: layout, simulation, on a grade the bench
# patch, and on a final revision the proof that stands in for mutant 18's
own-checks:
	@status=0; \
	$(MAKE) layout-check || status=1; \
	$(MAKE) sim-checks || status=1; \
	if [ -n "$(GRADE)" ]; then $(MAKE) grade-patch-check || status=1; fi; \
	case "$(REV)" in final*) $(MAKE) mutant-proof || status=1 ;; esac; \
	if [ $$status -eq 0 ]; then echo "OWN CHECKS PASS ($(REV))"; else echo "OWN CHECKS FAIL ($(REV))"; fi; \
	exit $$status

# Stand-in for sign-off's proof of mutant 18, which stays open in
# tb/pending ('tool:'): the revision's RTL with the sequencer copy 1 reset
# synchronizer's output stuck at 1, proved to give the same outputs as the
# RTL as written, with a CPU limit of PROOF_CPU_LIMIT. mutant-proof-fault
# runs the same proof on a stuck-at that changes an output (the ring
# domain's reset synchronizer), which must end in PROOF DIFFERENT.
PROOF_PATH = u_seq.u_copy1.u_reset_sync.rst_out_n
PROOF_FAULT_PATH = u_ring_reset_sync.rst_out_n
PROOF_BUILD = $(abspath $(BUILD))/proof/$(REV)
PROOF_CPU_LIMIT ?= 1800
PROOF_RUN = PROOF_CPU_LIMIT=$(PROOF_CPU_LIMIT) proof/run.sh --rtl $(REV_ROOT)/rtl --top elgafar_cre --value 1 --libs "$(LIBS_SLOW)"

mutant-proof: $(REV_SOURCES)
	$(PROOF_RUN) --path $(PROOF_PATH) --build $(PROOF_BUILD)/mutant

mutant-proof-fault: $(REV_SOURCES)
	@mkdir -p $(PROOF_BUILD); \
	if $(PROOF_RUN) --path $(PROOF_FAULT_PATH) --build $(PROOF_BUILD)/fault > $(PROOF_BUILD)/fault.log 2>&1; then \
	    cat $(PROOF_BUILD)/fault.log; echo "MUTANT PROOF FAULT MISSED: $(PROOF_FAULT_PATH) stuck at 1 was proved equivalent"; exit 1; \
	fi; \
	cat $(PROOF_BUILD)/fault.log; \
	if grep -q '^PROOF DIFFERENT' $(PROOF_BUILD)/fault.log; then echo "MUTANT PROOF FAULT SEEN ($(PROOF_FAULT_PATH) stuck at 1)"; \
	else echo "MUTANT PROOF FAULT MISSED: the proof did not end in PROOF DIFFERENT"; exit 1; fi

# One revision: GDS, sign-off, own checks. PASS when sign-off says SIGNOFF
# PASS and the own checks pass, OPEN when it says SIGNOFF OPEN and they
# pass, FAIL otherwise, written to $(SIGNOFF_LOG)-REV.status
signoff-rev:
	@rm -f $(SIGNOFF_OUT) $(SIGNOFF_LOG)-$(REV).status; \
	$(MAKE) signoff-verdict; \
	verdict=$$(grep '^SIGNOFF ' $(SIGNOFF_OUT) 2>/dev/null | tail -n 1 | cut -d' ' -f2); \
	own=PASS; $(MAKE) own-checks || own=FAIL; \
	case "$$verdict $$own" in \
	    "PASS PASS") result=PASS ;; \
	    "OPEN PASS") result=OPEN ;; \
	    *) result=FAIL ;; \
	esac; \
	echo $$result > $(SIGNOFF_LOG)-$(REV).status; \
	echo "MAKE SIGNOFF $$result ($(REV))"; \
	[ $$result != FAIL ]

# Hand-off views of the routed revision: GDS, netlists, LEF abstract,
# parasitics and Liberty by corner, and constraints by mode. They are built
# from the routed results as they stand and never start the flow.
VIEWS_DIR = $(BUILD)/views/$(REV)
VIEW_THREADS = 4
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
VIEW_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist \
    RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(VIEW_MACROS),$(SRAM_DIR)/lef/$(m).lef)
LIBS_SLOW = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach m,$(VIEW_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
LIBS_TYP = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach m,$(VIEW_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
LIBS_FAST = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach m,$(VIEW_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
RCX_RULES = $(PLATFORM_DIR)/IHP_rcx_patterns.rules
FINAL_ODB = $(ORFS_RESULTS)/6_final.odb
VIEW_ENV = VIEWS_DIR=$(VIEWS_DIR) FINAL_DEF=$(FINAL_DEF) FINAL_ODB=$(FINAL_ODB) SDC=$(SDC) \
    RCX_RULES=$(RCX_RULES) VIEW_LEFS="$(TECH_LEF) $(CELL_LEFS)" \
    LIBS_SLOW="$(LIBS_SLOW)" LIBS_TYP="$(LIBS_TYP)" LIBS_FAST="$(LIBS_FAST)"

VIEW_SPEFS = $(foreach c,slow typ fast,$(VIEWS_DIR)/elgafar_cre.$(c).spef)
VIEW_NETLISTS = $(VIEWS_DIR)/elgafar_cre.v $(VIEWS_DIR)/elgafar_cre.physical.v
VIEW_SDCS = $(foreach m,func scan_shift scan_capture model,$(VIEWS_DIR)/elgafar_cre.$(m).sdc)
VIEW_LIBS = $(foreach c,slow typ fast,$(VIEWS_DIR)/elgafar_cre_$(c).lib)
VIEW_FILES = $(VIEWS_DIR)/elgafar_cre.gds $(VIEW_NETLISTS) $(VIEW_SPEFS) $(VIEW_SDCS) $(VIEW_LIBS) \
    $(VIEWS_DIR)/elgafar_cre.lef $(VIEWS_DIR)/pins.rst

# Content stamp of the routed results
$(VIEWS_DIR)/routed.sum: FORCE
	@flow/stamp.sh $@ $(FINAL_DEF) $(FINAL_GDS) $(FINAL_ODB)

$(VIEWS_DIR)/elgafar_cre.gds: $(VIEWS_DIR)/routed.sum
	cp $(FINAL_GDS) $@

# Netlists and parasitics
$(VIEW_SPEFS) $(VIEW_NETLISTS) &: $(VIEWS_DIR)/routed.sum flow/views/extract.tcl
	@echo "views: netlists and parasitics of $(REV)"
	@$(VIEW_ENV) openroad -no_init -no_splash -exit -threads $(VIEW_THREADS) flow/views/extract.tcl \
	    > $(VIEWS_DIR)/extract.log 2>&1 || { tail -20 $(VIEWS_DIR)/extract.log; exit 1; }
	@grep "^views:" $(VIEWS_DIR)/extract.log

# Stand-alone constraints by mode, and those of the Liberty views
$(VIEW_SDCS) &: $(VIEW_SPEFS) $(SDC) flow/views/mode_sdc.tcl
	@echo "views: constraints by mode of $(REV)"
	@$(VIEW_ENV) openroad -no_init -no_splash -exit -threads $(VIEW_THREADS) flow/views/mode_sdc.tcl \
	    > $(VIEWS_DIR)/mode_sdc.log 2>&1 || { tail -20 $(VIEWS_DIR)/mode_sdc.log; exit 1; }
	@grep "^views:" $(VIEWS_DIR)/mode_sdc.log

# LEF abstract with the keep-out open
$(VIEWS_DIR)/elgafar_cre.lef: $(VIEWS_DIR)/abstract.lef flow/views/lef_abstract.py
	python3 flow/views/lef_abstract.py --abstract $< --tech $(TECH_LEF) --out $@

# Pin table by edge
$(VIEWS_DIR)/pins.rst: $(VIEWS_DIR)/routed.sum flow/views/pin_table.py
	python3 flow/views/pin_table.py $(FINAL_DEF) > $@

include tools/views.mk

views: $(VIEW_FILES)
	@$(MAKE) --no-print-directory views-check

# Own check of the views: pins, outline and keep-out of the LEF against the
# DEF, antenna figures against the kit, and the port timing of each Liberty
# view against the flat block at slow and fast
views-check:
	@status=0; mkdir -p $(VIEWS_DIR)/check; \
	for run in flat.slow model.slow flat.fast model.fast model.typ; do \
	    echo "views: port timing, $$run design"; \
	    SIDE=$${run%.*} CORNER=$${run#*.} TIMING_OUT=$(VIEWS_DIR)/check/$$run.tsv $(VIEW_ENV) \
	        sta -no_init -no_splash -exit flow/checks/views_timing.tcl > $(VIEWS_DIR)/check/$$run.log 2>&1 \
	        || { tail -5 $(VIEWS_DIR)/check/$$run.log; rm -f $(VIEWS_DIR)/check/$$run.tsv; status=1; }; \
	done; \
	python3 flow/checks/views_check.py --views $(VIEWS_DIR) --def $(FINAL_DEF) --cell-lefs $(CELL_LEFS) \
	    --pin-table doc/pins.rst --tolerance 0.05 || status=1; \
	exit $$status
