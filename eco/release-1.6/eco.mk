# RELEASE 1.6 ECO
ECO = build/eco
ECO_DIR = $(ECO)/$(CONFIG)
ECO_SRC = $(ECO)/src
ECO_SYNTH = $(ECO)/synth/$(CONFIG)
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = rtl model tb doc tests designs design.json
ECO_SOURCES = $(sort $(shell find $(filter-out design.json,$(ECO_COPIED)) -type f -not -path '*/__pycache__/*' \
	-not -name '*.pyc')) design.json

.PHONY: eco-masks eco-masks-fault eco eco-source eco-synth eco-digest eco-digest-fault eco-signoff eco-checks eco-bench eco-reset-check \
	eco-macro-activity eco-power-groups eco-picture

eco: $(ECO_DIR)/7_eco.gds
eco-source: $(ECO)/design.json

# PATCHED SOURCES
# Every patch must apply exactly: a hunk that needs fuzz is refused as a reject. The copy keeps its own
# design.json, so that its bench and scripts run inside it, and sign-off reads the design files written
# beside it, whose paths point into the copy. The copy serves both grades, so its stamp leaves the grade out.
$(ECO)/src.stamp: FORCE
	@mkdir -p $(ECO)
	@sha256sum $(ECO_SOURCES) $(ECO_PATCHES) flow/eco_design.py | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO)/design.json $(ECO)/designs/$(DESIGN)_1250.json &: $(ECO)/src.stamp
	rm -rf $(ECO_SRC) $(ECO)/design.json $(ECO)/designs && mkdir -p $(ECO_SRC)
	@test -n "$(ECO_PATCHES)" || { echo "eco-source: eco/ holds no patch"; exit 1; }
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(ECO_PATCHES); do \
	    echo "patch $$patch"; \
	    patch -d $(ECO_SRC) -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- \
	        < $$patch > $(ECO)/patch.log 2>&1; status=$$?; cat $(ECO)/patch.log; \
	    if [ $$status -ne 0 ] || grep -qiE "fuzz|reject|failed" $(ECO)/patch.log; then \
	        echo "eco-source: $$patch does not apply exactly"; exit 1; fi; \
	done
	python3 flow/eco_design.py $(ECO_SRC) $(ECO)

