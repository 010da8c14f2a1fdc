# FUNCTIONAL ECO
ECO = build/eco
ECO_RESULTS = $(abspath $(ECO))
ECO_SRC = $(ECO)/src
ECO_SYNTH = $(ECO)/synth
ECO_RELEASE = build/$(DESIGN)
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = rtl model tb doc tests
ECO_SOURCES = $(sort $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' -not -name '*.pyc')) design.json

.PHONY: eco eco-source eco-synth eco-cones eco-cones-fault eco-patch eco-route eco-repair eco-final eco-gds \
	eco-checks eco-check-rules eco-slvt eco-shift-sim eco-check-floorplan eco-count eco-count-fault eco-equivalence \
	eco-picture

eco: $(ECO)/7_eco.gds
eco-source: $(ECO_SRC)/design.json
eco-cones: $(ECO)/patch.json
eco-patch: $(ECO)/7_1_patch.odb
eco-route: $(ECO)/7_2_route.odb
eco-repair: $(ECO)/7_3_repair.odb
eco-final: $(ECO)/7_eco.odb
eco-gds: $(ECO)/7_eco.gds

# PATCHED SOURCES
# The RTL and test changes stand as patches in eco/, applied to a copy of the sources. Every patch must
# apply exactly: a hunk that needs fuzz is refused as a reject.
$(ECO)/src.stamp: FORCE
	@mkdir -p $(ECO)
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES) flow/eco_design.py)

$(ECO_SRC)/design.json: $(ECO)/src.stamp
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) design.json $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(ECO_PATCHES); do \
	    echo "patch $$patch"; \
	    patch -d $(ECO_SRC) -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- \
	        < $$patch > $(ECO)/patch.log 2>&1; status=$$?; cat $(ECO)/patch.log; \
	    if [ $$status -ne 0 ] || grep -qiE "fuzz|reject|failed" $(ECO)/patch.log; then \
	        echo "eco-source: $$patch does not apply exactly"; rm -f $(ECO_SRC)/design.json; exit 1; fi; \
	done
	python3 flow/eco_design.py $(ECO_SRC)

