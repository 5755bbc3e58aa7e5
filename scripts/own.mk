# ============================================================================
# own.mk
# Project checks outside the sign-off command
# ============================================================================

# check-floorplan (starting utilization, region density, pins, scan and
# layer rules on the placed database) is defined in the Makefile.
OWN_CHECKS = check-floorplan xcheck scan-shift idle-power clock-insertion clock-gates \
  sky130 sky130-bench ref-compare

SKY130_WORK     = $(abspath build/own/sky130)
SKY130_NETLIST  = $(SKY130_WORK)/results/sky130hd/bdet_sky130/base/1_2_yosys.v
SKY130_BUFFERED = build/own/sky130/bdet_sky130.v

.PHONY: own-checks $(OWN_CHECKS) sky130-synth sky130-netlist

# Every check runs, and the target fails if any of them failed.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"

xcheck:
	scripts/xcheck.sh

scan-shift:
	scripts/scan_shift.sh $(BUILD)/$(ECO_LAST).odb

idle-power:
	scripts/idle_power.sh $(BUILD)/$(ECO_LAST).odb

clock-insertion:
	scripts/clock_insertion.sh $(BUILD)/$(ECO_LAST).odb

clock-gates:
	scripts/clock_gates.sh

# The kit's deck without credit for diodes that only a higher metal joins. It
# is a reading for the integration notes, not a check: sign-off's antenna
# check judges every net, the SRAM inputs included, from the LEF's values.
antenna-strict:
	scripts/antenna_strict.py $(BUILD)/$(ECO_LAST).gds

# ============================================================================
# sky130 reference
# ============================================================================

sky130-synth:
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/sky130/config.mk) \
	  WORK_HOME=$(SKY130_WORK) NUM_CORES=2 synth

sky130-netlist: sky130-synth
	flow/sky130/buffer.sh $(SKY130_NETLIST)

sky130: sky130-netlist
	flow/sky130/timing.sh $(SKY130_BUFFERED)

sky130-bench: sky130-netlist
	scripts/ref_bench.sh $(SKY130_BUFFERED)

ref-compare: sky130-netlist
	scripts/ref_compare.sh build/flow/1_synth.v $(SKY130_BUFFERED)
