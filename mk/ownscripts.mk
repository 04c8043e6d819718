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
# The chip is timed flat, both levels' netlists and parasitics in one session, so that the
# partition's flops and SRAMs behind its clock pin are sinks of the chip's core_clk domain. The
# partition is also held to its own budgets from its clock pin.
INSERTION_SCRIPT ?= scripts/clock_insertion.tcl
INSERTION_STA = sta -no_init -no_splash -exit -threads $(NUM_CORES)
SLOW_STDCELL = $(OWN_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FILL_SLOW_LIBS = $(SLOW_STDCELL) $(OWN_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
CHIP_SLOW_LIBS = $(SLOW_STDCELL) $(OWN_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
                 $(OWN_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
INSERTION_FLAT_LIBS = $(CHIP_SLOW_LIBS) $(OWN_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
INSERTION_FILL_DB ?= $(call latest_db,$(OWN_FILL_RESULTS),$(TREE_STAGES))
INSERTION_CHIP_DB ?= $(call latest_db,$(OWN_CHIP_RESULTS),$(TREE_STAGES))
INSERTION_FILL_SIGNOFF ?= $(SIGNOFF_FILL_OUT)
INSERTION_CHIP_SIGNOFF ?= $(SIGNOFF_CHIP_OUT)
INSERTION_ESTIMATE = $(OWN_WORK)/insertion_estimate

# Views of a level (arguments: database, sign-off folder, stem for estimated views). Sign-off's
# netlist and slow parasitics are read when its run is newer than the final database, else the
# flow's final parasitics with a netlist of every cell written from the final database: the
# flow's 6_final.v leaves the antenna diodes out, and a clock net that its parasitics give with a
# diode pin was then read as unannotated, so the check failed (run clock_lift, fill v5). A
# database before the final stage has no extracted parasitics, so its views are written from it
# with wire parasitics estimated from placement.
insertion_final = $(filter %/6_final.odb,$(1))
insertion_signoff = $(and $(call insertion_final,$(1)),$(shell test -f $(1) && test $(2)/layout/final.v -nt $(1) \
    && test -f $(2)/parasitics/slow_1p08V_125C.spef && echo yes))
insertion_netlist = $(if $(call insertion_signoff,$(1),$(2)),$(2)/layout/final.v,$(if $(call insertion_final,$(1)),$(3)_final.v,$(3).v))
insertion_spef = $(if $(call insertion_signoff,$(1),$(2)),$(2)/parasitics/slow_1p08V_125C.spef,$(if $(call insertion_final,$(1)),$(1:.odb=.spef),$(3).spef))

INSERTION_FILL_NETLIST ?= $(call insertion_netlist,$(INSERTION_FILL_DB),$(INSERTION_FILL_SIGNOFF),$(INSERTION_ESTIMATE)/mrc_fill)
INSERTION_FILL_SPEF ?= $(call insertion_spef,$(INSERTION_FILL_DB),$(INSERTION_FILL_SIGNOFF),$(INSERTION_ESTIMATE)/mrc_fill)
INSERTION_CHIP_NETLIST ?= $(call insertion_netlist,$(INSERTION_CHIP_DB),$(INSERTION_CHIP_SIGNOFF),$(INSERTION_ESTIMATE)/mrc_chip)
INSERTION_CHIP_SPEF ?= $(call insertion_spef,$(INSERTION_CHIP_DB),$(INSERTION_CHIP_SIGNOFF),$(INSERTION_ESTIMATE)/mrc_chip)

# Writes a level's views when its netlist is to come from them (arguments: netlist, database,
# libraries): the netlist alone beside the flow's extraction of a final database, else the
# netlist and estimated parasitics.
insertion_views = $(if $(filter $(INSERTION_ESTIMATE)/%,$(1)),mkdir -p $(INSERTION_ESTIMATE); \
    VIEWS_DB=$(2) VIEWS_LIBS="$(3)" VIEWS_OUT=$(1:.v=) VIEWS_ESTIMATE=$(if $(filter %_final.v,$(1)),0,1) \
    $(OWN_OPENROAD) scripts/clock_skew_views.tcl >$(1:.v=.log) 2>&1 || { tail -n 20 $(1:.v=.log); exit 1; };)

# Runs the check, shows its own lines and needs both its exit status and its PASS line
# (arguments: log name, environment).
insertion_check = mkdir -p $(OWN_WORK); \
    $(2) $(INSERTION_STA) $(INSERTION_SCRIPT) >$(OWN_WORK)/$(1).log 2>&1; status=$$?; \
    grep -v -E '^Warning [0-9]+:' $(OWN_WORK)/$(1).log; \
    test $$status -eq 0 && grep -q '^INSERTION PASS' $(OWN_WORK)/$(1).log

.PHONY: check-insertion-bad check-insertion-shift check-insertion-shift-bad

check-insertion:
	@status=0; \
	$(MAKE) --no-print-directory check-insertion-fill || status=1; \
	$(MAKE) --no-print-directory check-insertion-chip || status=1; \
	$(MAKE) --no-print-directory check-insertion-shift || status=1; \
	exit $$status

# The partition alone: its share of the insertion is 1.8 ns from its clock pin before derate
# (the plan's 1.4 ns at the top and 1.8 ns inside make 3.2 ns before derate and 3.36 ns after),
# so 1.89 ns with the 5% derate, and its own sinks lie within 0.3 ns of each other at nominal
# delays.
check-insertion-fill:
	@$(call insertion_views,$(INSERTION_FILL_NETLIST),$(INSERTION_FILL_DB),$(FILL_SLOW_LIBS)) \
	$(call insertion_check,insertion_mrc_fill,\
	    INSERTION_TOP=mrc_fill INSERTION_NETLIST=$(INSERTION_FILL_NETLIST) INSERTION_SPEF=$(INSERTION_FILL_SPEF) \
	    INSERTION_SDC=constraints/mrc_fill/func.sdc INSERTION_LIBS="$(FILL_SLOW_LIBS)" \
	    INSERTION_CLOCKS=core_clk INSERTION_LIMIT=1.89 SKEW_LIMIT=0.6 NOMINAL_SKEW_LIMIT=0.3 \
	    NOMINAL_INSERTION_LIMIT=1.8)

# The chip: 3.5 ns from the pads. The forwarded clock io_clk_out starts at the host_out_clk port
# and clocks no register, so it is no domain here.
check-insertion-chip:
	@$(call insertion_views,$(INSERTION_FILL_NETLIST),$(INSERTION_FILL_DB),$(FILL_SLOW_LIBS)) \
	$(call insertion_views,$(INSERTION_CHIP_NETLIST),$(INSERTION_CHIP_DB),$(CHIP_SLOW_LIBS) $(OWN_FILL_RESULTS)/mrc_fill_slow.lib) \
	$(call insertion_check,insertion_mrc_chip,\
	    INSERTION_TOP=mrc_chip INSERTION_NETLIST=$(INSERTION_CHIP_NETLIST) INSERTION_SPEF=$(INSERTION_CHIP_SPEF) \
	    INSERTION_PARTITION=u_core.u_fill INSERTION_PARTITION_NETLIST=$(INSERTION_FILL_NETLIST) \
	    INSERTION_PARTITION_SPEF=$(INSERTION_FILL_SPEF) \
	    INSERTION_SDC=constraints/mrc_chip/func.sdc INSERTION_LIBS="$(INSERTION_FLAT_LIBS)" \
	    INSERTION_CLOCKS="core_clk io_clk spi_sck" INSERTION_LIMIT=3.5 SKEW_LIMIT=0.6)

# The shift mode: the scan clock on the core_clk pad drives every tree, so all sinks of both
# levels form one domain, held to the same 3.5 ns and 0.6 ns at slow. The fast corner is timed
# and reported beside it, not judged.
FAST_STDCELL = $(OWN_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
INSERTION_FAST_LIBS = $(FAST_STDCELL) $(OWN_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
                      $(OWN_KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                      $(OWN_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib
insertion_fast_spef = $(subst slow_1p08V_125C,fast_1p32V_m40C,$(1))
INSERTION_SHIFT_LOG ?= insertion_shift

check-insertion-shift:
	@$(call insertion_views,$(INSERTION_FILL_NETLIST),$(INSERTION_FILL_DB),$(FILL_SLOW_LIBS)) \
	$(call insertion_views,$(INSERTION_CHIP_NETLIST),$(INSERTION_CHIP_DB),$(CHIP_SLOW_LIBS) $(OWN_FILL_RESULTS)/mrc_fill_slow.lib) \
	failed=0; \
	( $(call insertion_check,$(INSERTION_SHIFT_LOG),\
	    INSERTION_TOP=mrc_chip INSERTION_NETLIST=$(INSERTION_CHIP_NETLIST) INSERTION_SPEF=$(INSERTION_CHIP_SPEF) \
	    INSERTION_PARTITION=u_core.u_fill INSERTION_PARTITION_NETLIST=$(INSERTION_FILL_NETLIST) \
	    INSERTION_PARTITION_SPEF=$(INSERTION_FILL_SPEF) \
	    INSERTION_SDC=constraints/mrc_chip/shift.sdc INSERTION_LIBS="$(INSERTION_FLAT_LIBS)" \
	    INSERTION_CLOCKS=scan_clk INSERTION_LIMIT=3.5 SKEW_LIMIT=0.6) ) || failed=1; \
	( $(call insertion_check,$(INSERTION_SHIFT_LOG)_fast,\
	    INSERTION_TOP=mrc_chip INSERTION_NETLIST=$(INSERTION_CHIP_NETLIST) \
	    INSERTION_SPEF=$(call insertion_fast_spef,$(INSERTION_CHIP_SPEF)) \
	    INSERTION_PARTITION=u_core.u_fill INSERTION_PARTITION_NETLIST=$(INSERTION_FILL_NETLIST) \
	    INSERTION_PARTITION_SPEF=$(call insertion_fast_spef,$(INSERTION_FILL_SPEF)) \
	    INSERTION_SDC=constraints/mrc_chip/shift.sdc INSERTION_LIBS="$(INSERTION_FAST_LIBS)" \
	    INSERTION_CLOCKS=scan_clk INSERTION_LIMIT=3.5 SKEW_LIMIT=0.6 INSERTION_JUDGE=0) ) || failed=1; \
	test $$failed -eq 0

# Bad input for the shift mode: the partition's netlist with one first-level buffer of its
# register tree cut down to sg13g2_buf_1, on the same parasitics, which makes the partition's
# sinks late against the chip's. This target passes only when the shift check then fails on
# its skew.
INSERTION_SHIFT_BAD = $(OWN_WORK)/insertion_shift_bad

check-insertion-shift-bad:
	@$(call insertion_views,$(INSERTION_FILL_NETLIST),$(INSERTION_FILL_DB),$(FILL_SLOW_LIBS)) mkdir -p $(INSERTION_SHIFT_BAD)
	@sed -E 's/sg13g2_buf_[0-9]+ ($(INSERTION_BAD_BUFFER) )/sg13g2_buf_1 \1/' $(INSERTION_FILL_NETLIST) >$(INSERTION_SHIFT_BAD)/mrc_fill.v
	@grep -q 'sg13g2_buf_1 $(INSERTION_BAD_BUFFER) ' $(INSERTION_SHIFT_BAD)/mrc_fill.v \
	    || { echo "no buffer $(INSERTION_BAD_BUFFER) in $(INSERTION_FILL_NETLIST)"; exit 1; }
	@! $(MAKE) --no-print-directory check-insertion-shift OWN_WORK=$(INSERTION_SHIFT_BAD) \
	    INSERTION_FILL_NETLIST=$(INSERTION_SHIFT_BAD)/mrc_fill.v INSERTION_FILL_SPEF=$(INSERTION_FILL_SPEF)
	@grep -q '^scan_clk rise: skew .*  FAIL$$' $(INSERTION_SHIFT_BAD)/insertion_shift.log

# Bad input: the partition's netlist with one first-level buffer of its register tree cut down
# to sg13g2_buf_1, on the same parasitics. This target passes only when the partition's check
# then fails on its derated core_clk figures, the skew or the insertion delay.
INSERTION_BAD = $(OWN_WORK)/insertion_bad
INSERTION_BAD_BUFFER ?= clkbuf_1_0_0_core_clk_regs

check-insertion-bad:
	@$(call insertion_views,$(INSERTION_FILL_NETLIST),$(INSERTION_FILL_DB),$(FILL_SLOW_LIBS)) mkdir -p $(INSERTION_BAD)
	@sed -E 's/sg13g2_buf_[0-9]+ ($(INSERTION_BAD_BUFFER) )/sg13g2_buf_1 \1/' $(INSERTION_FILL_NETLIST) >$(INSERTION_BAD)/mrc_fill.v
	@grep -q 'sg13g2_buf_1 $(INSERTION_BAD_BUFFER) ' $(INSERTION_BAD)/mrc_fill.v \
	    || { echo "no buffer $(INSERTION_BAD_BUFFER) in $(INSERTION_FILL_NETLIST)"; exit 1; }
	@! $(MAKE) --no-print-directory check-insertion-fill OWN_WORK=$(INSERTION_BAD) \
	    INSERTION_FILL_NETLIST=$(INSERTION_BAD)/mrc_fill.v INSERTION_FILL_SPEF=$(INSERTION_FILL_SPEF)
	@grep -q '^core_clk rise: skew .*  FAIL$$' $(INSERTION_BAD)/insertion_mrc_fill.log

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

# DECAP
# Count, capacitance and area by target group, and every decap cell LOCKED on free sites with
# both supply pins joined, at each level.
DECAP_DBS ?= $(call latest_db,$(OWN_FILL_RESULTS),6_final 5_3_fillcell 5_2_route) \
             $(call latest_db,$(OWN_CHIP_RESULTS),6_final 5_3_fillcell 5_2_route)

.PHONY: check-decap

check-decap:
	@mkdir -p $(OWN_WORK); failed=0; \
	for database in $(DECAP_DBS); do \
	    log=$(OWN_WORK)/decap_$$(basename $$(dirname $$(dirname $$database))).log; \
	    DECAP_DB=$$database $(OWN_OPENROAD) scripts/decap_report.tcl >$$log 2>&1; status=$$?; \
	    grep -v -E '^\[(INFO|WARNING)' $$log; \
	    test $$status -eq 0 && grep -q '^DECAP PASS' $$log || failed=1; \
	done; \
	test $$failed -eq 0

# SPARE CELLS
# Count, types, area and cluster places, every cluster holding the whole mix with its inputs tied
# and its outputs open, at each level.
SPARE_DBS ?= $(call latest_db,$(OWN_FILL_RESULTS),$(PLACED_STAGES)) \
             $(call latest_db,$(OWN_CHIP_RESULTS),$(PLACED_STAGES))

.PHONY: check-spares

check-spares:
	@mkdir -p $(OWN_WORK); failed=0; \
	for database in $(SPARE_DBS); do \
	    log=$(OWN_WORK)/spares_$$(basename $$(dirname $$(dirname $$database))).log; \
	    SPARE_DB=$$database $(OWN_OPENROAD) scripts/spare_report.tcl >$$log 2>&1; status=$$?; \
	    grep -v -E '^\[(INFO|WARNING)' $$log; \
	    test $$status -eq 0 && grep -q '^SPARES PASS' $$log || failed=1; \
	done; \
	test $$failed -eq 0
