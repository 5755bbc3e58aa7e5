# ============================================================================
# Makefile
# bdet synthesis, floorplan, placement and checks
# ============================================================================

NUM_CORES ?= 8
BUILD     ?= build/flow

ORFS_WORK    = $(CURDIR)/$(BUILD)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/bdet/base
ORFS_REPORTS = $(ORFS_WORK)/reports/ihp-sg13g2/bdet/base
ORFS_MAKE    = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
               WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES)

# OpenROAD runs with address-space randomisation off where the machine
# allows it (setarch -R; a container's default seccomp profile refuses it).
# The global placer's result depends on where its data lie in memory: three
# runs on one database at one thread gave three placements with it on, and
# two runs with it off gave byte-identical databases (probe det-2,
# runs/route.rst section 53).
NO_ASLR := $(shell setarch -R true >/dev/null 2>&1 && echo setarch -R)
OPENROAD = $(NO_ASLR) openroad -no_init -exit -threads $(NUM_CORES)
STAMPS   = $(BUILD)/stamps
LOGS     = $(BUILD)/logs
REPORTS  = $(BUILD)/reports

RTL         := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_COMMON  = flow/common.tcl flow/bdet.sdc

export NUM_CORES
export FLOW_BUILD = $(BUILD)

.PHONY: synth floorplan place check-floorplan early FORCE

synth:     $(BUILD)/1_synth.odb
floorplan: $(BUILD)/2_5_pdn.odb
place:     $(REPORTS)/3_place.summary.rpt

# ============================================================================
# Input hashes
# ============================================================================

# A stamp holds the hash of its inputs and is rewritten only when that hash
# changes, so a stage reruns when the content of its inputs changes and not
# when their dates do.
$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@sha1sum $(filter-out FORCE,$^) | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# ============================================================================
# Synthesis
# ============================================================================

$(STAMPS)/1_synth.hash: $(RTL) design.json flow/config.mk flow/bdet.sdc

$(BUILD)/1_synth.odb: $(STAMPS)/1_synth.hash
	@mkdir -p $(LOGS) $(REPORTS)
	$(ORFS_MAKE) clean_synth > $(LOGS)/1_synth.log 2>&1
	/usr/bin/time -f "1_synth %e s" -a -o $(REPORTS)/runtimes.txt \
	  $(ORFS_MAKE) synth >> $(LOGS)/1_synth.log 2>&1 || (tail -30 $(LOGS)/1_synth.log; exit 1)
	cp $(ORFS_REPORTS)/synth_stat.txt $(REPORTS)/1_synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@

# ============================================================================
# OpenROAD stages
# ============================================================================

# OpenROAD with its whole session on a given number of threads
OPENROAD_THREADS = env NUM_CORES=$(1) $(NO_ASLR) openroad -no_init -exit -threads $(1)

# stage name, script, input database
define stage
$(STAMPS)/$(1).hash: flow/$(2).tcl $(FLOW_COMMON) $(BUILD)/$(3)

$(BUILD)/$(1).odb: $(STAMPS)/$(1).hash
	@mkdir -p $(LOGS) $(REPORTS)
	/usr/bin/time -f "$(1) %e s" -a -o $(REPORTS)/runtimes.txt \
	  $(OPENROAD) flow/$(2).tcl > $(LOGS)/$(1).log 2>&1 || (tail -30 $(LOGS)/$(1).log; exit 1)
endef

$(eval $(call stage,2_1_floorplan,floorplan,1_synth.odb))
$(eval $(call stage,2_2_macros,macro_place,2_1_floorplan.odb))
$(eval $(call stage,2_3_pins,pin_place,2_2_macros.odb))
$(eval $(call stage,2_4_scan_swap,scan_swap,2_3_pins.odb))
$(eval $(call stage,2_5_pdn,pdn,2_4_scan_swap.odb))

# The global placer's result depends on where its data lie in memory. With
# address-space randomisation off, two sessions at one thread gave the same
# database, and two with the placer alone on one thread and the session on 8
# gave two placements (probe det-3, runs/route.rst section 54). A divergence
# (GPL-0307) gets a second session with a smaller phi coefficient
# (flow/global_place.tcl). The stage adds each SRAM output fence's members
# in the order of their names: in the order of their handles' strings, which
# follow where the data lie, one database placed in two clones at different
# paths with different environments converged in one and diverged in the
# other, and in name order both sessions gave the same log, the same
# divergence and, after the retry, byte-identical databases (probe det-4,
# runs/route.rst section 56).
$(STAMPS)/3_1_global_place.hash: flow/global_place.tcl $(FLOW_COMMON) $(BUILD)/2_5_pdn.odb

$(BUILD)/3_1_global_place.odb: $(STAMPS)/3_1_global_place.hash
	@mkdir -p $(LOGS) $(REPORTS)
	/usr/bin/time -f "3_1_global_place %e s" -a -o $(REPORTS)/runtimes.txt sh -c '\
	  $(call OPENROAD_THREADS,1) flow/global_place.tcl > $(LOGS)/3_1_global_place.log 2>&1 \
	  || { grep -q GPL-0307 $(LOGS)/3_1_global_place.log \
	       && GPL_MAX_PHI_COEF=1.03 $(call OPENROAD_THREADS,1) flow/global_place.tcl \
	          > $(LOGS)/3_1_global_place_retry.log 2>&1; }' \
	  || (tail -30 $(LOGS)/3_1_global_place*.log; exit 1)

$(eval $(call stage,3_2_scan_stitch,scan_stitch,3_1_global_place.odb))
$(eval $(call stage,3_place,detail_place,3_2_scan_stitch.odb))

$(STAMPS)/3_place_report.hash: flow/report_place.tcl $(FLOW_COMMON) $(BUILD)/3_place.odb

$(REPORTS)/3_place.summary.rpt: $(STAMPS)/3_place_report.hash
	/usr/bin/time -f "3_place_report %e s" -a -o $(REPORTS)/runtimes.txt \
	  $(OPENROAD) flow/report_place.tcl > $(LOGS)/3_place_report.log 2>&1 || (tail -30 $(LOGS)/3_place_report.log; exit 1)

# ============================================================================
# Checks
# ============================================================================

check-floorplan: $(BUILD)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

early: $(BUILD)/3_place.odb
	signoff run signoff/bdet.toml --early $(BUILD)/3_place.odb --out build/signoff-early

# ============================================================================
# Continuous integration
# ============================================================================

# Function checks, the flow through placement with its rules check, and the
# early sign-off of the placed database. Each step fails the target.
.PHONY: ci ci-function model-test

model-test:
	python3 model/test_model.py

ci-function:
	signoff run signoff/bdet.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out build/signoff-ci

CI_CORES ?= 8

ci: model-test ci-function place check-floorplan early

# ============================================================================
# Sign-off and hand-off
# ============================================================================

# The whole build from RTL to GDS, the hand-off views, the project's own
# checks and the sign-off command. Every step runs, and the target fails if
# any of them failed.
.PHONY: signoff handoff

handoff: eco views views-check

# The sign-off run comes first, so that the own checks read its extraction.
# It judges the flow's last database (ECO_LAST).
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: eco views
	@status=0; \
	signoff run signoff/bdet.toml -j 8 -D final=$(ECO_LAST) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

include scripts/own.mk
include flow/back.mk
include flow/handoff.mk
