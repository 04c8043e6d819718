SIGNOFF_WORK = build/signoff_make
SIGNOFF_FILL_RESULTS = build/flow/mrc_fill/results/ihp-sg13g2/mrc_fill/base
SIGNOFF_CHIP_RESULTS = build/flow/mrc_chip/results/ihp-sg13g2/mrc_chip/base
SIGNOFF_FILL_DB = $(SIGNOFF_FILL_RESULTS)/6_final.odb
SIGNOFF_CHIP_DB = $(SIGNOFF_CHIP_RESULTS)/6_final.odb
SIGNOFF_FILL_OUT = build/signoff/mrc_fill
SIGNOFF_CHIP_OUT = build/signoff/mrc_chip
SIGNOFF_FILL_CORES ?= 6
SIGNOFF_CHIP_CORES ?= 8
SIGNOFF_REV2_OUT = build/signoff/mrc_chip_rev2
SIGNOFF_REV2_RESULTS = build/flow/mrc_chip/results/ihp-sg13g2/mrc_chip/rev2
SIGNOFF_REV2_DB = $(SIGNOFF_REV2_RESULTS)/6_final.odb
SIGNOFF_REV2_CORES ?= 7
SIGNOFF_BASE_CHECKS = floorplan floorplan-bad scan-flush xprop fill-loop flat-timing utilization insertion hold-share spares decap
SIGNOFF_REV2_CHECKS = $(addsuffix -rev2,floorplan scan-flush xprop flat-timing utilization insertion hold-share spares decap)
SIGNOFF_STEPS = clean fill-final fill-abstract eco-synth chip-final mrc_fill mrc_chip base-digest \
    eco-layout eco-final mrc_chip_rev2 eco-xor $(SIGNOFF_BASE_CHECKS) $(SIGNOFF_REV2_CHECKS)

# Runs one step into its own log and keeps its exit status, so that every later step still runs.
signoff_step = echo "make signoff: $(1)"; mkdir -p $(SIGNOFF_WORK); \
    { $(2); } >$(SIGNOFF_WORK)/$(1).log 2>&1; echo $$? >$(SIGNOFF_WORK)/$(1).status

# The own checks write under the sign-off work folder.
SIGNOFF_OWN = OWN_WORK=$(SIGNOFF_WORK)/ownscripts CHECKS_WORK=$(SIGNOFF_WORK)/checks

# Flat timing reads each level's netlist and extracted parasitics as its sign-off run wrote them.
SIGNOFF_FLAT = FLAT_CLOCKS=propagated \
    FLAT_CHIP_NETLIST=$(SIGNOFF_CHIP_OUT)/layout/final.v FLAT_FILL_NETLIST=$(SIGNOFF_FILL_OUT)/layout/final.v \
    FLAT_CHIP_SPEF_slow=$(SIGNOFF_CHIP_OUT)/parasitics/slow_1p08V_125C.spef \
    FLAT_CHIP_SPEF_fast=$(SIGNOFF_CHIP_OUT)/parasitics/fast_1p32V_m40C.spef \
    FLAT_FILL_SPEF_slow=$(SIGNOFF_FILL_OUT)/parasitics/slow_1p08V_125C.spef \
    FLAT_FILL_SPEF_fast=$(SIGNOFF_FILL_OUT)/parasitics/fast_1p32V_m40C.spef

# The skew check reads each level's sign-off netlist and slow parasitics by name, as flat timing
# does, not by the files' dates: in a build folder copied by hand the dates chose the flow's.
SIGNOFF_INSERTION = \
    INSERTION_CHIP_NETLIST=$(SIGNOFF_CHIP_OUT)/layout/final.v INSERTION_FILL_NETLIST=$(SIGNOFF_FILL_OUT)/layout/final.v \
    INSERTION_CHIP_SPEF=$(SIGNOFF_CHIP_OUT)/parasitics/slow_1p08V_125C.spef \
    INSERTION_FILL_SPEF=$(SIGNOFF_FILL_OUT)/parasitics/slow_1p08V_125C.spef

