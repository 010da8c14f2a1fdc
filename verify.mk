# VERIFICATION AND OWN CHECKS
.PHONY: bench-lanes model-test cases bench reset-check check-floorplan check-rules slvt-share shift-sim early-global signoff-function ci

model-test:
	python3 tests/test_model.py

bench:
	PERIOD_NS=$(CORE_PERIOD_NS) BUILD_DIR=$(CURDIR)/build/tb/$(CONFIG) sh tb/run_bench.sh

reset-check:
	sh $(RESET_CHECK)

check-floorplan: $(BUILD)/3_place.odb
	python3 scripts/check_floorplan.py $(BUILD)/3_place.def --settings flow/settings.tcl

check-rules: $(BUILD)/3_place.odb
	MANUFACTURABILITY_DB=$(BUILD)/3_place.odb $(LAYOUT) scripts/check_manufacturability.tcl

slvt-share: $(BUILD)/3_place.odb
	python3 scripts/slvt_share.py $(BUILD)/3_place.def

shift-sim: $(BUILD)/3_place.odb
	python3 scripts/scan_shift_sim.py --netlist $(BUILD)/3_place.v --chains $(BUILD)/scan_chains.txt --top $(DESIGN) \
	    --work $(BUILD)/scan_shift --hold rst_core_n=1 --hold rst_cfg_n=1

# Sign-off's constraint and tap checks on the globally placed design.
early-global: $(BUILD)/3_place_global.odb
	signoff run signoff/$(CONFIG).toml --early $(BUILD)/3_place_global.def

