FILL_CONFIG = $(CURDIR)/flow/mrc_fill/config.mk
FILL_WORK = $(CURDIR)/build/flow/mrc_fill
FILL_VARIANT ?= base
FILL_RESULTS = $(FILL_WORK)/results/ihp-sg13g2/mrc_fill/$(FILL_VARIANT)
FILL_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FILL_CONFIG) \
            WORK_HOME=$(FILL_WORK) FLOW_VARIANT=$(FILL_VARIANT) NUM_CORES=$(NUM_CORES)

.PHONY: fill-synth fill-synth-lanes2 fill-floorplan fill-place fill-cts fill-grt fill-route \
        fill-final fill-abstract fill-early fill-check-floorplan fill-images fill-clean

# FLOW STAGES
fill-synth:
	$(FILL_FLOW) synth

fill-synth-lanes2:
	$(MAKE) --no-print-directory fill-synth FILL_VARIANT=lanes2 LANES=2

fill-floorplan:
	$(FILL_FLOW) floorplan

fill-place:
	$(FILL_FLOW) place

fill-cts:
	$(FILL_FLOW) cts

fill-grt:
	$(FILL_FLOW) grt

fill-route:
	$(FILL_FLOW) route

fill-final:
	$(FILL_FLOW) finish

# VIEWS FOR THE CHIP
# One corner a session, so that each view keeps its own corner's clock-to-output. The run target
# pipes through tee, so each view is removed first and must exist afterwards.
FILL_STAGES = 6_final 5_route 5_1_grt 4_cts 3_place
fill-abstract:
	@stage=""; for name in $(FILL_STAGES); do \
	    if [ -f $(FILL_RESULTS)/$$name.odb ]; then stage=$$name; break; fi; done; \
	if [ -z "$$stage" ]; then echo "fill-abstract: no placed database in $(FILL_RESULTS)"; exit 1; fi; \
	rm -f $(FILL_RESULTS)/mrc_fill.lef; \
	for corner in slow typ fast; do \
	    rm -f $(FILL_RESULTS)/mrc_fill_$$corner.lib; \
	    $(FILL_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/mrc_fill/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	        ABSTRACT_SOURCE=$$stage CORNERS=$$corner || exit 1; \
	    test -s $(FILL_RESULTS)/mrc_fill_$$corner.lib || { echo "fill-abstract: no $$corner view"; exit 1; }; \
	done; \
	test -s $(FILL_RESULTS)/mrc_fill.lef || { echo "fill-abstract: no LEF"; exit 1; }; \
	echo "fill-abstract: LEF and slow, typ and fast Liberty of $$stage in $(FILL_RESULTS)"

# CHECKS
fill-early:
	signoff run signoff/mrc_fill.toml --early $(FILL_RESULTS)/3_place.odb --out $(FILL_WORK)/early

fill-check-floorplan:
	CHECK_DB=$(FILL_RESULTS)/3_place.odb CHECK_TARGETS=flow/mrc_fill/targets.tcl \
	    openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/check_floorplan.tcl

fill-clean:
	rm -rf $(FILL_WORK)

# PICTURES
# The layout is the routed database with its wires. The congestion map needs a global route in the
# picture session, so it is drawn from the database after the clock tree, before the port diodes
# that the routing setup adds. ImageMagick cuts each picture to a small palette so that it stays
# under 300 kB.
fill-images:
	rm -f runs/mrc_fill_layout.png runs/mrc_fill_congestion.png
	$(FILL_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/mrc_fill/images.tcl RUN_LOG_NAME_STEM=images_layout \
	    IMAGE_SOURCE=6_final IMAGE_KIND=layout IMAGE_FILE=$(CURDIR)/runs/mrc_fill_layout.png
	$(FILL_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/mrc_fill/images.tcl RUN_LOG_NAME_STEM=images_congestion \
	    IMAGE_SOURCE=4_cts IMAGE_KIND=congestion IMAGE_FILE=$(CURDIR)/runs/mrc_fill_congestion.png
	for name in layout congestion; do \
	    test -s runs/mrc_fill_$$name.png || { echo "fill-images: no $$name picture"; exit 1; }; \
	    convert runs/mrc_fill_$$name.png -colors 64 PNG8:runs/mrc_fill_$$name.png || exit 1; \
	    test $$(stat -c %s runs/mrc_fill_$$name.png) -lt 300000 || { echo "fill-images: $$name too large"; exit 1; }; \
	done
