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
FILL_SLOW_LIBS = $(SLOW_STDCELL) $(OWN_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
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