.PHONY: signoff signoff-checks signoff-checks-rev2 signoff-summary

# Every level is rebuilt from this checkout, the partition first because the chip reads its
# abstract. The design is signed off only when both runs end in SIGNOFF PASS and every own
# check passes, so an OPEN verdict fails the target too.
signoff:
	@rm -rf $(SIGNOFF_WORK)
# LEVELS TO GDS
# The sign-off folders go too: the sign-off command refuses a folder that holds files it did
# not write, and a sign-off run stopped part way leaves such files (run make_signoff_4).
	@$(call signoff_step,clean,$(MAKE) --no-print-directory fill-clean chip-clean && rm -rf $(SIGNOFF_FILL_OUT) $(SIGNOFF_CHIP_OUT))
	@$(call signoff_step,fill-final,$(MAKE) --no-print-directory fill-final && test -s $(SIGNOFF_FILL_RESULTS)/6_final.gds)
	@$(call signoff_step,fill-abstract,$(MAKE) --no-print-directory fill-abstract)
# The partition's sign-off runs beside the chip's flow, which reads only its views and GDS.
	@{ $(call signoff_step,mrc_fill,signoff run signoff/mrc_fill.toml --record -j $(SIGNOFF_FILL_CORES) --out $(SIGNOFF_FILL_OUT)); } & \
	{ $(call signoff_step,eco-synth,$(MAKE) --no-print-directory eco-synth); \
	  $(call signoff_step,chip-final,$(MAKE) --no-print-directory chip-final && test -s $(SIGNOFF_CHIP_RESULTS)/6_final.gds); }; \
	wait
# SIGN-OFF COMMAND AND METAL REVISION 2
# Each run writes its figures to runs/signoff.csv (--record). The base chip's sign-off and its
# base-layer digest run beside the revision, which starts from the base's final database.
	@{ $(call signoff_step,mrc_chip,signoff run signoff/mrc_chip.toml --record -j $(SIGNOFF_CHIP_CORES) --out $(SIGNOFF_CHIP_OUT)); \
	   $(call signoff_step,base-digest,$(MAKE) --no-print-directory check-base-digest BASE_DIGEST_GDS=$(SIGNOFF_CHIP_RESULTS)/mrc_chip.gds); } & \
	{ $(call signoff_step,eco-layout,$(MAKE) --no-print-directory eco-layout); \
	  $(call signoff_step,eco-final,$(MAKE) --no-print-directory eco-final); \
	  $(call signoff_step,mrc_chip_rev2,signoff run signoff/mrc_chip_rev2.toml --record -j $(SIGNOFF_REV2_CORES) --out $(SIGNOFF_REV2_OUT)); }; \
	wait
	@$(call signoff_step,eco-xor,$(MAKE) --no-print-directory check-eco-xor \
	    ECO_XOR_BASE=$(SIGNOFF_CHIP_RESULTS)/mrc_chip.gds ECO_XOR_REVISED=$(SIGNOFF_REV2_RESULTS)/mrc_chip.gds)
# OWN CHECKS
	@$(MAKE) --no-print-directory signoff-checks
	@$(MAKE) --no-print-directory signoff-checks-rev2
	@$(MAKE) --no-print-directory signoff-summary