# SYNTHESIS OF THE PATCHED RTL
# The release's own rule, with the same script, constraints and settings, on the patched copy. The file list
# is formed as the release forms it, once the copy exists.
ECO_RTL_FILES = $(ECO_SRC)/rtl/ddce_pkg.sv $$(filter-out $(ECO_SRC)/rtl/ddce_pkg.sv,$$(sort $$(wildcard $(ECO_SRC)/rtl/*.sv)))

eco-synth: $(ECO_SRC)/design.json
	@$(MAKE) --no-print-directory BUILD=$(ECO_SYNTH) RTL_FILES='$(ECO_RTL_FILES)' $(ECO_SYNTH)/1_synth.v

# CHANGED CONES
# Registers, clock gates, macro inputs and outputs whose cone differs between the released and the new
# netlist, and the new registers. Their cones in the new netlist are written as patch.json, and as
# patch.tcl for the layout tool.
include tools/eco.mk
ECO_LIBERTY = $(foreach group,SIMPLE_LVT_SS_nldm_211120.lib.gz AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz \
	INVBUF_LVT_SS_nldm_220122.lib.gz SEQ_LVT_SS_nldm_220123.lib INVBUF_RVT_SS_nldm_220122.lib.gz,$(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)) \
	$(PLATFORM)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM)/lib/NLDM/fakeram_256x128.lib
ECO_CONES = python3 flow/eco_cones.py --released $(ECO_RELEASE)/1_synth.v $(foreach lib,$(ECO_LIBERTY),--liberty $(lib)) \
	--prover '$(ECO_CONE_CHECK)'

$(ECO)/cones.stamp: FORCE | eco-synth $(ECO_RELEASE)/1_synth.v
	$(call stamp,$(ECO_RELEASE)/1_synth.v $(ECO_SYNTH)/1_synth.v flow/eco_cones.py tools/eco.mk)

$(ECO)/patch.json: $(ECO)/cones.stamp
	$(ECO_CONES) --changed $(ECO_SYNTH)/1_synth.v --work $(ECO)/cones --json $@ --tcl $(ECO)/patch.tcl \
	    > $(ECO)/cones.log 2>&1 || { cat $(ECO)/cones.log; rm -f $@; exit 1; }
	@cat $(ECO)/cones.log

# The comparison must refuse a new netlist in which a released register has another name.
eco-cones-fault: eco-synth
	@mkdir -p $(ECO)/fault
	sed 's/\\u_reference\.bits_last\$$_DFF_P_ /\\u_reference.bits_final$$_DFF_P_ /' $(ECO_SYNTH)/1_synth.v \
	    > $(ECO)/fault/renamed.v
	@grep -q 'bits_final' $(ECO)/fault/renamed.v || { echo "eco-cones-fault: nothing renamed"; exit 1; }
	@$(ECO_CONES) --changed $(ECO)/fault/renamed.v --work $(ECO)/fault/cones --json $(ECO)/fault/patch.json \
	    --tcl $(ECO)/fault/patch.tcl > $(ECO)/fault/cones.log 2>&1; status=$$?; cat $(ECO)/fault/cones.log; \
	    if [ $$status -ne 1 ] || ! grep -q "^ECO CONES FAIL: .*bits_last" $(ECO)/fault/cones.log; then \
	    echo "eco-cones-fault: the comparison ended with $$status and did not refuse the renamed register"; exit 1; fi

# ECO ON THE ROUTED DATABASE
# From the released final database: the patch with its placement and global route, the detailed route of
# the changed nets, repair on extracted wires with its route, and fill. Each step keeps its database, so a
# run starts again from the first step whose inputs changed.
ECO_LAYOUT_INPUTS = flow/eco.tcl flow/eco_place.tcl flow/corners.tcl flow/settings.tcl flow/rules.tcl flow/clock_nets.tcl \
	flow/scan_stitch.tcl flow/reports.tcl scripts/clock_report.tcl constraints/func.sdc constraints/shift.sdc tools/tools.mk
ECO_LAYOUT = RESULTS_DIR=$(ECO_RESULTS) RELEASE_DIR=$(abspath $(ECO_RELEASE)) $(LAYOUT) flow/eco.tcl

$(ECO)/7_1_patch.stamp: FORCE | $(ECO)/patch.json $(ECO_RELEASE)/6_final.odb
	$(call stamp,$(ECO_RELEASE)/6_final.odb $(ECO_RELEASE)/4_cts_tree.scan_chains.txt $(ECO)/patch.tcl $(ECO_LAYOUT_INPUTS))

define eco_step
$(ECO)/$(2).stamp: FORCE | $(ECO)/$(1).odb
	$$(call stamp,$(ECO)/$(1).odb $(ECO)/patch.tcl $(ECO_LAYOUT_INPUTS))

endef
$(eval $(call eco_step,7_1_patch,7_2_route))
$(eval $(call eco_step,7_2_route,7_3_repair))
$(eval $(call eco_step,7_3_repair,7_eco))

define eco_run
$(ECO)/$(1).odb: $(ECO)/$(1).stamp
	ECO_STEP=$(2) $$(ECO_LAYOUT) > $(ECO)/$(1).log 2>&1 || { tail -20 $(ECO)/$(1).log; exit 1; }
	@grep -E "^ECO:" $(ECO)/$(1).log | tail -12
endef
$(eval $(call eco_run,7_1_patch,patch))
$(eval $(call eco_run,7_2_route,route))
$(eval $(call eco_run,7_3_repair,repair))
$(eval $(call eco_run,7_eco,final))

# GDS OF THE ECO
# As the release's GDS, from the final DEF of the ECO.
$(ECO)/7_eco.gds.stamp: FORCE | $(ECO)/7_eco.odb
	$(call stamp,$(ECO)/7_eco.def flow/gds.py tools/tools.mk)

$(ECO)/7_eco.gds: $(ECO)/7_eco.gds.stamp
	$(STREAM) flow/gds.py --def $(ECO)/7_eco.def --tech $(PLATFORM)/KLayout/asap7.lyt \
	    $(foreach lef,$(STREAM_LEFS),--lef $(lef)) $(foreach gds,$(STREAM_CELLS),--gds $(gds)) \
	    --allow-empty 'fakeram.*' --out $@ > $(ECO)/7_eco.gds.log 2>&1 || { tail -20 $(ECO)/7_eco.gds.log; exit 1; }
	@tail -1 $(ECO)/7_eco.gds.log

# OWN CHECKS OF THE ECO
# The release's own checks on the ECO's database, netlist and chain list, and a count of what the ECO
# changed against the released DEF, in which no released cell may have moved.
ECO_CHECKS = eco-check-rules eco-slvt eco-shift-sim eco-check-floorplan eco-count eco-equivalence eco-cones-fault eco-count-fault

eco-check-rules: $(ECO)/7_eco.odb
	MANUFACTURABILITY_DB=$(ECO)/7_eco.odb $(LAYOUT) scripts/check_manufacturability.tcl > $(ECO)/manufacturability.txt 2>&1 \
	    || { tail -20 $(ECO)/manufacturability.txt; exit 1; }
	@tail -6 $(ECO)/manufacturability.txt

eco-slvt: $(ECO)/7_eco.odb
	python3 scripts/slvt_share.py $(ECO)/7_eco.def

eco-shift-sim: $(ECO)/7_eco.odb
	python3 scripts/scan_shift_sim.py --netlist $(ECO)/7_eco.v --chains $(ECO)/7_1_patch.scan_chains.txt --top $(DESIGN) \
	    --work $(ECO)/scan_shift --hold rst_core_n=1 --hold rst_cfg_n=1 > $(ECO)/scan_shift.txt 2>&1 \
	    || { tail -20 $(ECO)/scan_shift.txt; exit 1; }
	@tail -1 $(ECO)/scan_shift.txt

# The floorplan check takes the via at each pin's access for wire on M1, so it reads a copy of the DEF
# without wires, as it reads the placed layouts of the release.
eco-check-floorplan: $(ECO)/7_eco.odb
	awk '/^NETS /{nets = 1} /^END NETS/{nets = 0} nets && /^[ \t]+(\+ ROUTED|NEW) /{if (/;[ \t]*$$/) print "      ;"; next} {print}' \
	    $(ECO)/7_eco.def > $(ECO)/7_eco.placed.def
	python3 scripts/check_floorplan.py $(ECO)/7_eco.placed.def --settings flow/settings.tcl > $(ECO)/floorplan.txt 2>&1 \
	    || { grep -v "^chain " $(ECO)/floorplan.txt; exit 1; }
	@grep -v "^chain " $(ECO)/floorplan.txt

eco-count: $(ECO)/7_eco.odb
	@python3 flow/eco_count.py $(ECO_RELEASE)/6_final.def $(ECO)/7_eco.def > $(ECO)/count.txt; status=$$?; \
	    cat $(ECO)/count.txt; exit $$status

eco-checks:
	@passed=0; failed=0; for step in $(ECO_CHECKS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# PICTURE OF THE NEW CELLS
eco-picture: $(ECO)/7_eco.odb
	PICTURE_DEF=$(ECO)/7_eco.def PICTURE_CELLS=$(ECO)/7_eco.new_cells.txt PICTURE_PNG=$(ECO)/7_eco.png \
	    PICTURE_ZOOM_PNG=$(ECO)/7_eco_zoom.png $(PICTURE) flow/eco_picture.tcl > $(ECO)/picture.log 2>&1 \
	    || { tail -20 $(ECO)/picture.log; exit 1; }
	@grep "^ECO picture" $(ECO)/picture.log

# EQUIVALENCE OF THE ECO
# The ECO's netlist against the patched RTL, as the CI flow's equivalence, with scan held off and the
# cells without signal pins left out.
ECO_EQUIVALENCE_DIR = $(realpath build)/eco/equivalence

eco-equivalence: $(ECO)/7_eco.odb
	rm -rf $(ECO_EQUIVALENCE_DIR) && mkdir -p $(ECO_EQUIVALENCE_DIR)/in
	$(REFERENCE) $(if $(LANES),-G LANES=$(LANES)) $(if $(SCAN_CHAINS),-G SCAN_CHAINS=$(SCAN_CHAINS)) \
	    -o $(ECO_EQUIVALENCE_DIR)/in/reference.v \
	    $(ECO_SRC)/rtl/ddce_pkg.sv $(filter-out $(ECO_SRC)/rtl/ddce_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))) \
	    > $(ECO_EQUIVALENCE_DIR)/reference.log 2>&1 || { tail -20 $(ECO_EQUIVALENCE_DIR)/reference.log; exit 1; }
	grep -vE '^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$$' $(ECO)/7_eco.v > $(ECO_EQUIVALENCE_DIR)/logic.v
	$(STRIP_SCAN_OUTPUTS) $(ECO_EQUIVALENCE_DIR)/logic.v $(ECO_EQUIVALENCE_DIR)/in/netlist.v
	cp -r $(ECO_SYNTH)/stages $(ECO_EQUIVALENCE_DIR)/in/stages
	$(call equivalence_job,$(ECO_EQUIVALENCE_DIR)/job.yaml)
	cd $(ECO_EQUIVALENCE_DIR) && $(EQUIVALENCE) job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	@tail -3 $(ECO_EQUIVALENCE_DIR)/run.log

# The count must refuse a layout in which one released cell has moved by a site.
eco-count-fault: $(ECO)/7_eco.odb
	@mkdir -p $(ECO)/fault
	awk '!moved && $$1 == "-" && $$2 == "u_reference.bits_last$$_DFF_P_" { for (i = 3; i < NF; i++) if ($$i == "(") { $$(i + 1) += 54; moved = 1; break } } {print}' \
	    $(ECO)/7_eco.def > $(ECO)/fault/moved.def
	@python3 flow/eco_count.py $(ECO_RELEASE)/6_final.def $(ECO)/fault/moved.def > $(ECO)/fault/count.txt; status=$$?; \
	    grep -E "^cells_moved|^ECO COUNT" $(ECO)/fault/count.txt; \
	    if [ $$status -ne 1 ] || ! grep -q "^cells_moved: u_reference.bits_last" $(ECO)/fault/count.txt; then \
	    echo "eco-count-fault: the count ended with $$status and did not refuse the moved cell"; exit 1; fi
