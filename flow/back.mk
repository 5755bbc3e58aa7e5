# ============================================================================
# back.mk
# Clock tree, routing, GDS, ECO and hand-off views
# ============================================================================

# Detailed routing takes its own thread count, every other stage NUM_CORES.
ROUTE_CORES ?= 8
export ROUTE_CORES

VIEWS    = $(BUILD)/views
KLAYOUT  = klayout -zz -r flow/gds.py
RUN_TIME = /usr/bin/time -f "$(1) %e s %M kB" -a -o $(REPORTS)/runtimes.txt

.PHONY: cts route final eco eco2 views

cts:   $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
final: $(BUILD)/6_final.odb $(BUILD)/6_final.gds
eco:   $(BUILD)/7_eco.odb $(BUILD)/7_eco.gds
eco2:  $(BUILD)/9_eco.odb $(BUILD)/9_eco.gds
views: $(VIEWS)/bdet.lef $(VIEWS)/bdet_slow.lib $(VIEWS)/bdet_fast.lib

# ============================================================================
# Clock tree and routing
# ============================================================================

# stage name, script, input database
define back_stage
$(STAMPS)/$(1).hash: flow/$(2).tcl $(FLOW_COMMON) $(BUILD)/$(3) $(4)

$(BUILD)/$(1).odb: $(STAMPS)/$(1).hash
	@mkdir -p $(LOGS) $(REPORTS)
	$(call RUN_TIME,$(1)) \
	  $(OPENROAD) flow/$(2).tcl > $(LOGS)/$(1).log 2>&1 || (tail -30 $(LOGS)/$(1).log; exit 1)
endef

$(eval $(call back_stage,4_cts,cts,3_place.odb))
$(eval $(call back_stage,5_route,route,4_cts.odb))

# ============================================================================
# Fill, final database and GDS
# ============================================================================

# KLayout takes the format from the file name, so the partial file ends in
# .gds too.

$(eval $(call back_stage,6_final,finish,5_route.odb))

$(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.sdc: $(BUILD)/6_final.odb

$(STAMPS)/6_final_gds.hash: flow/gds.py $(BUILD)/6_final.def

$(BUILD)/6_final.gds: $(STAMPS)/6_final_gds.hash
	$(call RUN_TIME,6_final_gds) \
	  $(KLAYOUT) -rd def_file=$(BUILD)/6_final.def -rd gds_file=$(BUILD)/6_final.tmp.gds \
	  > $(LOGS)/6_final_gds.log 2>&1 || (tail -30 $(LOGS)/6_final_gds.log; exit 1)
	mv $(BUILD)/6_final.tmp.gds $@

# ============================================================================
# ECO on the final database
# ============================================================================

$(eval $(call back_stage,7_eco,eco,6_final.odb))

$(BUILD)/7_eco.def $(BUILD)/7_eco.v $(BUILD)/7_eco.sdc: $(BUILD)/7_eco.odb

$(STAMPS)/7_eco_gds.hash: flow/gds.py $(BUILD)/7_eco.def

$(BUILD)/7_eco.gds: $(STAMPS)/7_eco_gds.hash
	$(call RUN_TIME,7_eco_gds) \
	  $(KLAYOUT) -rd def_file=$(BUILD)/7_eco.def -rd gds_file=$(BUILD)/7_eco.tmp.gds \
	  > $(LOGS)/7_eco_gds.log 2>&1 || (tail -30 $(LOGS)/7_eco_gds.log; exit 1)
	mv $(BUILD)/7_eco.tmp.gds $@

# ============================================================================
# Later ECO rounds, each on the last round's database and extraction
# ============================================================================

# stage name, input stage
define eco_round
$(BUILD)/$(2)_after_slow.spef $(BUILD)/$(2)_after_typ.spef $(BUILD)/$(2)_after_fast.spef: $(BUILD)/$(2).odb

$(STAMPS)/$(1).hash: flow/eco2.tcl flow/eco_lib.tcl $(FLOW_COMMON) $(BUILD)/$(2).odb \
  $(BUILD)/$(2)_after_slow.spef $(BUILD)/$(2)_after_typ.spef $(BUILD)/$(2)_after_fast.spef

$(BUILD)/$(1).odb: $(STAMPS)/$(1).hash
	@mkdir -p $(LOGS) $(REPORTS)
	$(call RUN_TIME,$(1)) \
	  env ECO_INPUT=$(2) ECO_STAGE=$(1) $(OPENROAD) flow/eco2.tcl > $(LOGS)/$(1).log 2>&1 \
	  || (tail -30 $(LOGS)/$(1).log; exit 1)

$(BUILD)/$(1).def $(BUILD)/$(1).v $(BUILD)/$(1).sdc: $(BUILD)/$(1).odb

$(STAMPS)/$(1)_gds.hash: flow/gds.py $(BUILD)/$(1).def

$(BUILD)/$(1).gds: $(STAMPS)/$(1)_gds.hash
	$(call RUN_TIME,$(1)_gds) \
	  $(KLAYOUT) -rd def_file=$(BUILD)/$(1).def -rd gds_file=$(BUILD)/$(1).tmp.gds \
	  > $(LOGS)/$(1)_gds.log 2>&1 || (tail -30 $(LOGS)/$(1)_gds.log; exit 1)
	mv $(BUILD)/$(1).tmp.gds $@
endef

$(eval $(call eco_round,8_eco,7_eco))
$(eval $(call eco_round,9_eco,8_eco))

# ============================================================================
# Hand-off views
# ============================================================================

# Views come from the ECO's database, the last of the flow.
VIEW_SOURCE ?= 7_eco
export VIEW_SOURCE

$(STAMPS)/views.hash: flow/views.tcl $(FLOW_COMMON) $(BUILD)/$(VIEW_SOURCE).odb

# The LEF, netlist, SDC and both SPEF files come from one session. Each
# Liberty file is written in a session with its own corner alone, since with
# both loaded the fast view takes the slow clock-to-output delays.
$(VIEWS)/bdet.lef: $(STAMPS)/views.hash
	@mkdir -p $(LOGS) $(REPORTS) $(VIEWS)
	$(call RUN_TIME,views) \
	  env VIEW_CORNER= $(OPENROAD) flow/views.tcl > $(LOGS)/views.log 2>&1 \
	  || (tail -30 $(LOGS)/views.log; exit 1)

$(VIEWS)/bdet_%.lib: $(VIEWS)/bdet.lef
	$(call RUN_TIME,views_$*) \
	  env VIEW_CORNER=$* $(OPENROAD) flow/views.tcl > $(LOGS)/views_$*.log 2>&1 \
	  || (tail -30 $(LOGS)/views_$*.log; exit 1)