# The own checks on the final databases. Run alone, they repeat that part of the last
# make signoff and replace its results.
signoff-checks:
	@$(call signoff_step,floorplan,$(MAKE) --no-print-directory chip-check-floorplan CHIP_PLACED=$(SIGNOFF_CHIP_DB))
	@$(call signoff_step,floorplan-bad,$(MAKE) --no-print-directory chip-check-floorplan-bad CHIP_PLACED=$(SIGNOFF_CHIP_DB))
	@$(call signoff_step,scan-flush,$(MAKE) --no-print-directory check-scan-flush SCANFLUSH_WORK=$(SIGNOFF_WORK)/scanflush \
	    SCANFLUSH_CHIP_ODB=$(SIGNOFF_CHIP_DB) SCANFLUSH_FILL_ODB=$(SIGNOFF_FILL_DB))
	@$(call signoff_step,xprop,$(MAKE) --no-print-directory check-xprop $(SIGNOFF_OWN))
	@$(call signoff_step,fill-loop,$(MAKE) --no-print-directory check-fill-loop $(SIGNOFF_OWN))
	@$(call signoff_step,flat-timing,$(MAKE) --no-print-directory check-flat-timing $(SIGNOFF_OWN) $(SIGNOFF_FLAT))
	@$(call signoff_step,utilization,$(MAKE) --no-print-directory check-utilization $(SIGNOFF_OWN) \
	    UTIL_CHIP_DB=$(SIGNOFF_CHIP_DB) UTIL_FILL_DB=$(SIGNOFF_FILL_DB))
	@$(call signoff_step,insertion,$(MAKE) --no-print-directory check-insertion $(SIGNOFF_OWN) \
	    INSERTION_CHIP_DB=$(SIGNOFF_CHIP_DB) INSERTION_FILL_DB=$(SIGNOFF_FILL_DB) $(SIGNOFF_INSERTION))
	@$(call signoff_step,hold-share,$(MAKE) --no-print-directory check-hold-share $(SIGNOFF_OWN) \
	    HOLD_DBS="$(SIGNOFF_FILL_DB) $(SIGNOFF_CHIP_DB)")
	@$(call signoff_step,spares,$(MAKE) --no-print-directory check-spares $(SIGNOFF_OWN) \
	    SPARE_DBS="$(SIGNOFF_FILL_DB) $(SIGNOFF_CHIP_DB)")
	@$(call signoff_step,decap,$(MAKE) --no-print-directory check-decap $(SIGNOFF_OWN) \
	    DECAP_DBS="$(SIGNOFF_FILL_DB) $(SIGNOFF_CHIP_DB)")

# The own checks of the revised chip, on its final database and its sign-off run's netlist and
# parasitics beside the unchanged partition's. The fill loop lies in the partition alone, which
# the revision leaves as it is, so it is checked once above.
SIGNOFF_REV2_OWN = OWN_WORK=$(SIGNOFF_WORK)/ownscripts_rev2 CHECKS_WORK=$(SIGNOFF_WORK)/checks_rev2
SIGNOFF_REV2_FLAT = FLAT_CLOCKS=propagated \
    FLAT_CHIP_NETLIST=$(SIGNOFF_REV2_OUT)/layout/final.v FLAT_FILL_NETLIST=$(SIGNOFF_FILL_OUT)/layout/final.v \
    FLAT_CHIP_SPEF_slow=$(SIGNOFF_REV2_OUT)/parasitics/slow_1p08V_125C.spef \
    FLAT_CHIP_SPEF_fast=$(SIGNOFF_REV2_OUT)/parasitics/fast_1p32V_m40C.spef \
    FLAT_FILL_SPEF_slow=$(SIGNOFF_FILL_OUT)/parasitics/slow_1p08V_125C.spef \
    FLAT_FILL_SPEF_fast=$(SIGNOFF_FILL_OUT)/parasitics/fast_1p32V_m40C.spef
SIGNOFF_REV2_INSERTION = \
    INSERTION_CHIP_NETLIST=$(SIGNOFF_REV2_OUT)/layout/final.v INSERTION_FILL_NETLIST=$(SIGNOFF_FILL_OUT)/layout/final.v \
    INSERTION_CHIP_SPEF=$(SIGNOFF_REV2_OUT)/parasitics/slow_1p08V_125C.spef \
    INSERTION_FILL_SPEF=$(SIGNOFF_FILL_OUT)/parasitics/slow_1p08V_125C.spef

