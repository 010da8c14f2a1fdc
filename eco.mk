# METAL-ONLY ECO TOOLS
# A metal-only ECO on a grade's routed base reuses these: the base's digest, the list of masks that the
# ECO's GDS changes, and the spare check and list with a list of used spares (verify.mk, Makefile).
ECO = build/eco
ECO_DIR = $(ECO)/$(CONFIG)
BASE_RELEASE = 1.9
BASE_DIGEST = eco/base_$(CONFIG).digest
BASE_NAME = $(if $(filter compact,$(OUTLINE)),compact derivative,$(if $(filter 1250,$(SPEED_GRADE)),1$(comma)250,1$(comma)100) MHz grade)

.PHONY: eco-digest eco-digest-write eco-digest-fault eco-masks eco-masks-fault

# BASE DIGEST
# An ECO starts only on a base whose every instance, fill included, has the cell, place and orientation of
# the released base of the grade. eco-digest-write makes the committed digest from a build of that release.
eco-digest: $(ECO_DIR)/base_digest.txt

$(ECO_DIR)/base_digest.txt: $(BUILD)/6_final.odb $(BASE_DIGEST) scripts/base_digest.py
	@mkdir -p $(ECO_DIR)
	python3 scripts/base_digest.py compare $(BUILD)/6_final.def --digest $(BASE_DIGEST) > $@.new \
	    || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@ && tail -1 $@

eco-digest-write: $(BUILD)/6_final.odb
	python3 scripts/base_digest.py write $(BUILD)/6_final.def --out $(BASE_DIGEST) \
	    --source "the 6_final.def of the $(BASE_NAME) of release $(BASE_RELEASE)"
	@head -1 $(BASE_DIGEST)

# The digest must refuse a base with one cell moved by a site.
eco-digest-fault: $(BUILD)/6_final.odb
	@mkdir -p $(ECO_DIR)/fault
	python3 tests/plant_base_move.py $(BUILD)/6_final.def $(ECO_DIR)/fault/moved.def
	@python3 scripts/base_digest.py compare $(ECO_DIR)/fault/moved.def --digest $(BASE_DIGEST) \
	    --listing $(BUILD)/6_final.def > $(ECO_DIR)/fault/digest.txt; status=$$?; tail -3 $(ECO_DIR)/fault/digest.txt; \
	    if [ $$status -ne 1 ] || ! grep -q "^BASE DIGEST FAIL" $(ECO_DIR)/fault/digest.txt; then \
	    echo "eco-digest-fault: the digest check ended with $$status without refusing the moved cell"; exit 1; fi

# MASK LIST
# The layers whose shapes differ between an ECO's GDS (ECO_GDS) and the base's, with the masks that a
# metal-only ECO must leave alone named as frozen: every layer of the cell layouts, and the metal and via
# layers above M5.
ECO_FROZEN_LAYERS = M6 M7 M8 M9 V5 V6 V7 V8 M1.pin M2.pin M3.pin M4.pin M5.pin M6.pin M7.pin M8.pin M9.pin DIEAREA
ECO_GDS ?=

eco-masks: $(BUILD)/6_final.gds scripts/mask_list.py
	@test -n "$(ECO_GDS)" || { echo "eco-masks: set ECO_GDS to the GDS of the ECO"; exit 1; }
	@mkdir -p $(ECO_DIR)
	$(STREAM) scripts/mask_list.py $(ECO_GDS) $(BUILD)/6_final.gds --frozen $(ECO_FROZEN_LAYERS) \
	    --frozen-cell-layers --threads 4 --report $(ECO_DIR)/masks.txt > $(ECO_DIR)/masks.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/masks.log; exit 1; }
	@grep -E "^masks changed|^MASK LIST" $(ECO_DIR)/masks.txt

# The list must refuse a copy of the base's GDS with one box added on M8, and see no other change.
eco-masks-fault: $(BUILD)/6_final.gds
	@mkdir -p $(ECO_DIR)/fault
	@$(STREAM) tests/plant_mask_shape.py $(BUILD)/6_final.gds $(ECO_DIR)/fault/m8_box.gds > $(ECO_DIR)/fault/m8_box.log 2>&1 \
	    || { cat $(ECO_DIR)/fault/m8_box.log; exit 1; }
	@grep "^Planted" $(ECO_DIR)/fault/m8_box.log; \
	    $(STREAM) scripts/mask_list.py $(ECO_DIR)/fault/m8_box.gds $(BUILD)/6_final.gds --frozen $(ECO_FROZEN_LAYERS) \
	        --frozen-cell-layers --threads 4 --report $(ECO_DIR)/fault/m8_box.txt > $(ECO_DIR)/fault/m8_box.out 2>&1; \
	    status=$$?; grep -E "^M8 |^masks changed|^MASK LIST" $(ECO_DIR)/fault/m8_box.out; \
	    if [ $$status -ne 1 ] || ! grep -qx "masks changed: 1: M8" $(ECO_DIR)/fault/m8_box.out \
	        || ! grep -qx "MASK LIST FAIL: frozen layers changed: M8" $(ECO_DIR)/fault/m8_box.out; then \
	    echo "eco-masks-fault: the list ended with $$status without refusing the box on M8 alone"; exit 1; fi
	rm -f $(ECO_DIR)/fault/m8_box.gds
