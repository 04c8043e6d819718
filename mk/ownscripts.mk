OWN_WORK = build/ownscripts
OWN_OPENROAD = openroad -exit -no_init -no_splash -threads $(NUM_CORES)
OWN_FILL_RESULTS = build/flow/mrc_fill/results/ihp-sg13g2/mrc_fill/base
OWN_CHIP_RESULTS = build/flow/mrc_chip/results/ihp-sg13g2/mrc_chip/base
OWN_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref

# The most advanced database of a level from the stages given, else the final one, so that a
# level that has not got that far fails by name.
latest_db = $(or $(firstword $(wildcard $(addprefix $(1)/,$(addsuffix .odb,$(2))))),$(1)/6_final.odb)
TREE_STAGES = 6_final 5_3_fillcell 5_2_route 5_1_grt 4_cts
PLACED_STAGES = $(TREE_STAGES) 3_place

# Runs one script, shows its own lines and needs both its exit status and its PASS line.
# Arguments: log name, script, environment, PASS prefix.
define own_check
	@mkdir -p $(OWN_WORK)
	@$(3) $(OWN_OPENROAD) $(2) >$(OWN_WORK)/$(1).log 2>&1; status=$$?; \
	grep -v -E '^\[(INFO|WARNING)' $(OWN_WORK)/$(1).log; \
	test $$status -eq 0 && grep -q '^$(4) PASS' $(OWN_WORK)/$(1).log
endef

.PHONY: check-insertion check-insertion-fill check-insertion-chip check-hold-share check-utilization