signoff-checks-rev2:
	@$(call signoff_step,floorplan-rev2,$(MAKE) --no-print-directory chip-check-floorplan CHIP_PLACED=$(SIGNOFF_REV2_DB))
	@$(call signoff_step,scan-flush-rev2,$(MAKE) --no-print-directory check-scan-flush SCANFLUSH_WORK=$(SIGNOFF_WORK)/scanflush_rev2 \
	    SCANFLUSH_CHIP_ODB=$(SIGNOFF_REV2_DB) SCANFLUSH_FILL_ODB=$(SIGNOFF_FILL_DB))
	@$(call signoff_step,xprop-rev2,$(MAKE) --no-print-directory eco-source && \
	    $(MAKE) --no-print-directory check-xprop $(SIGNOFF_REV2_OWN) RTL_DIR=$(ECO_SRC)/rtl)
	@$(call signoff_step,flat-timing-rev2,$(MAKE) --no-print-directory check-flat-timing $(SIGNOFF_REV2_OWN) $(SIGNOFF_REV2_FLAT))
	@$(call signoff_step,utilization-rev2,$(MAKE) --no-print-directory check-utilization $(SIGNOFF_REV2_OWN) \
	    UTIL_CHIP_DB=$(SIGNOFF_REV2_DB) UTIL_FILL_DB=$(SIGNOFF_FILL_DB))
	@$(call signoff_step,insertion-rev2,$(MAKE) --no-print-directory check-insertion $(SIGNOFF_REV2_OWN) \
	    INSERTION_CHIP_DB=$(SIGNOFF_REV2_DB) INSERTION_FILL_DB=$(SIGNOFF_FILL_DB) $(SIGNOFF_REV2_INSERTION))
	@$(call signoff_step,hold-share-rev2,$(MAKE) --no-print-directory check-hold-share $(SIGNOFF_REV2_OWN) \
	    HOLD_DBS="$(SIGNOFF_FILL_DB) $(SIGNOFF_REV2_DB)")
	@$(call signoff_step,spares-rev2,$(MAKE) --no-print-directory check-spares $(SIGNOFF_REV2_OWN) \
	    SPARE_DBS="$(SIGNOFF_REV2_DB)" SPARE_USED=$(SIGNOFF_REV2_RESULTS)/spares_used.txt)
	@$(call signoff_step,decap-rev2,$(MAKE) --no-print-directory check-decap $(SIGNOFF_REV2_OWN) \
	    DECAP_DBS="$(SIGNOFF_REV2_DB)")

# One line a step: its result and the last verdict line of its log, else its last line. A step
# that has not run fails, and so does a sign-off run that exits 0 with OPEN or PARTIAL.
signoff-summary:
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    log=$(SIGNOFF_WORK)/$$step.log; \
	    status=$$(cat $(SIGNOFF_WORK)/$$step.status 2>/dev/null || echo none); \
	    verdict=$$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $$log 2>/dev/null | tail -n 1); \
	    case "$$verdict" in ""|"SIGNOFF PASS"*) ;; *) status=1 ;; esac; \
	    line=$$(grep -E '^[A-Z][A-Z ]* (PASS|FAIL|OPEN|PARTIAL|ERROR)' $$log 2>/dev/null | tail -n 1); \
	    [ -n "$$line" ] || line=$$(tail -n 1 $$log 2>/dev/null); \
	    line=$$(echo "$$line" | cut -c 1-110); \
	    case "$$status" in \
	        0) result=pass ;; \
	        none) result=FAIL; line="not run"; failed=$$((failed + 1)) ;; \
	        *) result=FAIL; failed=$$((failed + 1)) ;; \
	    esac; \
	    printf '%-14s %-5s %s\n' "$$step" "$$result" "$$line"; \
	done; \
	if [ $$failed -ne 0 ]; then echo "MAKE SIGNOFF FAIL: $$failed steps failed, logs in $(SIGNOFF_WORK)"; exit 1; fi; \
	echo "MAKE SIGNOFF PASS"
