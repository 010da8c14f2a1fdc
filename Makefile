DESIGN = eyre_ddce

# SPEED GRADES
# One source builds the block at 1,100 and at 1,250 MHz. The grade sets the core period and its interface
# budgets in the constraints, and picks the sign-off configuration and the build folders.
SPEED_GRADE ?= 1100
export SPEED_GRADE
ifeq ($(filter $(SPEED_GRADE),1100 1250),)
$(error SPEED_GRADE must be 1100 or 1250)
endif

# OUTLINES
# Both grades share one outline and are drop-ins for each other. OUTLINE=compact builds the 1,100 MHz grade
# in the compact derivative's smaller outline, with its own pin positions and abstract.
OUTLINE ?= grade
export OUTLINE
ifeq ($(filter $(OUTLINE),grade compact),)
$(error OUTLINE must be grade or compact)
endif
ifeq ($(OUTLINE)$(SPEED_GRADE),compact1250)
$(error the compact derivative is built at 1,100 MHz only)
endif

# The loops of make ci and make signoff run each configuration by its grade, or by compact.
GRADES = 1100 1250
CONFIGS = $(GRADES) compact
CONFIG = $(DESIGN)$(if $(filter compact,$(OUTLINE)),_compact,$(if $(filter 1250,$(SPEED_GRADE)),_1250))
CORE_PERIOD_NS = $(if $(filter 1250,$(SPEED_GRADE)),0.8,0.909)
BUILD ?= build/$(CONFIG)
RESULTS = $(abspath $(BUILD))
RTL_FILES ?= rtl/ddce_pkg.sv $(filter-out rtl/ddce_pkg.sv,$(sort $(wildcard rtl/*.sv)))
LANES ?=
SCAN_CHAINS ?=
PIN_FILE ?= flow/$(DESIGN).pins

# CHECKED DATABASE
# The own checks and the hand-off views read this database (its .odb, .def and .v) and chain list, and write
# their reports beside the database. No stage reads them.
FINAL ?= $(BUILD)/6_final
CHAINS ?= $(BUILD)/4_cts_tree.scan_chains.txt
CHECK_DIR = $(patsubst %/,%,$(dir $(FINAL)))

include tools/tools.mk

.PHONY: synth floorplan place cts route final gds abstract-compare layout-picture clock-report clock-report-fault clock-insertion-fault scan-report path-classes ci-flow \
	equivalence early pins picture FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

# CONTENT STAMPS
# A stage runs again only when the hash of its inputs changes, not their dates. The stamp of a stage is
# rewritten only when that hash differs, and the stage depends on its stamp alone.
define stamp
	@mkdir -p $(BUILD)
	@{ echo '$(2) grade $(SPEED_GRADE) outline $(OUTLINE)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
$(BUILD)/1_synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk,$(LANES) $(SCAN_CHAINS))

$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	rm -rf $(BUILD)/stages
	$(SYNTHESIZE) $(RESULTS) constraints/func.sdc "$(LANES)" "$(SCAN_CHAINS)" $(SYNTHESIS_THREADS) $(RTL_FILES) \
	    > $(BUILD)/1_synth.log 2>&1 || { tail -20 $(BUILD)/1_synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(BUILD)/synth_results.txt

# FLOORPLAN, PINS, POWER GRID, RULES, SCAN SWAP
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/libraries.tcl flow/settings.tcl flow/pins.tcl $(PIN_FILE) \
	flow/pdn.tcl flow/rules.tcl flow/scan_swap.tcl flow/spares.tcl flow/spare_sites.py constraints/func.sdc tools/tools.mk

$(BUILD)/2_floorplan.stamp: FORCE | $(BUILD)/1_synth.v $(PIN_FILE)
	$(call stamp,$(BUILD)/1_synth.v $(FLOORPLAN_INPUTS))

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.stamp
	RESULTS_DIR=$(RESULTS) PIN_FILE=$(PIN_FILE) $(LAYOUT) flow/floorplan.tcl > $(BUILD)/2_floorplan.log 2>&1 \
	    || { tail -20 $(BUILD)/2_floorplan.log; exit 1; }
	@grep -E "^outline|^channels" $(BUILD)/2_floorplan.log

# GLOBAL PLACEMENT AND SCAN STITCH
PLACE_INPUTS = flow/place.tcl flow/libraries.tcl flow/settings.tcl flow/rules.tcl flow/scan_stitch.tcl \
	constraints/func.sdc constraints/reset_assertion.sdc tools/tools.mk

$(BUILD)/3_place_global.stamp: FORCE | $(BUILD)/2_floorplan.odb
	$(call stamp,$(BUILD)/2_floorplan.odb $(PLACE_INPUTS))

$(BUILD)/3_place_global.odb: $(BUILD)/3_place_global.stamp
	RESULTS_DIR=$(RESULTS) PLACE_STEP=global $(LAYOUT) flow/place.tcl > $(BUILD)/3_place_global.log 2>&1 \
	    || { tail -20 $(BUILD)/3_place_global.log; exit 1; }

# REPAIR AND DETAILED PLACEMENT
$(BUILD)/3_place.stamp: FORCE | $(BUILD)/3_place_global.odb
	$(call stamp,$(BUILD)/3_place_global.odb $(PLACE_INPUTS))

$(BUILD)/3_place.odb: $(BUILD)/3_place.stamp
	RESULTS_DIR=$(RESULTS) PLACE_STEP=detail $(LAYOUT) flow/place.tcl > $(BUILD)/3_place.log 2>&1 \
	    || { tail -20 $(BUILD)/3_place.log; exit 1; }
	@cat $(BUILD)/3_place.summary.txt

# CLOCK TREE AND REPAIR
CTS_INPUTS = flow/cts.tcl flow/corners.tcl flow/settings.tcl flow/rules.tcl flow/clock_nets.tcl flow/reports.tcl \
	flow/scan_stitch.tcl flow/scan_restitch.tcl scripts/clock_report.tcl constraints/func.sdc constraints/reset_assertion.sdc \
	tools/tools.mk

$(BUILD)/4_cts_tree.stamp: FORCE | $(BUILD)/3_place.odb
	$(call stamp,$(BUILD)/3_place.odb $(CTS_INPUTS))

$(BUILD)/4_cts_tree.odb: $(BUILD)/4_cts_tree.stamp
	RESULTS_DIR=$(RESULTS) CTS_STEP=tree $(LAYOUT) flow/cts.tcl > $(BUILD)/4_cts_tree.log 2>&1 \
	    || { tail -20 $(BUILD)/4_cts_tree.log; exit 1; }

$(BUILD)/4_cts.stamp: FORCE | $(BUILD)/4_cts_tree.odb
	$(call stamp,$(BUILD)/4_cts_tree.odb $(CTS_INPUTS))

$(BUILD)/4_cts.odb: $(BUILD)/4_cts.stamp
	RESULTS_DIR=$(RESULTS) CTS_STEP=repair $(LAYOUT) flow/cts.tcl > $(BUILD)/4_cts.log 2>&1 \
	    || { tail -20 $(BUILD)/4_cts.log; exit 1; }
	@cat $(BUILD)/4_cts.summary.txt $(BUILD)/4_cts.clock.txt

# ROUTING
# Global route and repair, the clock trunk alone on M6 and M7, detailed route, and an ECO of hold and
# limits on extracted wires.
ROUTE_INPUTS = flow/route.tcl flow/corners.tcl flow/settings.tcl flow/rules.tcl flow/clock_nets.tcl flow/reports.tcl \
	scripts/clock_report.tcl constraints/func.sdc constraints/reset_assertion.sdc tools/tools.mk

define route_step
$(BUILD)/$(2).stamp: FORCE | $(BUILD)/$(1).odb
	$$(call stamp,$(BUILD)/$(1).odb $(ROUTE_INPUTS))

$(BUILD)/$(2).odb: $(BUILD)/$(2).stamp
	RESULTS_DIR=$(RESULTS) ROUTE_STEP=$(3) $(LAYOUT) flow/route.tcl > $(BUILD)/$(2).log 2>&1 \
	    || { tail -20 $(BUILD)/$(2).log; exit 1; }
endef
$(eval $(call route_step,4_cts,5_1_global_route,global))
$(eval $(call route_step,5_1_global_route,5_2_trunk,trunk))
$(eval $(call route_step,5_2_trunk,5_3_detail_route,detail))
$(eval $(call route_step,5_3_detail_route,5_route,eco))

# FILL AND FINAL DATABASE
FINAL_INPUTS = flow/final.tcl flow/corners.tcl flow/settings.tcl flow/reports.tcl scripts/clock_report.tcl \
	constraints/func.sdc constraints/reset_assertion.sdc tools/tools.mk

$(BUILD)/6_final.stamp: FORCE | $(BUILD)/5_route.odb
	$(call stamp,$(BUILD)/5_route.odb $(FINAL_INPUTS))

$(BUILD)/6_final.odb: $(BUILD)/6_final.stamp
	RESULTS_DIR=$(RESULTS) $(LAYOUT) flow/final.tcl > $(BUILD)/6_final.log 2>&1 \
	    || { tail -20 $(BUILD)/6_final.log; exit 1; }
	@cat $(BUILD)/6_final.summary.txt $(BUILD)/6_final.clock.txt

# GDS
# The final DEF with the kit's cell layouts. The SRAM macros have no layout in the kit and stay empty.
PLATFORM = $(FLOW_HOME)/platforms/asap7
STREAM_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeram7_256x256.lef $(PLATFORM)/lef/fakeram_256x128.lef
STREAM_CELLS = $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

$(BUILD)/6_final.gds.stamp: FORCE | $(BUILD)/6_final.odb
	$(call stamp,$(BUILD)/6_final.def flow/gds.py tools/tools.mk)

$(BUILD)/6_final.gds: $(BUILD)/6_final.gds.stamp
	$(STREAM) flow/gds.py --def $(BUILD)/6_final.def --tech $(PLATFORM)/KLayout/asap7.lyt \
	    $(foreach lef,$(STREAM_LEFS),--lef $(lef)) $(foreach gds,$(STREAM_CELLS),--gds $(gds)) \
	    --allow-empty 'fakeram.*' --out $@ > $(BUILD)/6_final.gds.log 2>&1 || { tail -20 $(BUILD)/6_final.gds.log; exit 1; }
	@tail -1 $(BUILD)/6_final.gds.log

# LAYOUT PICTURE, CLOCK AND SCAN REPORTS
LAYOUT_PICTURE = runs/layout$(patsubst $(DESIGN)%,%,$(CONFIG)).png

layout-picture: $(BUILD)/6_final.odb
	PICTURE_DEF=$(BUILD)/6_final.def PICTURE_PNG=$(LAYOUT_PICTURE) $(PICTURE) flow/picture.tcl \
	    > $(BUILD)/layout_picture.log 2>&1 || { tail -20 $(BUILD)/layout_picture.log; exit 1; }

clock-report: $(FINAL).odb
	CLOCK_REPORT_DB=$(FINAL).odb CLOCK_REPORT_FILE=$(CHECK_DIR)/clock_report.txt $(LAYOUT) scripts/clock_report.tcl

# Endpoints within PATH_CLASSES_SLACK ps of failing on the routed design, by class, at the slow and fast corners
# on the hand-off parasitics, with the worst path of each class in path_classes.CORNER.txt. PATH_CLASSES_CLOCK
# keeps the paths of one clock alone.
PATH_CLASSES_SLACK ?= 60
PATH_CLASSES_CLOCK ?=

path-classes: $(FINAL).odb
	$(MAKE) --no-print-directory $(HANDOFF)/$(DESIGN).slow.spef $(HANDOFF)/$(DESIGN).fast.spef
	@for corner in slow fast; do \
	    name=path_classes$(if $(PATH_CLASSES_CLOCK),_$(PATH_CLASSES_CLOCK)).$$corner; \
	    PATH_CLASSES_CORNER=$$corner PATH_CLASSES_SLACK=$(PATH_CLASSES_SLACK) PATH_CLASSES_DB=$(FINAL).odb \
	    PATH_CLASSES_CLOCK=$(PATH_CLASSES_CLOCK) PATH_CLASSES_SPEF=$(HANDOFF)/$(DESIGN).$$corner.spef \
	    PATH_CLASSES_REPORT=$(CHECK_DIR)/$$name.txt $(LAYOUT) scripts/path_classes.tcl > $(CHECK_DIR)/$$name.log 2>&1 \
	    || { tail -20 $(CHECK_DIR)/$$name.log; exit 1; }; \
	    sed -n '/^corner /,$$p' $(CHECK_DIR)/$$name.log; \
	done

scan-report: $(FINAL).odb
	SCAN_REPORT_DB=$(FINAL).odb $(LAYOUT) scripts/scan_report.tcl | grep -E "^(hold buffers|scan flops|scan wire|all wire)"

# The clock report must refuse a tree with one port register clocked far from the others.
clock-report-fault: $(BUILD)/4_cts.odb
	PLANT_FROM=$(BUILD)/4_cts.odb PLANTED_DB=$(BUILD)/planted_clock.odb $(LAYOUT) tests/plant_clock_offset.tcl \
	    > $(BUILD)/planted_clock.log 2>&1 || { tail -20 $(BUILD)/planted_clock.log; exit 1; }
	@if CLOCK_REPORT_DB=$(BUILD)/planted_clock.odb CLOCK_REPORT_FILE=$(BUILD)/planted_clock.txt \
	    $(LAYOUT) scripts/clock_report.tcl >> $(BUILD)/planted_clock.log 2>&1; then \
	    echo "clock-report-fault: the report passed a port register clocked far off"; exit 1; fi
	@grep "FAIL" $(BUILD)/planted_clock.txt

# The clock report must refuse a routed tree whose latest clk_core register arrives beyond the insertion
# delay limit.
clock-insertion-fault: $(FINAL).odb
	PLANT_FROM=$(FINAL).odb PLANTED_DB=$(BUILD)/planted_insertion.odb $(LAYOUT) tests/plant_clock_insertion.tcl \
	    > $(BUILD)/planted_insertion.log 2>&1 || { tail -20 $(BUILD)/planted_insertion.log; exit 1; }
	@if CLOCK_REPORT_DB=$(BUILD)/planted_insertion.odb CLOCK_REPORT_FILE=$(BUILD)/planted_insertion.txt \
	    $(LAYOUT) scripts/clock_report.tcl >> $(BUILD)/planted_insertion.log 2>&1; then \
	    echo "clock-insertion-fault: the report passed a register clocked beyond the insertion delay limit"; exit 1; fi
	@grep "FAIL: clk_core insertion delay" $(BUILD)/planted_insertion.txt

# CI FLOW
# Through global placement. The stages themselves stop on an unconstrained endpoint, an illegal macro
# and an unconnected supply, and the logs are searched for constraints that match nothing.
ci-flow: $(BUILD)/3_place_global.odb
	@if grep -E "$(UNMATCHED_CONSTRAINT)" $(BUILD)/2_floorplan.log $(BUILD)/3_place_global.log; then \
	    echo "ci-flow: a constraint matches nothing"; exit 1; fi
	@echo "ci-flow: passed"

# EQUIVALENCE
# The last netlist of the CI flow against the RTL, with scan held off.
EQUIVALENCE_DIR = $(realpath $(BUILD))/equivalence

equivalence: ci-flow
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	$(REFERENCE) $(if $(LANES),-G LANES=$(LANES)) $(if $(SCAN_CHAINS),-G SCAN_CHAINS=$(SCAN_CHAINS)) \
	    -o $(EQUIVALENCE_DIR)/in/reference.v $(RTL_FILES) > $(EQUIVALENCE_DIR)/reference.log 2>&1
	$(STRIP_SCAN_OUTPUTS) $(BUILD)/3_place_global.v $(EQUIVALENCE_DIR)/in/netlist.v
	cp -r $(BUILD)/stages $(EQUIVALENCE_DIR)/in/stages
	$(call equivalence_job,$(EQUIVALENCE_DIR)/job.yaml)
	cd $(EQUIVALENCE_DIR) && $(EQUIVALENCE) job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	@tail -3 $(EQUIVALENCE_DIR)/run.log

# EARLY SIGN-OFF
early: $(BUILD)/3_place.odb
	signoff run signoff/$(CONFIG).toml --early $(BUILD)/3_place.def

# PICTURE
picture: $(BUILD)/3_place.odb
	PICTURE_DEF=$(BUILD)/3_place.def PICTURE_PNG=$(BUILD)/placement.png $(PICTURE) flow/picture.tcl \
	    > $(BUILD)/picture.log 2>&1 || { tail -20 $(BUILD)/picture.log; exit 1; }

# PIN FILE
# The committed pin file follows the ports of the synthesized top at its default parameters. A build with
# other parameters makes its own in its folder (PIN_FILE=$(BUILD)/$(DESIGN).pins).
pins: $(BUILD)/1_synth.v
	$(PORT_LIST) -o $(BUILD)/ports.json $(BUILD)/1_synth.v > $(BUILD)/ports.log 2>&1
	python3 flow/pin_file.py $(BUILD)/ports.json flow/$(DESIGN).pins

$(BUILD)/$(DESIGN).pins: $(BUILD)/1_synth.v
	$(PORT_LIST) -o $(BUILD)/ports.json $(BUILD)/1_synth.v > $(BUILD)/ports.log 2>&1
	python3 flow/pin_file.py $(BUILD)/ports.json $@

include verify.mk

# HAND-OFF VIEWS
# Abstract, netlist, parasitics, constraints, timing views and the rule report for chip integration, from the
# checked database into a folder of their own. Each timing view is written in a session with its corner alone.
HANDOFF ?= build/handoff$(patsubst $(DESIGN)%,%,$(CONFIG))
HANDOFF_RESULTS = $(abspath $(HANDOFF))
HANDOFF_CORNERS = slow typical fast
TECH_LEF = $(PLATFORM)/lef/asap7_tech_1x_201209.lef
VIEW_CHECK_CORNERS = slow fast
VIEW_CHECKS = $(foreach mode,func shift,$(foreach corner,$(VIEW_CHECK_CORNERS),$(HANDOFF)/check/$(mode).$(corner).txt))
HANDOFF_VIEWS = $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).slow.spef $(HANDOFF)/$(DESIGN).fast.spef \
	$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN).$(mode).$(corner).lib)) \
	$(HANDOFF)/func.sdc $(HANDOFF)/shift.sdc \
	$(HANDOFF)/$(DESIGN).pins $(HANDOFF)/$(DESIGN).scan_chains.txt $(HANDOFF)/$(DESIGN).manufacturability.txt \
	$(HANDOFF)/$(DESIGN).tracks.txt $(HANDOFF)/$(DESIGN).spares.txt $(VIEW_CHECKS)

.PHONY: handoff abstract-tracks-fault

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

# The outline, pins and supply obstructions of the abstract must be those of release 1.1, which release 1.2
# kept, at either speed grade. The compact derivative's must be those of its first release, 1.8.
ABSTRACT_REFERENCE = tests/cases/abstract_$(if $(filter compact,$(OUTLINE)),compact_release_1.8,release_1.1).txt

abstract-compare: $(HANDOFF)/$(DESIGN).lef
	python3 scripts/abstract_summary.py $< > $(HANDOFF)/abstract_summary.txt
	tail -n +2 $(ABSTRACT_REFERENCE) | diff -u - $(HANDOFF)/abstract_summary.txt
	@echo "abstract-compare: outline, pins and supply obstructions as in $(ABSTRACT_REFERENCE)"

# Writes the compact derivative's reference from the abstract of its first release.
abstract-reference-compact: $(HANDOFF)/$(DESIGN).lef
	@test "$(OUTLINE)" = compact || { echo "abstract-reference-compact: set OUTLINE=compact"; exit 1; }
	{ echo "# Written by scripts/abstract_summary.py from the abstract LEF of the compact derivative of release 1.8 (make OUTLINE=compact abstract-reference-compact). Do not edit."; \
	    python3 scripts/abstract_summary.py $<; } > tests/cases/abstract_compact_release_1.8.txt

$(HANDOFF)/abstract.stamp: FORCE | $(FINAL).odb
	@mkdir -p $(HANDOFF)
	$(call stamp,$(FINAL).odb flow/handoff.tcl tools/tools.mk)

$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v &: $(HANDOFF)/abstract.stamp
	HANDOFF_DB=$(FINAL).odb HANDOFF_DIR=$(HANDOFF_RESULTS) HANDOFF_STEP=abstract $(LAYOUT) flow/handoff.tcl \
	    > $(HANDOFF)/abstract.log 2>&1 || { tail -20 $(HANDOFF)/abstract.log; exit 1; }
	@grep "^Abstract" $(HANDOFF)/abstract.log

# The views are timed without the port driver of the constraints.
$(HANDOFF)/%.views.sdc: constraints/%.sdc
	@mkdir -p $(HANDOFF)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

# One session for each mode and corner. The functional session of the slow and fast corners writes the SPEF
# that the shift session of the same corner reads.
define handoff_view
$(HANDOFF)/$(1).$(2).stamp: FORCE | $(FINAL).odb
	@mkdir -p $(HANDOFF)
	$$(call stamp,$(FINAL).odb flow/handoff.tcl constraints/$(1).sdc tools/tools.mk)

$(HANDOFF)/$(DESIGN).$(1).$(2).lib $(3) &: $(HANDOFF)/$(1).$(2).stamp $(HANDOFF)/$(1).views.sdc $(4)
	HANDOFF_DB=$(FINAL).odb HANDOFF_DIR=$(HANDOFF_RESULTS) HANDOFF_STEP=$(2) HANDOFF_MODE=$(1) $(LAYOUT) \
	    flow/handoff.tcl > $(HANDOFF)/$(1).$(2).log 2>&1 || { tail -20 $(HANDOFF)/$(1).$(2).log; exit 1; }
	@grep "^worst slack" $(HANDOFF)/$(1).$(2).log | sed 's/^/$(1) $(2): /'
endef
$(eval $(call handoff_view,func,slow,$(HANDOFF)/$(DESIGN).slow.spef,))
$(eval $(call handoff_view,func,typical,,))
$(eval $(call handoff_view,func,fast,$(HANDOFF)/$(DESIGN).fast.spef,))
$(eval $(call handoff_view,shift,slow,,$(HANDOFF)/$(DESIGN).slow.spef))
$(eval $(call handoff_view,shift,typical,,))
$(eval $(call handoff_view,shift,fast,,$(HANDOFF)/$(DESIGN).fast.spef))

# VIEW CHECK
# Slack of each interface group through the timing view in a wrapper, against the flat timing of the routed
# design under the same port constraints, at the slow and fast corners of both modes.

define view_check
$(HANDOFF)/check/$(1).$(2).txt: $(HANDOFF)/$(DESIGN).$(1).$(2).lib $(HANDOFF)/$(DESIGN).$(2).spef scripts/check_views.tcl \
	    constraints/$(1).sdc
	@mkdir -p $(HANDOFF)/check
	VIEW_CHECK_STEP=flat VIEW_CHECK_MODE=$(1) VIEW_CHECK_CORNER=$(2) VIEW_CHECK_DIR=$(HANDOFF)/check \
	    VIEW_CHECK_DB=$(FINAL).odb VIEW_CHECK_SPEF=$(HANDOFF)/$(DESIGN).$(2).spef VIEW_CHECK_SDC=constraints/$(1).sdc \
	    $(LAYOUT) scripts/check_views.tcl > $(HANDOFF)/check/$(1).$(2).flat.log 2>&1 \
	    || { tail -20 $(HANDOFF)/check/$(1).$(2).flat.log; exit 1; }
	VIEW_CHECK_STEP=view VIEW_CHECK_MODE=$(1) VIEW_CHECK_CORNER=$(2) VIEW_CHECK_DIR=$(HANDOFF)/check \
	    VIEW_CHECK_LIB=$(HANDOFF)/$(DESIGN).$(1).$(2).lib $(LAYOUT) scripts/check_views.tcl \
	    > $(HANDOFF)/check/$(1).$(2).view.log 2>&1 || { tail -20 $(HANDOFF)/check/$(1).$(2).view.log; exit 1; }
	sed -n '/^group /,$$$$p' $(HANDOFF)/check/$(1).$(2).view.log > $$@
	@tail -1 $$@
endef
$(foreach mode,func shift,$(foreach corner,$(VIEW_CHECK_CORNERS),$(eval $(call view_check,$(mode),$(corner)))))

.PHONY: view-check view-check-fault

view-check: $(VIEW_CHECKS)
	@cat $(VIEW_CHECKS)

# The view check must refuse a fast view written from the database after the tree, with estimated wires.
view-check-fault: $(HANDOFF)/check/func.fast.txt $(BUILD)/4_cts.odb
	@mkdir -p $(HANDOFF)/fault
	cp $(HANDOFF)/check/func.fast.flat.txt $(HANDOFF)/check/func.fast.reference.txt \
	    $(HANDOFF)/check/func.fast.applied.sdc $(HANDOFF)/check/func.fast.wrapper.v \
	    $(HANDOFF)/check/func.fast.scan_en.txt $(HANDOFF)/fault/
	PLANT_FROM=$(BUILD)/4_cts.odb PLANT_SDC=$(HANDOFF)/func.views.sdc PLANTED_LIB=$(HANDOFF)/fault/planted.lib \
	    $(LAYOUT) tests/view_before_route.tcl > $(HANDOFF)/fault/planted.log 2>&1 \
	    || { tail -20 $(HANDOFF)/fault/planted.log; exit 1; }
	@VIEW_CHECK_STEP=view VIEW_CHECK_MODE=func VIEW_CHECK_CORNER=fast VIEW_CHECK_DIR=$(HANDOFF)/fault \
	    VIEW_CHECK_LIB=$(HANDOFF)/fault/planted.lib $(LAYOUT) scripts/check_views.tcl > $(HANDOFF)/fault/check.log 2>&1; \
	    status=$$?; tail -1 $(HANDOFF)/fault/check.log; \
	    if [ $$status -ne 1 ] || ! grep -q "^VIEW CHECK FAIL" $(HANDOFF)/fault/check.log; then \
	    echo "view-check-fault: the check ended with $$status and did not refuse the view"; exit 1; fi

# The delivered constraints hold the grade of the views beside them.
$(HANDOFF)/%.sdc: constraints/%.sdc
	@mkdir -p $(HANDOFF)
	sed 's/^set grade .*/set grade $(SPEED_GRADE)/' $< > $@
	grep -q '^set grade $(SPEED_GRADE)$$' $@

$(HANDOFF)/$(DESIGN).pins: $(PIN_FILE)
	@mkdir -p $(HANDOFF)
	cp $< $@

# Flop order of every chain, as restitched after the clock tree, for the test program.
$(HANDOFF)/$(DESIGN).scan_chains.txt: $(FINAL).odb
	@mkdir -p $(HANDOFF)
	cp $(CHAINS) $@

$(HANDOFF)/rules.stamp: FORCE | $(FINAL).odb
	@mkdir -p $(HANDOFF)
	$(call stamp,$(FINAL).odb scripts/check_manufacturability.tcl tools/tools.mk)

$(HANDOFF)/$(DESIGN).manufacturability.txt: $(HANDOFF)/rules.stamp
	MANUFACTURABILITY_DB=$(FINAL).odb $(LAYOUT) scripts/check_manufacturability.tcl > $@ 2>&1 \
	    || { tail -20 $@; exit 1; }
	@tail -6 $@

# Every spare cell with its place and the tie net of each input, for a metal-only ECO.
$(HANDOFF)/spares.stamp: FORCE | $(FINAL).odb
	@mkdir -p $(HANDOFF)
	$(call stamp,$(FINAL).odb scripts/spare_list.tcl tools/tools.mk $(SPARES_USED))

# After an ECO the list marks the spares that it used, with their new nets.
$(HANDOFF)/$(DESIGN).spares.txt: $(HANDOFF)/spares.stamp
	SPARE_LIST_DB=$(FINAL).odb $(if $(SPARES_USED),SPARE_LIST_USED=$(SPARES_USED)) SPARE_LIST_FILE=$@ \
	    $(LAYOUT) scripts/spare_list.tcl > $(HANDOFF)/spares.log 2>&1 \
	    || { tail -20 $(HANDOFF)/spares.log; exit 1; }
	@tail -1 $(HANDOFF)/spares.log

# Every fourth M7 track of the final DEF's grid must be free in the delivered abstract.
$(HANDOFF)/$(DESIGN).tracks.txt: $(HANDOFF)/$(DESIGN).lef scripts/check_abstract_tracks.py
	python3 scripts/check_abstract_tracks.py --lef $< --def $(FINAL).def --tech $(TECH_LEF) > $@ \
	    || { cat $@; exit 1; }
	@tail -3 $@

# The track check must refuse an abstract written with the reservation obstructions left in.
abstract-tracks-fault: $(BUILD)/6_final.odb
	@mkdir -p $(HANDOFF)
	PLANT_FROM=$(BUILD)/6_final.odb PLANTED_LEF=$(HANDOFF)/reserved.lef $(LAYOUT) tests/abstract_with_reservation.tcl \
	    > $(HANDOFF)/reserved.log 2>&1 || { tail -20 $(HANDOFF)/reserved.log; exit 1; }
	@python3 scripts/check_abstract_tracks.py --lef $(HANDOFF)/reserved.lef --def $(BUILD)/6_final.def \
	    --tech $(TECH_LEF) > $(HANDOFF)/reserved.txt; status=$$?; tail -3 $(HANDOFF)/reserved.txt; \
	    if [ $$status -ne 1 ]; then \
	    echo "abstract-tracks-fault: the check ended with $$status, not with blocked tracks"; exit 1; fi

include eco.mk