# Every committed case must be what the generator writes, and no other case may stand beside them.
cases:
	rm -rf build/cases && mkdir -p build/cases && python3 model/gen_cases.py build/cases > build/cases.log
	@for file in build/cases/*.hex; do cmp $$file tests/cases/$$(basename $$file) || exit 1; done
	@for file in tests/cases/*.hex; do test -f build/cases/$$(basename $$file) || { echo "cases: $$file has no generator"; exit 1; }; done
	@echo "cases: $$(ls build/cases/*.hex | wc -l) case files as committed"

signoff-function:
	signoff run signoff/$(CONFIG).toml --only lock,design,bench,coverage,mutants,faults --out build/signoff-function/$(CONFIG)

# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one failed, and the last line counts them. The grade steps run for
# each speed grade.
# The compact derivative shares the 1,100 MHz grade's RTL, bench and constraints, so it takes only the flow
# steps. A step names its configuration as a grade or as compact.
CI_STEPS = model-test reset-check cases
CI_GRADE_STEPS = signoff-function ci-flow equivalence check-floorplan check-rules early-global
CI_COMPACT_STEPS = ci-flow equivalence check-floorplan check-rules early-global

define configured_steps
	@passed=0; failed=0; for step in $(1); do \
	    echo "=== $$step"; \
	    case $$step in *:*) config=$${step%%:*}; target=$${step#*:};; *) config=$(SPEED_GRADE); target=$$step;; esac; \
	    case $$config in compact) settings="OUTLINE=compact SPEED_GRADE=1100";; *) settings="OUTLINE=grade SPEED_GRADE=$$config";; esac; \
	    if $(MAKE) --no-print-directory $$settings $$target; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
endef

ci:
	$(call configured_steps,$(CI_STEPS) $(foreach grade,$(GRADES),$(addprefix $(grade):,$(CI_GRADE_STEPS))) \
	    $(addprefix compact:,$(CI_COMPACT_STEPS)))

# SIGN-OFF
# Each grade from the checkout to GDS with its whole sign-off, the own checks on its routed database, its
# digest against the committed one, and the planted faults.
.PHONY: signoff whole-signoff check-floorplan-cts check-floorplan-final floorplan-fault floorplan-routed-fault check-rules-final \
	trunk-spacing-fault slvt-final shift-sim-final reset-assertion reset-assertion-fault macro-activity macro-activity-fault power-groups power-idle \
	spare-check spare-check-fault spare-check-eco-fault

# The floorplan and scan targets again on the last database before routing, which holds the chains as
# stitched after the clock tree.
check-floorplan-cts: $(BUILD)/4_cts.odb
	python3 scripts/check_floorplan.py $(BUILD)/4_cts.def --settings flow/settings.tcl

# The same targets on the routed design, where the signal wiring must also stay on M2 to M7.
check-floorplan-final: $(FINAL).odb
	python3 scripts/check_floorplan.py $(FINAL).def --settings flow/settings.tcl

# The check must refuse a placed layout with a bank turned the wrong way, and a routed one with a signal wire
# on M8.
floorplan-fault: $(BUILD)/3_place.odb
	sh tests/floorplan_check_mutant.sh $(BUILD)/3_place.def flow/settings.tcl $(BUILD)/planted_bank.def

floorplan-routed-fault: $(BUILD)/6_final.odb
	sh tests/floorplan_routed_mutant.sh $(BUILD)/6_final.def flow/settings.tcl $(BUILD)/planted_routed.def

check-rules-final: $(FINAL).odb
	MANUFACTURABILITY_DB=$(FINAL).odb $(LAYOUT) scripts/check_manufacturability.tcl

# The check must refuse a routed layout with another net's wire on the M7 track beside the clock trunk, and
# measure that wire.
trunk-spacing-fault: $(BUILD)/6_final.odb
	PLANT_FROM=$(BUILD)/6_final.odb PLANTED_DB=$(BUILD)/planted_trunk.odb $(LAYOUT) tests/plant_trunk_neighbour.tcl \
	    > $(BUILD)/planted_trunk.log 2>&1 || { tail -20 $(BUILD)/planted_trunk.log; exit 1; }
	@grep "^Planted" $(BUILD)/planted_trunk.log
	@MANUFACTURABILITY_DB=$(BUILD)/planted_trunk.odb MANUFACTURABILITY_SPACING_LIST=$(BUILD)/planted_trunk.list \
	    $(LAYOUT) scripts/check_manufacturability.tcl > $(BUILD)/planted_trunk.txt 2>&1; status=$$?; \
	    grep -E "under double spacing|^nonleaf_clock_w|^MANUFACTURABILITY" $(BUILD)/planted_trunk.txt; \
	    if [ $$status -ne 1 ] || ! grep -q " wire planted_trunk_neighbour " $(BUILD)/planted_trunk.list || \
	    ! awk '$$1 == "nonleaf_clock_wire_under_double_spacing_um" && $$2 > 0 { found = 1 } END { exit !found }' \
	    $(BUILD)/planted_trunk.txt; then \
	    echo "trunk-spacing-fault: the check ended with $$status without counting the planted wire"; exit 1; fi

slvt-final: $(FINAL).odb
	python3 scripts/slvt_share.py $(FINAL).def

# The chains are stitched again after the clock tree, so the routed netlist follows that stage's list.
shift-sim-final: $(FINAL).odb
	python3 scripts/scan_shift_sim.py --netlist $(FINAL).v --chains $(CHAINS) \
	    --top $(DESIGN) --work $(CHECK_DIR)/scan_shift_final --hold rst_core_n=1 --hold rst_cfg_n=1

# Each reset's assertion through its synchronizer's set pins to the ready outputs of its domain, in one session
# for each corner on the parasitics of the hand-off views. HANDOFF is set after this file is read, so the
# recipe makes those itself. Bit 1 of each AXI4-Lite response follows its valid, so it is among them.
reset-assertion: $(FINAL).odb
	$(MAKE) --no-print-directory $(HANDOFF)/$(DESIGN).slow.spef $(HANDOFF)/$(DESIGN).fast.spef
	@status=0; for corner in slow fast; do \
	    log=$(CHECK_DIR)/reset_assertion.$$corner.log; \
	    RESET_ASSERTION_CORNER=$$corner RESET_ASSERTION_DB=$(FINAL).odb \
	    RESET_ASSERTION_SPEF=$(HANDOFF)/$(DESIGN).$$corner.spef $(LAYOUT) scripts/reset_assertion.tcl > $$log 2>&1 \
	    || status=1; \
	    if grep -q "^corner " $$log; then sed -n '/^corner /,$$p' $$log; else tail -20 $$log; fi; \
	done; exit $$status

# The check must refuse a core reset that arrives 200 ps late at the slow corner.
reset-assertion-fault: $(FINAL).odb
	$(MAKE) --no-print-directory $(HANDOFF)/$(DESIGN).slow.spef
	@RESET_ASSERTION_CORNER=slow RESET_ASSERTION_DB=$(FINAL).odb RESET_ASSERTION_SPEF=$(HANDOFF)/$(DESIGN).slow.spef \
	    RESET_ASSERTION_PLANT=tests/cases/late_reset.sdc $(LAYOUT) scripts/reset_assertion.tcl \
	    > $(CHECK_DIR)/reset_assertion_fault.log 2>&1; status=$$?; grep -E "^FAIL|^RESET ASSERTION" $(CHECK_DIR)/reset_assertion_fault.log; \
	    if [ $$status -ne 1 ] || ! grep -q "^FAIL rst_core_n to est_req_ready: .* short of its budget" $(CHECK_DIR)/reset_assertion_fault.log; then \
	    echo "reset-assertion-fault: the check ended with $$status without refusing the late reset"; exit 1; fi

# Spare modules on the routed design: cells as the floorplan placed them, inputs on their module's ties,
# outputs open, clocks held, and every functional register within 25 um of a complete module. SPARES_USED
# names a list of the spares that an ECO has taken into the logic, one instance a line.
SPARES_USED ?=

spare-check: $(FINAL).odb
	@rm -f $(CHECK_DIR)/spare_check.txt; SPARE_CHECK_DB=$(FINAL).odb SPARE_CHECK_SITES=$(BUILD)/spare_sites.txt \
	    $(if $(SPARES_USED),SPARE_CHECK_USED=$(SPARES_USED)) SPARE_CHECK_REPORT=$(CHECK_DIR)/spare_check.txt \
	    $(LAYOUT) scripts/check_spares.tcl > $(CHECK_DIR)/spare_check.log 2>&1; status=$$?; \
	    if [ -f $(CHECK_DIR)/spare_check.txt ]; then cat $(CHECK_DIR)/spare_check.txt; else tail -20 $(CHECK_DIR)/spare_check.log; fi; \
	    exit $$status

# The check must refuse a layout with one module deleted, and one with a spare input on a functional net.
spare-check-fault: $(BUILD)/6_final.odb
	@for fault in delete_module functional_input; do \
	    planted=$(BUILD)/planted_spare_$$fault; \
	    SPARE_FAULT=$$fault PLANT_FROM=$(BUILD)/6_final.odb PLANTED_DB=$$planted.odb $(LAYOUT) tests/plant_spare_faults.tcl \
	        > $$planted.log 2>&1 || { tail -20 $$planted.log; exit 1; }; \
	    grep "^Planted" $$planted.log; rm -f $$planted.txt; \
	    SPARE_CHECK_DB=$$planted.odb SPARE_CHECK_SITES=$(BUILD)/spare_sites.txt SPARE_CHECK_REPORT=$$planted.txt \
	        $(LAYOUT) scripts/check_spares.tcl >> $$planted.log 2>&1; status=$$?; grep -E "^SPARES" $$planted.txt; \
	    case $$fault in delete_module) expected="^FAIL touched: spare_17_[a-z0-9_]* removed";; \
	    functional_input) expected="^FAIL tied input: spare_05_nand2_0/A is on scan_en";; esac; \
	    if [ $$status -ne 1 ] || ! grep -q "$$expected" $$planted.txt; then \
	    echo "spare-check-fault: the check ended with $$status without refusing $$fault"; exit 1; fi; \
	done

# After an ECO the check must refuse a spare that has an input off its ties but is not in the used list,
# and accept the listed spare that the ECO took.
spare-check-eco-fault: $(BUILD)/6_final.odb
	@planted=$(BUILD)/planted_spare_unlisted_input; \
	    SPARE_FAULT=unlisted_input PLANT_FROM=$(BUILD)/6_final.odb PLANTED_DB=$$planted.odb PLANTED_USED=$$planted.used \
	    $(LAYOUT) tests/plant_spare_faults.tcl > $$planted.log 2>&1 || { tail -20 $$planted.log; exit 1; }; \
	    grep "^Planted" $$planted.log; rm -f $$planted.txt; \
	    SPARE_CHECK_USED=$$planted.used SPARE_CHECK_DB=$$planted.odb SPARE_CHECK_SITES=$(BUILD)/spare_sites.txt \
	        SPARE_CHECK_REPORT=$$planted.txt $(LAYOUT) scripts/check_spares.tcl >> $$planted.log 2>&1; status=$$?; \
	    grep -E "^used|^FAIL|^SPARES" $$planted.txt; \
	    if [ $$status -ne 1 ] || ! grep -q "^FAIL tied input: spare_17_nand2_0/A is on " $$planted.txt \
	        || ! grep -qx "SPARES FAIL 1" $$planted.txt; then \
	    echo "spare-check-eco-fault: the check ended with $$status without refusing the unlisted spare alone"; exit 1; fi

# Share of cycles in which each macro is enabled on the workload run, and the run's idle stretches.
macro-activity:
	python3 scripts/macro_activity.py --build build/macro_activity/$(CONFIG) --period-ns $(CORE_PERIOD_NS)

# The count of enabled cycles must refuse a bank that is read in every cycle, which the bench cannot see.
MACRO_FAULT = build/macro_activity_fault

macro-activity-fault:
	rm -rf $(MACRO_FAULT) && mkdir -p $(MACRO_FAULT)/src
	cp -r rtl tb scripts design.json $(MACRO_FAULT)/src/
	patch -s -d $(MACRO_FAULT)/src -p1 < tests/faults/bank_read_always.patch
	@python3 $(MACRO_FAULT)/src/scripts/macro_activity.py --build $(MACRO_FAULT)/run > $(MACRO_FAULT)/report.txt 2>&1; \
	    status=$$?; grep -E "^miss|^MACRO ACTIVITY" $(MACRO_FAULT)/report.txt; \
	    if [ $$status -ne 1 ] || ! grep -q "^MACRO ACTIVITY FAIL" $(MACRO_FAULT)/report.txt; then \
	    echo "macro-activity-fault: the count ended with $$status without refusing the planted bank"; exit 1; fi

# Sign-off's power of the last whole run by cause, from its table of instances.
SIGNOFF_DIR ?= build/signoff/$(CONFIG)

power-groups:
	python3 scripts/power_groups.py $(FINAL).v $(SIGNOFF_DIR)/power/instances.tsv $(SIGNOFF_DIR)/activity/activity.tcl --top 12

# Sign-off's power over the idle stretch of the workload run, on the final database.
power-idle: $(BUILD)/6_final.gds
	signoff run signoff/$(CONFIG)_idle.toml --only power --out build/signoff-idle/$(CONFIG)

SIGNOFF_STEPS = reset-check macro-activity-fault $(addsuffix :power-groups,$(CONFIGS))
SIGNOFF_GRADE_STEPS = gds whole-signoff eco-digest check-floorplan check-floorplan-cts check-rules-final slvt-final \
	clock-report shift-sim-final handoff abstract-compare abstract-tracks-fault view-check-fault clock-report-fault clock-insertion-fault \
	trunk-spacing-fault check-floorplan-final floorplan-fault floorplan-routed-fault reset-assertion reset-assertion-fault \
	macro-activity power-idle spare-check spare-check-fault spare-check-eco-fault eco-digest-fault eco-masks-fault

# SIGNOFF_FLAGS=--release judges with the release bars.
SIGNOFF_FLAGS ?=

whole-signoff: $(BUILD)/6_final.gds
	signoff run signoff/$(CONFIG).toml $(SIGNOFF_FLAGS)

signoff:
	$(call configured_steps,$(foreach config,$(CONFIGS),$(addprefix $(config):,$(SIGNOFF_GRADE_STEPS))) $(SIGNOFF_STEPS))

# OTHER LANE COUNTS
# The bench can't set the design's parameters, so each run takes a copy of the top with another default.
BENCH_LANES = 7 8 9 10

bench-lanes:
	@for lanes in $(BENCH_LANES); do \
	    mkdir -p build/bench-lanes$$lanes; \
	    sed "s/parameter int LANES       = [0-9]*,/parameter int LANES       = $$lanes,/" rtl/$(DESIGN).sv > build/bench-lanes$$lanes/$(DESIGN).sv; \
	    grep -q "LANES       = $$lanes," build/bench-lanes$$lanes/$(DESIGN).sv || { echo "bench-lanes: no LANES default to change"; exit 1; }; \
	    echo "=== LANES $$lanes"; \
	    RTL_FILES="$(filter-out rtl/$(DESIGN).sv,$(RTL_FILES)) build/bench-lanes$$lanes/$(DESIGN).sv" \
	    BUILD_DIR=$(CURDIR)/build/bench-lanes$$lanes/obj sh tb/run_bench.sh || exit 1; \
	done