# CLOCK INSERTION AND SKEW
# The partition is held to its own budget from its clock pin. Its earliest and latest latency
# then stand in for its flops and SRAMs behind its clock pin at the top, which is held to the
# limit from the pads.
SLOW_STDCELL = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# The views that the flow and sign-off read: the 64x64 SRAM from the platform, the 512x32 from the kit.
FILL_SLOW_LIBS = $(SLOW_STDCELL) $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
CHIP_SLOW_LIBS = $(SLOW_STDCELL) $(OWN_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
                 $(OWN_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(OWN_FILL_RESULTS)/mrc_fill_slow.lib
INSERTION_FILL_DB ?= $(call latest_db,$(OWN_FILL_RESULTS),$(TREE_STAGES))
INSERTION_CHIP_DB ?= $(call latest_db,$(OWN_CHIP_RESULTS),$(TREE_STAGES))
# A routed database is timed with its own parasitics and never with placement estimates.
routed_spef = $(if $(filter %/6_final.odb,$(1)),$(1:.odb=.spef))
FILL_LATENCY = $(OWN_WORK)/mrc_fill_latency.txt

check-insertion:
	@status=0; \
	$(MAKE) --no-print-directory check-insertion-fill || status=1; \
	$(MAKE) --no-print-directory check-insertion-chip || status=1; \
	exit $$status

check-insertion-fill:
	@rm -f $(FILL_LATENCY)
	$(call own_check,insertion_mrc_fill,scripts/clock_insertion.tcl,\
	    INSERTION_DB=$(INSERTION_FILL_DB) INSERTION_SPEF="$(call routed_spef,$(INSERTION_FILL_DB))" \
	    INSERTION_SDC=constraints/mrc_fill/func.sdc INSERTION_LIBS="$(FILL_SLOW_LIBS)" \
	    INSERTION_CLOCKS=core_clk INSERTION_LIMIT=1.8 INSERTION_LATENCY_FILE=$(FILL_LATENCY),INSERTION)

check-insertion-chip:
	$(call own_check,insertion_mrc_chip,scripts/clock_insertion.tcl,\
	    INSERTION_DB=$(INSERTION_CHIP_DB) INSERTION_SPEF="$(call routed_spef,$(INSERTION_CHIP_DB))" \
	    INSERTION_SDC=constraints/mrc_chip/func.sdc INSERTION_LIBS="$(CHIP_SLOW_LIBS)" \
	    INSERTION_CLOCKS="core_clk io_clk spi_sck" INSERTION_LIMIT=3.5 \
	    INSERTION_BLOCKS="u_core.u_fill/core_clk $$(awk '$$1 == "core_clk" {print $$2 " " $$3}' $(FILL_LATENCY) 2>/dev/null)",INSERTION)

# HOLD BUFFER AREA
HOLD_DBS ?= $(call latest_db,$(OWN_FILL_RESULTS),$(TREE_STAGES)) $(call latest_db,$(OWN_CHIP_RESULTS),$(TREE_STAGES))

check-hold-share:
	$(call own_check,hold_share,scripts/hold_buffer_share.tcl,HOLD_DBS="$(HOLD_DBS)",HOLD SHARE)

# FLAT UTILIZATION
UTIL_CHIP_DB ?= $(call latest_db,$(OWN_CHIP_RESULTS),$(PLACED_STAGES))
UTIL_FILL_DB ?= $(call latest_db,$(OWN_FILL_RESULTS),$(PLACED_STAGES))

check-utilization:
	$(call own_check,utilization,scripts/flat_utilization.tcl,\
	    UTIL_CHIP_DB=$(UTIL_CHIP_DB) UTIL_FILL_DB=$(UTIL_FILL_DB),UTILIZATION)

# FLAT TIMING
# Both levels' netlists and parasitics in one sta session a corner and mode, with the chip's
# constraints. The partition's netlist replaces its abstract. make signoff points these at the
# views and extracted parasitics of its own runs.
FLAT_STA = sta -no_init -no_splash -exit -threads $(NUM_CORES)
FLAT_CHIP_NETLIST ?= $(OWN_CHIP_RESULTS)/6_final.v
FLAT_FILL_NETLIST ?= $(OWN_FILL_RESULTS)/6_final.v
FLAT_CHIP_SPEF_slow ?= $(OWN_CHIP_RESULTS)/6_final.spef
FLAT_CHIP_SPEF_fast ?= $(OWN_CHIP_RESULTS)/6_final.spef
FLAT_FILL_SPEF_slow ?= $(OWN_FILL_RESULTS)/6_final.spef
FLAT_FILL_SPEF_fast ?= $(OWN_FILL_RESULTS)/6_final.spef
FLAT_CLOCKS ?= propagated
FLAT_RUNS = func-slow func-fast shift-slow shift-fast

.PHONY: check-flat-timing check-flat-timing-placed

check-flat-timing:
	@status=0; \
	for run in $(FLAT_RUNS); do \
	    $(MAKE) --no-print-directory flat-timing-$$run || status=1; \
	done; \
	exit $$status

# The timer's numbered warnings stay in the log only, SPEF entries of cells that the netlist
# leaves out among them.
flat_mode = $(word 1,$(subst -, ,$*))
flat_corner = $(word 2,$(subst -, ,$*))

flat-timing-%:
	@mkdir -p $(OWN_WORK)
	@FLAT_CORNER=$(flat_corner) FLAT_SDC=constraints/mrc_chip/$(flat_mode).sdc FLAT_CLOCKS=$(FLAT_CLOCKS) \
	FLAT_CHIP_NETLIST=$(FLAT_CHIP_NETLIST) FLAT_FILL_NETLIST=$(FLAT_FILL_NETLIST) \
	FLAT_CHIP_SPEF=$(FLAT_CHIP_SPEF_$(flat_corner)) FLAT_FILL_SPEF=$(FLAT_FILL_SPEF_$(flat_corner)) \
	    $(FLAT_STA) scripts/flat_timing.tcl >$(OWN_WORK)/flat_$*.log 2>&1; status=$$?; \
	grep -v -E '^Warning [0-9]+:' $(OWN_WORK)/flat_$*.log; \
	test $$status -eq 0 && grep -q '^FLAT TIMING PASS' $(OWN_WORK)/flat_$*.log

# Before the chip is routed: its netlist from the placed database with wire parasitics estimated
# from placement, against the partition's final views. Clocks stay as the constraints set them,
# since the chip has no tree yet.
FLAT_PLACED_DB ?= $(OWN_CHIP_RESULTS)/3_place.odb
FLAT_PLACED = $(OWN_WORK)/flat_placed
FLAT_PLACED_LIBS = $(SLOW_STDCELL) \
                   $(OWN_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                   $(OWN_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

check-flat-timing-placed:
	test -f $(FLAT_PLACED_DB)
	mkdir -p $(FLAT_PLACED)
	printf '%s\n' $(foreach lib,$(FLAT_PLACED_LIBS),'read_liberty $(lib)') \
	    'read_db $(FLAT_PLACED_DB)' \
	    'source $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl' \
	    'estimate_parasitics -placement -spef_file $(FLAT_PLACED)/mrc_chip.spef' \
	    'write_verilog $(FLAT_PLACED)/mrc_chip.v' >$(FLAT_PLACED)/views.tcl
	$(OWN_OPENROAD) $(FLAT_PLACED)/views.tcl >$(FLAT_PLACED)/views.log 2>&1 \
	    || { tail -20 $(FLAT_PLACED)/views.log; exit 1; }
	$(MAKE) --no-print-directory check-flat-timing FLAT_CLOCKS=constrained \
	    FLAT_CHIP_NETLIST=$(FLAT_PLACED)/mrc_chip.v \
	    FLAT_CHIP_SPEF_slow=$(FLAT_PLACED)/mrc_chip.spef FLAT_CHIP_SPEF_fast=$(FLAT_PLACED)/mrc_chip.spef
