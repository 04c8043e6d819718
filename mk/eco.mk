ECO_REV ?= rev2
ECO_DIR = eco/$(ECO_REV)
ECO_WORK = build/eco/$(ECO_REV)
ECO_SRC = $(ECO_WORK)/src
ECO_PATCHES = $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_BASE_RESULTS = build/flow/mrc_chip/results/ihp-sg13g2/mrc_chip/base
ECO_RESULTS = build/flow/mrc_chip/results/ihp-sg13g2/mrc_chip/$(ECO_REV)
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/mrc_chip_$(ECO_REV)/config.mk \
           WORK_HOME=build/flow/mrc_chip FLOW_VARIANT=$(ECO_REV) NUM_CORES=$(NUM_CORES)
ECO_GDS = $(ECO_RESULTS)/mrc_chip.gds
ECO_FINAL_WORK = build/flow/mrc_chip/$(ECO_REV)

.PHONY: eco-source eco-synth eco-layout eco-final eco-patch-timing eco-picture

# PATCHED SOURCES
# The revision's RTL and bench are a copy of the frozen ones with the patches
# applied in name order, so the checkout keeps release 1.3's sources. Each
# revision has its own patches in eco/REV and its logic and configuration in
# flow/mrc_chip_REV; the layout stage itself is shared.
eco-source:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) <$$patch || exit 1; done

# REFERENCE NETLIST
# The patched RTL is synthesized as the reference for equivalence alone. The
# layout gets only the difference, from spares.
eco-synth: eco-source
	rm -f $(ECO_RESULTS)/1_*
	$(ECO_FLOW) synth

# LAYOUT
# One stage on the base chip's final database: spares connected, touched nets
# routed with every other net held, written as the variant's 6_1_fill.odb. The
# final stage then only writes the database, the netlist, the extraction and
# the GDS, with no hook of its own.
eco-layout:
	test -s $(ECO_BASE_RESULTS)/6_final.odb
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/6_*
	rm -rf $(ECO_WORK)/layout
	ECO_REV=$(ECO_REV) ECO_LOGIC=$(CURDIR)/flow/mrc_chip_$(ECO_REV)/logic.tcl \
	    $(PYTHON) flow/mrc_chip_eco/eco.py $(ECO_BASE_RESULTS)/6_final.odb $(ECO_WORK)/layout \
	    $(ECO_RESULTS)/6_1_fill.odb $(NUM_CORES)
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_WORK)/layout/spares_used.txt $(ECO_WORK)/layout/touched_nets.txt $(ECO_RESULTS)/

# The seal ring, the kit's metal fill and the metal fill of thin windows are
# made as for the base chip, by the same scripts. The device fill is the
# base's own, since the base layers keep their masks.
eco-final:
	test -s $(ECO_RESULTS)/6_1_fill.odb
	rm -f $(ECO_RESULTS)/6_final.* $(ECO_GDS)
	$(ECO_FLOW) do-6_report do-gds
	mkdir -p $(ECO_FINAL_WORK)
	rm -f $(ECO_FINAL_WORK)/sealed.gds $(ECO_FINAL_WORK)/kit_filled.gds $(ECO_FINAL_WORK)/metal_filled.gds
	$(KIT_KLAYOUT_RUN)/sealring.py -rd width=$(CHIP_DIE_UM) -rd height=$(CHIP_DIE_UM) \
	    -rd input=$(ECO_RESULTS)/6_final.gds -rd output=$(ECO_FINAL_WORK)/sealed.gds
	$(KIT_KLAYOUT_RUN)/filler.py -rd output_file=$(ECO_FINAL_WORK)/kit_filled.gds -rd no_activ $(ECO_FINAL_WORK)/sealed.gds
	$(PYTHON_EXE) flow/mrc_chip/metal_fill.py $(ECO_FINAL_WORK)/kit_filled.gds $(ECO_FINAL_WORK)/metal_filled.gds
	$(PYTHON_EXE) flow/mrc_chip_eco/base_device_fill.py $(ECO_BASE_RESULTS)/mrc_chip.gds $(ECO_FINAL_WORK)/metal_filled.gds $(ECO_GDS)
	test -s $(ECO_GDS)

