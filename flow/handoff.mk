# ============================================================================
# handoff.mk
# Hand-off views of the final database and their read-back
# ============================================================================

# Views come from the flow's last database unless VIEW_SOURCE names another.
VIEW_SOURCE ?= $(ECO_LAST)
export VIEW_SOURCE

VIEWS           = $(BUILD)/views
VIEW_CHECKS     = $(VIEWS)/checks
HANDOFF_MODES   = func shift
HANDOFF_CORNERS = slow typ fast
STA             = sta -no_init -no_splash -exit

# the log's tail on failure
handoff_fail = || (tail -30 $(1); exit 1)

VIEW_FILES = $(VIEWS)/bdet.gds $(VIEWS)/bdet.lef $(VIEWS)/bdet_slow.lib $(VIEWS)/bdet_fast.lib \
  $(VIEWS)/bdet.v $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS)/bdet_$(corner).spef) \
  $(VIEWS)/bdet.sdc $(VIEWS)/bdet_pins.txt $(VIEWS)/bdet_sky130.v

VIEW_READBACK = $(VIEW_CHECKS)/lef.log $(VIEW_CHECKS)/liberty.log $(VIEW_CHECKS)/gds.log \
  $(VIEW_CHECKS)/sky130.log \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(VIEW_CHECKS)/timing_$(mode)_$(corner).log))

.PHONY: views views-check

views:       $(VIEW_FILES)
views-check: $(VIEW_READBACK)

# ============================================================================
# Abstract, netlist and parasitics
# ============================================================================

$(STAMPS)/views.hash: flow/views.tcl $(FLOW_COMMON) $(BUILD)/$(VIEW_SOURCE).odb

$(VIEWS)/bdet.lef: $(STAMPS)/views.hash
	@mkdir -p $(LOGS) $(REPORTS) $(VIEWS)
	$(call RUN_TIME,views) \
	  env VIEW_CORNER= $(OPENROAD) flow/views.tcl > $(LOGS)/views.log 2>&1 $(call handoff_fail,$(LOGS)/views.log)

$(VIEWS)/bdet.v $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS)/bdet_$(corner).spef): $(VIEWS)/bdet.lef

# ============================================================================
# SDC
# ============================================================================

# Each mode and corner is measured in a session of its own, with that
# corner's Liberty alone, as sign-off times it.

# mode, corner
define handoff_figures
$(STAMPS)/handoff_sdc_$(1)_$(2).hash: flow/handoff/sdc_figures.tcl $(FLOW_COMMON) $(BUILD)/$(VIEW_SOURCE).odb \
  $(VIEWS)/bdet_$(2).spef

$(VIEWS)/sdc/$(1)_$(2).tcl: $(STAMPS)/handoff_sdc_$(1)_$(2).hash
	@mkdir -p $(VIEWS)/sdc
	$(call RUN_TIME,handoff_sdc_$(1)_$(2)) \
	  env HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) $(OPENROAD) flow/handoff/sdc_figures.tcl \
	  > $(LOGS)/handoff_sdc_$(1)_$(2).log 2>&1 $(call handoff_fail,$(LOGS)/handoff_sdc_$(1)_$(2).log)
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_figures,$(mode),$(corner)))))

HANDOFF_FIGURES = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(VIEWS)/sdc/$(mode)_$(corner).tcl))

$(VIEWS)/bdet.sdc: flow/handoff/sdc.tcl $(HANDOFF_FIGURES)
	$(OPENROAD) flow/handoff/sdc.tcl > $(LOGS)/handoff_sdc.log 2>&1 \
	  $(call handoff_fail,$(LOGS)/handoff_sdc.log)

# ============================================================================
# Liberty, pin order, GDS and the sky130 reference
# ============================================================================

# Each Liberty file is written in a session with its own corner alone, since
# with both loaded the fast view takes the slow clock-to-output delays.

# corner
define handoff_liberty
$(STAMPS)/views_$(1).hash: flow/views.tcl $(FLOW_COMMON) $(BUILD)/$(VIEW_SOURCE).odb $(VIEWS)/bdet.sdc \
  $(VIEWS)/bdet_$(1).spef

$(VIEWS)/bdet_$(1).lib: $(STAMPS)/views_$(1).hash
	$(call RUN_TIME,views_$(1)) \
	  env VIEW_CORNER=$(1) $(OPENROAD) flow/views.tcl > $(LOGS)/views_$(1).log 2>&1 \
	  $(call handoff_fail,$(LOGS)/views_$(1).log)
