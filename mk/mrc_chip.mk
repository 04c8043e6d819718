CHIP_WORK = build/flow/mrc_chip
CHIP_RESULTS = $(CHIP_WORK)/results/ihp-sg13g2/mrc_chip/base
CHIP_PLACED = $(CHIP_RESULTS)/3_place.odb
CHIP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/mrc_chip/config.mk \
            WORK_HOME=$(CHIP_WORK) NUM_CORES=$(NUM_CORES)
CHIP_OPENROAD = openroad -exit -no_init -no_splash -threads $(NUM_CORES)

.PHONY: chip-netlist chip-synth chip-floorplan chip-place chip-early chip-early-placed chip-host-out-timing \
        chip-host-in-timing chip-check-floorplan chip-picture chip-clean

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

# PICTURE
chip-picture:
	echo 'read_db $(CHIP_PLACED); write_def $(CHIP_WORK)/placed.def' >$(CHIP_WORK)/write_def.tcl
	$(CHIP_OPENROAD) $(CHIP_WORK)/write_def.tcl
	DEF=$(CHIP_WORK)/placed.def IMAGE=runs/mrc_chip_placed.png \
	    MACRO_LEFS="$(wildcard build/flow/mrc_fill/results/ihp-sg13g2/mrc_fill/base/mrc_fill.lef)" \
	    $(PYTHON_EXE) flow/mrc_chip/picture.py

chip-clean:
	rm -rf $(CHIP_WORK)