# PATCH TIMING
# The patch's paths at slow and fast, one corner a session, on the placement
# estimate of the connected database or on the final extraction.
ECO_TIMING_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_TIMING_FILL = build/flow/mrc_fill/results/ihp-sg13g2/mrc_fill/base
ECO_TIMING_LIBS_slow = $(ECO_TIMING_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(ECO_TIMING_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $(ECO_TIMING_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
    $(ECO_TIMING_FILL)/mrc_fill_slow.lib
ECO_TIMING_LIBS_fast = $(ECO_TIMING_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(ECO_TIMING_KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $(ECO_TIMING_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
    $(ECO_TIMING_FILL)/mrc_fill_fast.lib
ECO_TIMING_ODB ?= $(ECO_WORK)/layout/connected.odb
ECO_TIMING_SPEF ?=

eco-patch-timing:
	@status=0; \
	for corner in slow fast; do \
	    case $$corner in slow) libs="$(ECO_TIMING_LIBS_slow)" ;; *) libs="$(ECO_TIMING_LIBS_fast)" ;; esac; \
	    ECO_CORNER=$$corner ECO_LIBS="$$libs" ECO_TIMING_ODB=$(ECO_TIMING_ODB) \
	    ECO_SDC=constraints/mrc_chip/func.sdc ECO_SPEF="$(ECO_TIMING_SPEF)" \
	    ECO_SPARES_USED=$(ECO_WORK)/layout/spares_used.txt ECO_TOUCHED_NETS=$(ECO_WORK)/layout/touched_nets.txt \
	        $(CHIP_OPENROAD) flow/mrc_chip_eco/patch_timing.tcl >$(ECO_WORK)/patch_timing_$$corner.log 2>&1 || status=1; \
	    grep '^PATCH' $(ECO_WORK)/patch_timing_$$corner.log | grep -v '^PATCH NET'; \
	    grep -q '^PATCH DONE' $(ECO_WORK)/patch_timing_$$corner.log || status=1; \
	done; \
	exit $$status

# PICTURE
# The patch's corner of the revised chip, with the used spares and the
# rerouted nets drawn over the base's wiring.
ECO_PICTURE = runs/mrc_chip_$(ECO_REV)_patch.png

eco-picture:
	DEF=$(ECO_RESULTS)/6_final.def IMAGE=$(ECO_PICTURE) SPARES_USED=$(ECO_RESULTS)/spares_used.txt \
	    TOUCHED_NETS=$(ECO_RESULTS)/touched_nets.txt MACRO_LEFS="$(CHIP_FILL_LEF)" $(PYTHON_EXE) flow/mrc_chip_eco/picture.py
	convert $(ECO_PICTURE) -colors 32 PNG8:$(ECO_PICTURE)
	test $$(stat -c %s $(ECO_PICTURE)) -lt 300000

# VIEWS AND REPORTS OF THE REVISED CHIP
# The release's view writer and reports, pointed at the revision's final
# database and sign-off run beside the unchanged partition's.
ECO_VIEWS = VIEWS_WORK=build/views_$(ECO_REV) VIEWS_CHIP_RESULTS=$(ECO_RESULTS) VIEWS_CHIP_SIGNOFF=build/signoff/mrc_chip_$(ECO_REV)

.PHONY: eco-views eco-clock-report eco-timing-report

eco-views:
	$(MAKE) --no-print-directory views $(ECO_VIEWS)

eco-clock-report:
	$(MAKE) --no-print-directory clock-report $(ECO_VIEWS)

eco-timing-report:
	$(MAKE) --no-print-directory timing-report $(ECO_VIEWS)