endef

$(foreach corner,slow fast,$(eval $(call handoff_liberty,$(corner))))

$(VIEWS)/bdet_pins.txt: flow/handoff/pin_order.tcl $(VIEWS)/bdet.sdc $(STAMPS)/views.hash
	$(OPENROAD) flow/handoff/pin_order.tcl > $(LOGS)/handoff_pins.log 2>&1 \
	  $(call handoff_fail,$(LOGS)/handoff_pins.log)

$(VIEWS)/bdet.gds: $(BUILD)/$(VIEW_SOURCE).gds
	@mkdir -p $(VIEWS)
	cp $< $@.tmp
	mv $@.tmp $@

# The reference netlist is the fanout-buffered one that the bench and the
# packet comparison run on. Its target always runs, so the copy is only
# replaced when it changed.
$(VIEWS)/bdet_sky130.v: sky130-netlist
	@mkdir -p $(VIEWS)
	cmp -s $(SKY130_BUFFERED) $@ || cp $(SKY130_BUFFERED) $@

# ============================================================================
# Read-back
# ============================================================================

# Each view is read once by the tool that would use it. A check writes its
# log under its final name only when it passed.

$(VIEW_CHECKS)/lef.log: flow/handoff/check_lef.tcl $(VIEWS)/bdet.lef $(VIEWS)/bdet_pins.txt
	@mkdir -p $(VIEW_CHECKS)
	env LEF=$(VIEWS)/bdet.lef PINS=$(VIEWS)/bdet_pins.txt \
	  $(OPENROAD) flow/handoff/check_lef.tcl > $@.tmp 2>&1 $(call handoff_fail,$@.tmp)
	mv $@.tmp $@

$(VIEW_CHECKS)/liberty.log: flow/handoff/check_liberty.tcl $(VIEWS)/bdet_slow.lib $(VIEWS)/bdet_fast.lib \
  $(VIEWS)/bdet_pins.txt
	@mkdir -p $(VIEW_CHECKS)
	env LIBERTY="$(VIEWS)/bdet_slow.lib $(VIEWS)/bdet_fast.lib" PINS=$(VIEWS)/bdet_pins.txt WORK=$(VIEW_CHECKS) \
	  $(STA) flow/handoff/check_liberty.tcl > $@.tmp 2>&1 $(call handoff_fail,$@.tmp)
	mv $@.tmp $@

$(VIEW_CHECKS)/gds.log: flow/handoff/check_gds.py $(VIEWS)/bdet.gds $(VIEWS)/bdet.lef
	@mkdir -p $(VIEW_CHECKS)
	klayout -zz -r flow/handoff/check_gds.py -rd gds_file=$(VIEWS)/bdet.gds -rd lef_file=$(VIEWS)/bdet.lef \
	  > $@.tmp 2>&1 $(call handoff_fail,$@.tmp)
	mv $@.tmp $@

$(VIEW_CHECKS)/sky130.log: flow/handoff/check_sky130.tcl $(VIEWS)/bdet_sky130.v $(VIEWS)/bdet_pins.txt
	@mkdir -p $(VIEW_CHECKS)
	env NETLIST=$(VIEWS)/bdet_sky130.v PINS=$(VIEWS)/bdet_pins.txt \
	  $(STA) flow/handoff/check_sky130.tcl > $@.tmp 2>&1 $(call handoff_fail,$@.tmp)
	mv $@.tmp $@

# The netlist, the SPEF and the SDC of one mode and corner, timed against the
# figures of the flow's SDC on the database
define handoff_timing_check
$(VIEW_CHECKS)/timing_$(1)_$(2).log: flow/handoff/check_timing.tcl $(VIEWS)/bdet.v $(VIEWS)/bdet_$(2).spef \
  $(VIEWS)/bdet.sdc $(VIEWS)/sdc/$(1)_$(2).tcl
	@mkdir -p $(VIEW_CHECKS)
	env MODE=$(1) CORNER=$(2) NETLIST=$(VIEWS)/bdet.v SPEF=$(VIEWS)/bdet_$(2).spef SDC=$(VIEWS)/bdet.sdc \
	  FIGURES=$(VIEWS)/sdc/$(1)_$(2).tcl $(STA) flow/handoff/check_timing.tcl > $$@.tmp 2>&1 \
	  $(call handoff_fail,$$@.tmp)
	mv $$@.tmp $$@
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_timing_check,$(mode),$(corner)))))
