BASE_LAYERS_WORK = build/base_layers
BASE_LAYERS_COPIES ?= $(BASE_LAYERS_WORK)
BASE_CHIP_GDS = build/flow/mrc_chip/results/ihp-sg13g2/mrc_chip/base/mrc_chip.gds
BASE_DIGEST_GDS ?= $(BASE_CHIP_GDS)
BASE_DIGEST = eco/base_layers.digest
BASE_DIGEST_RUN ?= make_signoff_6
ECO_XOR_BASE ?= $(BASE_CHIP_GDS)
ECO_XOR_REVISED ?= build/flow/mrc_chip/results/ihp-sg13g2/mrc_chip/$(ECO_REV)/mrc_chip.gds

.PHONY: base-digest-release check-base-digest check-base-digest-bad check-base-digest-regrouped \
        check-eco-xor check-eco-xor-metal check-eco-xor-bad

# RELEASE DIGEST
# Run once on the chip GDS of the release that the revision keeps the base layers of.
base-digest-release:
	$(PYTHON_EXE) scripts/base_layer_digest.py $(BASE_DIGEST_GDS) --run $(BASE_DIGEST_RUN) --out $(BASE_DIGEST)

# BASE LAYERS AGAINST THE RELEASE
check-base-digest:
	$(PYTHON_EXE) scripts/base_layer_digest.py $(BASE_DIGEST_GDS) --out $(BASE_LAYERS_WORK)/base_layers.digest \
	    --compare $(BASE_DIGEST)

# EDITED COPIES
# Every copy is made of the GDS that check-base-digest reads.
# move: the lowest-left sg13g2_nand2_1 of the top cell moves one placement site to the east.
# metal3: one 2 um square on Metal3, at the first free place east of the centre of the die.
# regroup: same geometry in another hierarchy, every cell but the top renamed, the partition
# flattened one level into the top and the input bank SRAM flattened into one cell.
define GDS_EDIT
import sys
import klayout.db as db

edit, source, target = sys.argv[1:]
layout = db.Layout()
layout.read(source)
top = layout.cell("mrc_chip")
if edit == "move":
    nand_instances = [instance for instance in top.each_inst() if instance.cell.name == "sg13g2_nand2_1"]
    instance = min(nand_instances, key=lambda instance: (instance.dtrans.disp.y, instance.dtrans.disp.x))
    print(f"{instance.cell.name} at {instance.dtrans.disp} moved by 0.48 um in x")
    instance.transform(db.DTrans(0.48, 0))
elif edit == "regroup":
    partition = layout.cell("mrc_fill").cell_index()
    for instance in [instance for instance in top.each_inst() if instance.cell_index == partition]:
        instance.flatten(1)
    layout.cell("RM_IHPSG13_2P_512x32_c2_bm_bist").flatten(True)
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index():
            cell.name = "regrouped_" + cell.name
else:
    metal3 = layout.layer(30, 0)
    centre = top.dbbox().center()
    square = db.DBox(centre.x, centre.y, centre.x + 2, centre.y + 2)
    while not db.Region(top.begin_shapes_rec_touching(metal3, square)).is_empty():
        square = square.moved(2, 0)
    top.shapes(metal3).insert(square)
    print(f"Metal3 square {square}")
layout.write(target)
endef
export GDS_EDIT

$(BASE_LAYERS_COPIES)/moved_cell.gds: $(BASE_DIGEST_GDS)
	mkdir -p $(BASE_LAYERS_COPIES)
	$(PYTHON_EXE) -c "$$GDS_EDIT" move $< $@

$(BASE_LAYERS_COPIES)/regrouped.gds: $(BASE_DIGEST_GDS)
	mkdir -p $(BASE_LAYERS_COPIES)
	$(PYTHON_EXE) -c "$$GDS_EDIT" regroup $< $@

$(BASE_LAYERS_COPIES)/metal3_shape.gds: $(BASE_DIGEST_GDS)
	mkdir -p $(BASE_LAYERS_COPIES)
	$(PYTHON_EXE) -c "$$GDS_EDIT" metal3 $< $@

# The moved copy is only a test of the check when its source matches the release digest.
check-base-digest-bad: check-base-digest $(BASE_LAYERS_COPIES)/moved_cell.gds
	@$(PYTHON_EXE) scripts/base_layer_digest.py $(BASE_LAYERS_COPIES)/moved_cell.gds \
	    --out $(BASE_LAYERS_WORK)/moved_cell.digest --compare $(BASE_DIGEST) >$(BASE_LAYERS_WORK)/moved_cell.log; \
	status=$$?; cat $(BASE_LAYERS_WORK)/moved_cell.log; \
	test $$status -eq 1 && grep -q '^BASE DIGEST FAIL: .* layers differ' $(BASE_LAYERS_WORK)/moved_cell.log

check-base-digest-regrouped: $(BASE_LAYERS_COPIES)/regrouped.gds
	$(PYTHON_EXE) scripts/base_layer_digest.py $< --out $(BASE_LAYERS_WORK)/regrouped.digest --compare $(BASE_DIGEST)

# XOR OF THE REVISION
check-eco-xor:
	$(PYTHON_EXE) scripts/gds_xor.py $(ECO_XOR_BASE) $(ECO_XOR_REVISED) --report $(BASE_LAYERS_WORK)/xor.txt

check-eco-xor-metal: $(BASE_LAYERS_COPIES)/metal3_shape.gds
	$(PYTHON_EXE) scripts/gds_xor.py $(BASE_DIGEST_GDS) $< --report $(BASE_LAYERS_WORK)/xor_metal3.txt
	grep -q '^changed layers: 30/0 ([^,]*)$$' $(BASE_LAYERS_WORK)/xor_metal3.txt

check-eco-xor-bad: $(BASE_LAYERS_COPIES)/moved_cell.gds
	@$(PYTHON_EXE) scripts/gds_xor.py $(BASE_DIGEST_GDS) $< --report $(BASE_LAYERS_WORK)/xor_moved_cell.txt >/dev/null; \
	status=$$?; cat $(BASE_LAYERS_WORK)/xor_moved_cell.txt; \
	test $$status -eq 1 && grep -q '^ECO XOR FAIL: .* layers differ' $(BASE_LAYERS_WORK)/xor_moved_cell.txt