# SYNTHESIS OF THE PATCHED RTL
# The base's own rule, script, constraints and settings on the copy. The file list is formed as the base
# forms it, once the copy exists.
ECO_RTL_FILES = $(ECO_SRC)/rtl/ddce_pkg.sv $$(filter-out $(ECO_SRC)/rtl/ddce_pkg.sv,$$(sort $$(wildcard $(ECO_SRC)/rtl/*.sv)))

eco-synth: $(ECO)/design.json
	@$(MAKE) --no-print-directory BUILD=$(ECO_SYNTH) RTL_FILES='$(ECO_RTL_FILES)' $(ECO_SYNTH)/1_synth.v

# ECO DIGEST
# The ECO starts only on a base whose every instance, fill included, has the cell, place and orientation of
# release 1.5's rebuild of the grade.
eco-digest: $(ECO_DIR)/base_digest.txt

$(ECO_DIR)/base_digest.txt: $(BUILD)/6_final.odb eco/base_$(CONFIG).digest scripts/base_digest.py
	@mkdir -p $(ECO_DIR)
	python3 scripts/base_digest.py compare $(BUILD)/6_final.def --digest eco/base_$(CONFIG).digest > $@.new \
	    || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@ && tail -1 $@

# The digest must refuse a base with one cell moved by a site.
eco-digest-fault: $(BUILD)/6_final.odb
	@mkdir -p $(ECO_DIR)/fault
	python3 tests/plant_base_move.py $(BUILD)/6_final.def $(ECO_DIR)/fault/moved.def
	@python3 scripts/base_digest.py compare $(ECO_DIR)/fault/moved.def --digest eco/base_$(CONFIG).digest \
	    --listing $(BUILD)/6_final.def > $(ECO_DIR)/fault/digest.txt; status=$$?; tail -3 $(ECO_DIR)/fault/digest.txt; \
	    if [ $$status -ne 1 ] || ! grep -q "^BASE DIGEST FAIL" $(ECO_DIR)/fault/digest.txt; then \
	    echo "eco-digest-fault: the digest check ended with $$status without refusing the moved cell"; exit 1; fi

# ECO ON THE ROUTED DATABASE
# From the base's final database, once its digest is release 1.5's: the new connections, the tapped nets
# with wire on M6 and M7, the other changed nets, and the final database with its rule check and timing.
# Each step keeps its database, so a run starts again from the first step whose inputs changed.
ECO_LAYOUT_INPUTS = flow/eco.tcl flow/corners.tcl flow/settings.tcl flow/clock_nets.tcl flow/reports.tcl \
	scripts/clock_report.tcl constraints/func.sdc constraints/reset_assertion.sdc tools/tools.mk
ECO_LAYOUT = RESULTS_DIR=$(abspath $(ECO_DIR)) RELEASE_DIR=$(RESULTS) $(LAYOUT) flow/eco.tcl

$(ECO_DIR)/7_1_patch.stamp: FORCE | $(ECO_DIR)/base_digest.txt
	@mkdir -p $(ECO_DIR)
	$(call stamp,$(BUILD)/6_final.odb $(BUILD)/4_cts_tree.scan_chains.txt $(ECO_LAYOUT_INPUTS))

define eco_step
$(ECO_DIR)/$(2).stamp: FORCE | $(ECO_DIR)/$(1).odb
	$$(call stamp,$(ECO_DIR)/$(1).odb $(ECO_LAYOUT_INPUTS))

endef
$(eval $(call eco_step,7_1_patch,7_2_upper))
$(eval $(call eco_step,7_2_upper,7_3_route))
$(eval $(call eco_step,7_3_route,7_eco))

define eco_run
$(ECO_DIR)/$(1).odb $(3) &: $(ECO_DIR)/$(1).stamp
	ECO_STEP=$(2) $$(ECO_LAYOUT) > $(ECO_DIR)/$(1).log 2>&1 || { tail -20 $(ECO_DIR)/$(1).log; exit 1; }
	@grep -E "^ECO" $(ECO_DIR)/$(1).log | tail -20
endef
$(eval $(call eco_run,7_1_patch,patch,$(ECO_DIR)/7_eco.scan_chains.txt $(ECO_DIR)/7_eco.spares_used.txt $(ECO_DIR)/7_1_patch.nets.txt))
$(eval $(call eco_run,7_2_upper,upper,))
$(eval $(call eco_run,7_3_route,route,))
$(eval $(call eco_run,7_eco,final,$(ECO_DIR)/7_eco.def $(ECO_DIR)/7_eco.v))

# GDS OF THE ECO
# As the base's GDS, from the final DEF of the ECO.
$(ECO_DIR)/7_eco.gds.stamp: FORCE | $(ECO_DIR)/7_eco.odb
	$(call stamp,$(ECO_DIR)/7_eco.def flow/gds.py tools/tools.mk)

$(ECO_DIR)/7_eco.gds: $(ECO_DIR)/7_eco.gds.stamp
	$(STREAM) flow/gds.py --def $(ECO_DIR)/7_eco.def --tech $(PLATFORM)/KLayout/asap7.lyt \
	    $(foreach lef,$(STREAM_LEFS),--lef $(lef)) $(foreach gds,$(STREAM_CELLS),--gds $(gds)) \
	    --allow-empty 'fakeram.*' --out $@ > $(ECO_DIR)/7_eco.gds.log 2>&1 || { tail -20 $(ECO_DIR)/7_eco.gds.log; exit 1; }
	@tail -1 $(ECO_DIR)/7_eco.gds.log

# MASK LIST
# The layers whose shapes differ between the GDS of the ECO and that of the base, with the masks that the
# ECO must leave alone named as frozen: every layer of the cell layouts, and the metal and via layers above
# M5.
ECO_FROZEN_LAYERS = M6 M7 M8 M9 V5 V6 V7 V8 M1.pin M2.pin M3.pin M4.pin M5.pin M6.pin M7.pin M8.pin M9.pin DIEAREA

eco-masks: $(ECO_DIR)/7_eco.masks.txt

$(ECO_DIR)/7_eco.masks.txt: $(ECO_DIR)/7_eco.gds $(BUILD)/6_final.gds scripts/mask_list.py
	$(STREAM) scripts/mask_list.py $(ECO_DIR)/7_eco.gds $(BUILD)/6_final.gds --frozen $(ECO_FROZEN_LAYERS) \
	    --frozen-cell-layers --threads 4 --report $@ > $(ECO_DIR)/7_eco.masks.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/7_eco.masks.log; rm -f $@; exit 1; }
	@grep -E "^masks changed|^MASK LIST" $@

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

# SIGN-OFF OF THE ECO
eco-signoff: eco-synth $(ECO_DIR)/7_eco.gds $(BUILD)/6_final.odb
	signoff run signoff/$(CONFIG)_eco.toml $(SIGNOFF_FLAGS)

# Sign-off's power of the ECO by cause. Sign-off names its folder after the configuration's file.
eco-power-groups:
	$(MAKE) --no-print-directory FINAL=$(ECO_DIR)/7_eco SIGNOFF_DIR=build/signoff/$(CONFIG)_eco power-groups

# OWN CHECKS OF THE ECO
# The base's own checks and hand-off views on the ECO's database, chain list and used spares, each reported
# beside the ECO's database, and the checks of the patched sources. The planted faults of the layout checks
# stay on the base's database.
ECO_CHECKED = FINAL=$(ECO_DIR)/7_eco CHAINS=$(ECO_DIR)/7_eco.scan_chains.txt HANDOFF=$(ECO_DIR)/handoff \
	SPARES_USED=$(ECO_DIR)/7_eco.spares_used.txt RESET_ASSERTION_RESPONSES=1
ECO_CHECKS = check-rules-final slvt-final clock-report shift-sim-final check-floorplan-final reset-assertion \
	reset-assertion-fault handoff abstract-compare spare-check view-check-fault eco-reset-check eco-macro-activity eco-bench

eco-checks:
	@passed=0; failed=0; for step in $(ECO_CHECKS); do \
	    echo "=== eco $$step"; \
	    if $(MAKE) --no-print-directory $(ECO_CHECKED) $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "=== eco $$step FAILED"; fi; \
	done; \
	echo "eco-checks: $$passed passed, $$failed failed"; test $$failed -eq 0

# The bench of the copy, at the grade's core period.
eco-bench: $(ECO)/design.json
	PERIOD_NS=$(CORE_PERIOD_NS) BUILD_DIR=$(CURDIR)/$(ECO)/bench/$(CONFIG) sh $(ECO_SRC)/tb/run_bench.sh

# The four-state reset simulation of the copy, run inside it.
eco-reset-check: $(ECO)/design.json
	cd $(ECO_SRC) && sh $(CURDIR)/$(RESET_CHECK)

# The macro activity script takes its sources from the folder above its own, so it runs from a folder of
# its own with the copy's sources.
ECO_ACTIVITY = $(ECO)/macro_activity/$(CONFIG)

eco-macro-activity: $(ECO)/design.json
	rm -rf $(ECO_ACTIVITY) && mkdir -p $(ECO_ACTIVITY)/src/scripts
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests $(ECO_SRC)/design.json $(ECO_ACTIVITY)/src/
	cp scripts/macro_activity.py scripts/macro_activity_probe.sv $(ECO_ACTIVITY)/src/scripts/
	python3 $(ECO_ACTIVITY)/src/scripts/macro_activity.py --build $(ECO_ACTIVITY)/run --period-ns $(CORE_PERIOD_NS)

# LAYOUT PICTURE OF THE ECO
# The 1,100 MHz grade, with the spares that the ECO uses in a colour of their own.
eco-picture:
	$(MAKE) --no-print-directory SPEED_GRADE=1100 $(ECO)/$(DESIGN)/7_eco.odb
	PICTURE_DEF=$(ECO)/$(DESIGN)/7_eco.def PICTURE_SPARES_USED=$(ECO)/$(DESIGN)/7_eco.spares_used.txt \
	    PICTURE_PNG=runs/layout.png $(PICTURE) flow/picture.tcl > $(ECO)/$(DESIGN)/layout_picture.log 2>&1 \
	    || { tail -20 $(ECO)/$(DESIGN)/layout_picture.log; exit 1; }
