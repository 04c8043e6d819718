CHIP_WORK = build/flow/mrc_chip
CHIP_RESULTS = $(CHIP_WORK)/results/ihp-sg13g2/mrc_chip/base
CHIP_PLACED = $(CHIP_RESULTS)/3_place.odb
CHIP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/mrc_chip/config.mk \
            WORK_HOME=$(CHIP_WORK) NUM_CORES=$(NUM_CORES)
CHIP_OPENROAD = openroad -exit -no_init -no_splash -threads $(NUM_CORES)

.PHONY: chip-netlist chip-synth chip-floorplan chip-place chip-cts chip-grt chip-route chip-final chip-early chip-early-placed chip-host-out-timing \
        chip-host-in-timing chip-check-floorplan chip-check-floorplan-bad chip-picture chip-picture-placed chip-clean

# FLOW STAGES
# The netlist alone needs no view of the partition, so the early checks can
# run before the partition has been placed.
chip-netlist:
	$(CHIP_FLOW) $(CHIP_RESULTS)/1_2_yosys.v

chip-synth:
	$(CHIP_FLOW) synth

chip-floorplan:
	$(CHIP_FLOW) floorplan

chip-place:
	$(CHIP_FLOW) place

chip-cts:
	$(CHIP_FLOW) cts

chip-grt:
	$(CHIP_FLOW) grt

chip-route:
	$(CHIP_FLOW) route

# FINAL GDS
# The seal ring and the metal fill go into the top cell of the streamed GDS
# alone, with the kit's scripts. The kit's Activ and GatPoly fill of the flat
# chip does not end in a session's time (no_activ), so device_fill.py runs the
# kit's fill macro on the free space outside the cells alone, and
# metal_fill.py fills the windows that the kit's metal fill leaves thin.
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_KLAYOUT_RUN = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts
CHIP_DIE_UM = $(word 3,$(shell sed -n 's/^export DIE_AREA *= *//p' flow/mrc_chip/config.mk))
CHIP_GDS = $(CHIP_RESULTS)/mrc_chip.gds

chip-final:
	$(CHIP_FLOW) finish
	rm -f $(CHIP_GDS) $(CHIP_WORK)/sealed.gds $(CHIP_WORK)/kit_filled.gds $(CHIP_WORK)/metal_filled.gds
	$(KIT_KLAYOUT_RUN)/sealring.py -rd width=$(CHIP_DIE_UM) -rd height=$(CHIP_DIE_UM) \
	    -rd input=$(CHIP_RESULTS)/6_final.gds -rd output=$(CHIP_WORK)/sealed.gds
	$(KIT_KLAYOUT_RUN)/filler.py -rd output_file=$(CHIP_WORK)/kit_filled.gds -rd no_activ $(CHIP_WORK)/sealed.gds
	$(PYTHON_EXE) flow/mrc_chip/metal_fill.py $(CHIP_WORK)/kit_filled.gds $(CHIP_WORK)/metal_filled.gds
	$(PYTHON_EXE) flow/mrc_chip/device_fill.py $(CHIP_WORK)/metal_filled.gds $(CHIP_GDS) $(CHIP_WORK)/device_fill
	test -s $(CHIP_GDS)

# CHECKS
chip-early: chip-netlist
	signoff run signoff/mrc_chip.toml --early $(CHIP_RESULTS)/1_2_yosys.v --out $(CHIP_WORK)/early

chip-early-placed:
	signoff run signoff/mrc_chip.toml --early $(CHIP_PLACED) --out $(CHIP_WORK)/early_placed

# One corner a session, because a generated clock's latency mixes corners.
# Both corners run before the target fails.
chip-host-out-timing:
	@failed=0; \
	for corner in slow fast; do \
	    CORNER=$$corner ODB=$(CHIP_PLACED) SDC=constraints/mrc_chip/func.sdc \
	        $(CHIP_OPENROAD) flow/mrc_chip/host_out_timing.tcl >$(CHIP_WORK)/host_out_$$corner.log 2>&1 || failed=1; \
	    grep -v STA-1212 $(CHIP_WORK)/host_out_$$corner.log; \
	done; \
	test $$failed -eq 0

chip-host-in-timing:
	@failed=0; \
	for corner in slow fast; do \
	    CORNER=$$corner ODB=$(CHIP_PLACED) SDC=constraints/mrc_chip/func.sdc \
	        $(CHIP_OPENROAD) flow/mrc_chip/host_in_timing.tcl >$(CHIP_WORK)/host_in_$$corner.log 2>&1 || failed=1; \
	    grep -E '^(ports|first half|second half|HOST_IN)' $(CHIP_WORK)/host_in_$$corner.log; \
	done; \
	test $$failed -eq 0

chip-check-floorplan:
	CHECK_DB=$(CHIP_PLACED) CHECK_TARGETS=flow/mrc_chip/targets.tcl \
	    $(CHIP_OPENROAD) flow/check_floorplan.tcl

# BAD INPUT
# A copy of the chip with one west VDD pad on the east side must fail on both
# sides' pad counts and supplies.
chip-check-floorplan-bad:
	mkdir -p $(CHIP_WORK)/floorplan_bad
	ODB=$(CHIP_PLACED) OUT=$(CHIP_WORK)/floorplan_bad/moved_pad.odb \
	    $(CHIP_OPENROAD) tests/floorplan/moved_pad.tcl
	! CHECK_DB=$(CHIP_WORK)/floorplan_bad/moved_pad.odb CHECK_TARGETS=flow/mrc_chip/targets.tcl \
	    $(CHIP_OPENROAD) flow/check_floorplan.tcl >$(CHIP_WORK)/floorplan_bad/check.log 2>&1
	grep '^FAIL' $(CHIP_WORK)/floorplan_bad/check.log
	grep -q '^FAIL 19 pads on the west side, expected 20' $(CHIP_WORK)/floorplan_bad/check.log
	grep -q '^FAIL 20 pads on the east side, expected 19' $(CHIP_WORK)/floorplan_bad/check.log
	grep -q '^FAIL 1 sg13g2_IOPadVdd on the east side, expected 0' $(CHIP_WORK)/floorplan_bad/check.log
	@echo "FLOORPLAN BAD INPUT PASS: the check fails on a pad moved from the west to the east side"

# PICTURES
# The routed layout is cut to a small palette, so that it stays under 300 kB.
CHIP_FILL_LEF = $(wildcard $(or $(FILL_VIEWS),build/flow/mrc_fill/results/ihp-sg13g2/mrc_fill/base)/mrc_fill.lef)

chip-picture:
	DEF=$(CHIP_RESULTS)/6_final.def IMAGE=runs/mrc_chip_layout.png MACRO_LEFS="$(CHIP_FILL_LEF)" \
	    $(PYTHON_EXE) flow/mrc_chip/picture.py
	convert runs/mrc_chip_layout.png -colors 64 PNG8:runs/mrc_chip_layout.png
	test $$(stat -c %s runs/mrc_chip_layout.png) -lt 300000

chip-picture-placed:
	echo 'read_db $(CHIP_PLACED); write_def $(CHIP_WORK)/placed.def' >$(CHIP_WORK)/write_def.tcl
	$(CHIP_OPENROAD) $(CHIP_WORK)/write_def.tcl
	DEF=$(CHIP_WORK)/placed.def IMAGE=runs/mrc_chip_placed.png MACRO_LEFS="$(CHIP_FILL_LEF)" \
	    $(PYTHON_EXE) flow/mrc_chip/picture.py

chip-clean:
	rm -rf $(CHIP_WORK)
