SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
KIT_DIR := $(FLOW_HOME)/platforms/asap7
DESIGN_JSON ?= design.json

# SPEED GRADE
# GRADE selects the core clock (1350 for 740 ps, 1500 for 666 ps), which the
# constraints and the grade's settings file read from the environment. The
# 1.35 GHz grade keeps the folders and configurations without a suffix.
GRADE ?= 1350
GRADES := 1350 1500
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE) is not one of $(GRADES))
endif
GRADE_SUFFIX := $(if $(filter-out 1350,$(GRADE)),_$(GRADE))
GRADE_SETTINGS := $(wildcard flow/settings_$(GRADE).tcl)
BUILD ?= build/flow$(GRADE_SUFFIX)
SIGNOFF_CONFIG := signoff/prs_engine$(GRADE_SUFFIX).toml
SIGNOFF_NAME := prs_engine$(GRADE_SUFFIX)
CORE_PERIOD_NS := $(shell python3 scripts/grade_design.py --grades constraints/grades.tcl --grade $(GRADE) --print-period)
export CORE_PERIOD_NS
export GRADE
LANES ?= 2
PLATFORM_DIR := $(BUILD)/platform
STAMPS := $(BUILD)/stamps

include tools/tools.mk

design = $(shell python3 -c 'import json, sys; d = json.load(open("$(DESIGN_JSON)")); print(" ".join(d.get("$(1)") or []) if isinstance(d.get("$(1)"), list) else d["$(1)"])')
ifneq ($(wildcard $(DESIGN_JSON)),)
TOP := $(call design,top)
RTL_FILES := $(call design,files)
RTL_INCLUDES := $(call design,inc)
endif

NETLIST = $(BUILD)/synth/$(TOP).v
SDC_FILE := constraints/func.sdc
SDC_INPUTS := $(SDC_FILE) constraints/grades.tcl

# A grade other than 1350 has a design description of its own in its build,
# with the core clock at the grade's period, for sign-off and its bench.
ifeq ($(GRADE),1350)
GRADE_DESIGN_JSON := $(DESIGN_JSON)
else
GRADE_DESIGN_JSON := $(BUILD)/design.json
$(GRADE_DESIGN_JSON): $(DESIGN_JSON) constraints/grades.tcl scripts/grade_design.py
	mkdir -p $(@D)
	python3 scripts/grade_design.py --design $(DESIGN_JSON) --grades constraints/grades.tcl --grade $(GRADE) --out $@
endif

export FLOW_HOME THREADS LANES
export FLOW_DIR := flow
export PLATFORM_DIR
export RESULT_DIR := $(BUILD)
export SDC_FILE

.PHONY: all tech synth setup floorplan power_grid place route_trial gds check-route early equivalence equivalence-routed scan-shift signoff signoff-run handoff ir-estimate picture check-floorplan check-flow ci ci-tests ci-bench ci-flow ci-early ci-equivalence ci-floorplan test test-tech test-floorplan clean FORCE
all: place

# CONTENT STAMPS
# A stage depends on the stamp of its inputs, which is rewritten only when the
# contents change, so neither a touch nor a new copy of equal files reruns it.
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(sort $(INPUTS_$*)) | sha256sum > $$new; cmp -s $$new $@ && rm $$new || mv $$new $@

# TECHNOLOGY
KIT_CELL_LEFS := $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
KIT_MACRO_LEFS := $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(KIT_DIR)/lef/$(macro).lef)
KIT_GDS := $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
PLATFORM_LEFS := $(PLATFORM_DIR)/tech7.lef $(addprefix $(PLATFORM_DIR)/,$(notdir $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)))
PLATFORM_FILES := $(PLATFORM_LEFS) $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/make_tracks.tcl
INPUTS_tech := scripts/make_tech7.py $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) \
    $(KIT_DIR)/setRC.tcl $(KIT_DIR)/openRoad/make_tracks.tcl $(KIT_DIR)/KLayout/asap7.lyt $(KIT_DIR)/KLayout/asap7.lyp
TECH_DONE := $(PLATFORM_DIR)/platform.done

tech: $(TECH_DONE)
$(TECH_DONE): $(STAMPS)/tech.sum
	mkdir -p $(PLATFORM_DIR)
	python3 scripts/make_tech7.py $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/tech7.lef
	cp $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $(KIT_GDS) $(KIT_DIR)/KLayout/asap7.lyp $(PLATFORM_DIR)/
	grep -v -E -- '-(layer|via) (M8|M9|V7|V8)\b' $(KIT_DIR)/setRC.tcl > $(PLATFORM_DIR)/setRC.tcl
	grep -v -E '^make_tracks (M8|M9|Pad) ' $(KIT_DIR)/openRoad/make_tracks.tcl > $(PLATFORM_DIR)/make_tracks.tcl
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(notdir $(PLATFORM_LEFS)),<lef-files>$(abspath $(PLATFORM_DIR))/$(lef)</lef-files>)|' \
	    $(KIT_DIR)/KLayout/asap7.lyt > $(PLATFORM_DIR)/asap7.lyt
	touch $@

$(PLATFORM_FILES): $(TECH_DONE) ;

test: test-tech test-floorplan

test-tech:
	python3 tests/test_make_tech7.py

# SYNTHESIS
# The top's parameters and the design's sources are kept in a file of their
# own, rewritten only when they change, so that a new LANES value or file list
# reruns synthesis while a change to the bench's part of the design
# description does not.
$(BUILD)/parameters: FORCE
	@mkdir -p $(@D)
	@echo "LANES=$(LANES)" > $@.new
	@echo "GRADE=$(GRADE)" >> $@.new
	@echo "TOP=$(TOP)" >> $@.new
	@echo "RTL_FILES=$(RTL_FILES)" >> $@.new
	@echo "RTL_INCLUDES=$(RTL_INCLUDES)" >> $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

INPUTS_synth = $(BUILD)/parameters $(RTL_FILES) $(wildcard $(addsuffix /*,$(RTL_INCLUDES))) tools/synth.tcl flow/settings.tcl \
    $(GRADE_SETTINGS) $(SDC_INPUTS) $(PLATFORM_FILES)

synth: $(NETLIST)
$(NETLIST): $(STAMPS)/synth.sum
	mkdir -p $(@D)
	TOP=$(TOP) RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" RESULT_DIR=$(@D) \
	    $(SYNTHESIS) 2>&1 | tee $(@D)/synth.log

# LAYOUT STAGES
LAYOUT_SCRIPTS := flow/settings.tcl $(GRADE_SETTINGS) flow/spare_cells.tcl flow/spares.json flow/open.tcl $(SDC_INPUTS) $(PLATFORM_FILES)
INPUTS_setup = $(LAYOUT_SCRIPTS) flow/setup.tcl $(NETLIST)
INPUTS_floorplan = $(LAYOUT_SCRIPTS) flow/floorplan.tcl flow/frozen_pins.tcl flow/scan_swap.tcl $(BUILD)/1_setup.odb
INPUTS_power_grid = $(LAYOUT_SCRIPTS) flow/power_grid.tcl flow/ir_drop.tcl $(BUILD)/2_floorplan.odb
INPUTS_place = $(LAYOUT_SCRIPTS) flow/place.tcl flow/port_buffers.tcl flow/scan_stitch.tcl flow/spare_insert.tcl flow/report.tcl flow/checks.tcl flow/ir_drop.tcl flow/picture.tcl $(BUILD)/3_power_grid.odb
INPUTS_route_trial = $(LAYOUT_SCRIPTS) flow/route_trial.tcl flow/report.tcl $(BUILD)/4_place.odb

setup: $(BUILD)/1_setup.odb
$(BUILD)/1_setup.odb: $(STAMPS)/setup.sum
	TOP=$(TOP) NETLIST=$(NETLIST) $(LAYOUT) flow/setup.tcl 2>&1 | tee $(BUILD)/1_setup.log

floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(BUILD)/2_floorplan.log

power_grid: $(BUILD)/3_power_grid.odb
$(BUILD)/3_power_grid.odb: $(STAMPS)/power_grid.sum
	$(LAYOUT) flow/power_grid.tcl 2>&1 | tee $(BUILD)/3_power_grid.log

place: $(BUILD)/4_place.def
$(BUILD)/4_place.def: $(STAMPS)/place.sum
	$(LAYOUT) flow/place.tcl 2>&1 | tee $(BUILD)/4_place.log
	LEFS="$(PLATFORM_LEFS)" $(PICTURE) flow/picture.tcl 2>&1 | tee $(BUILD)/4_picture.log

route_trial: $(BUILD)/reports/5_route_trial_summary.txt
$(BUILD)/reports/5_route_trial_summary.txt: $(STAMPS)/route_trial.sum
	$(LAYOUT) flow/route_trial.tcl 2>&1 | tee $(BUILD)/5_route_trial.log

$(foreach stage,tech synth setup floorplan power_grid place route_trial,$(eval $(STAMPS)/$(stage).sum: $$(INPUTS_$(stage))))

# CHECKS
# The outline is fixed at RTL freeze, sized at 58% by that RTL's synthesis.
# After the sequence start and ramp mends the RTL synthesizes at 666 ps to
# 59.04% of the core, 0.04 point over the check's tolerance of one point, and
# the 1.5 GHz grade places and routes on the outline with no overflow, so its
# start is waived up to 59.1%.
UTILIZATION_WAIVED_1500 := 0.591

check-floorplan: $(BUILD)/4_place.def
	python3 scripts/check_floorplan.py --def $(BUILD)/4_place.def --netlist $(NETLIST) --settings flow/settings.tcl $(GRADE_SETTINGS) \
	    --lefs $(PLATFORM_LEFS) --sdc $(SDC_FILE) --pins flow/frozen_pins.tcl \
	    $(if $(UTILIZATION_WAIVED_$(GRADE)),--utilization-waived $(UTILIZATION_WAIVED_$(GRADE)))

# The chains are stitched after placement and reordered after the clock tree.
# The routed DEF must keep the order of the second listing. The RTL has 17,514
# flops to chain in both grades: the START registers, the sequence jump and the
# x2 window stage added 362 to release 1.3's 17,152.
CHAIN_FLOPS := 17514
.PHONY: check-chains
check-chains: $(BUILD)/final.def
	python3 scripts/check_scan_chains.py --def $(BUILD)/4_place.def --sdc $(SDC_FILE) --chain-flops $(CHAIN_FLOPS) \
	    --chains $(BUILD)/reports/4_place_scan_chains.txt
	python3 scripts/check_scan_chains.py --def $(BUILD)/final.def --sdc $(SDC_FILE) --chain-flops $(CHAIN_FLOPS) \
	    --chains $(BUILD)/reports/5_cts_scan_chains.txt

check-flow: $(BUILD)/4_place.def
	python3 scripts/check_flow.py --reports $(BUILD)/reports --stage 4_place --name $(SIGNOFF_NAME) \
	    --logs $(BUILD)/1_setup.log $(BUILD)/2_floorplan.log $(BUILD)/3_power_grid.log $(BUILD)/4_place.log

check-route: $(BUILD)/final.def
	python3 scripts/check_flow.py --reports $(BUILD)/reports --stage 7_eco --hold --routed --name $(SIGNOFF_NAME) \
	    --logs $(BUILD)/5_cts.log $(BUILD)/6_route.log $(BUILD)/7_eco.log $(BUILD)/7_eco_report.log
	python3 scripts/check_scan_chains.py --def $(BUILD)/final.def --sdc $(SDC_FILE) --chain-flops $(CHAIN_FLOPS) \
	    --chains $(BUILD)/reports/5_cts_scan_chains.txt

test-floorplan: $(PLATFORM_FILES)
	python3 tests/test_check_floorplan.py

equivalence: $(NETLIST)
	TOP=$(TOP) RTL_FILES="$(RTL_FILES)" $(EQUIVALENCE) $(BUILD) 2>&1 | tee $(BUILD)/equivalence.log

equivalence-routed: $(BUILD)/final.def
	TOP=$(TOP) RTL_FILES="$(RTL_FILES)" $(EQUIVALENCE) $(BUILD) $(BUILD)/7_eco.odb 2>&1 | tee $(BUILD)/equivalence_routed.log

scan-shift: $(BUILD)/final.def
	DATABASE=$(BUILD)/7_eco.odb CHAINS=$(BUILD)/reports/5_cts_scan_chains.txt $(SCAN_SHIFT) $(BUILD)

early: $(BUILD)/4_place.def $(GRADE_DESIGN_JSON)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/4_place.def --out build/signoff/$(notdir $(BUILD))_early

# CONTINUOUS INTEGRATION
# Every step runs even when one before it failed, so that one CI run shows all
# failures, and the target fails at the end if any step did. The 1.5 GHz
# grade goes through placement, its flow gate and its early sign-off beside
# the 1.35 GHz grade's steps, on threads of its own.
CI_STEPS := ci-tests ci-bench ci-flow ci-early ci-equivalence ci-floorplan
CI_GRADE_STEPS := ci-grade-flow ci-early ci-floorplan
CI_GRADE_THREADS ?= 6

ci:
	@mkdir -p build; rm -f build/ci_verdicts.txt; \
	for lane in "1350 $(THREADS) $(CI_STEPS)" "1500 $(CI_GRADE_THREADS) $(CI_GRADE_STEPS)"; do \
	    ( set -- $$lane; grade=$$1; threads=$$2; shift 2; \
	    for step in "$$@"; do \
	        echo "=== $$step (grade $$grade)"; \
	        $(MAKE) --no-print-directory GRADE=$$grade THREADS=$$threads $$step > build/ci_$${grade}_$$step.log 2>&1 \
	            && echo "passed $$step $$grade" >> build/ci_verdicts.txt \
	            || echo "failed $$step $$grade" >> build/ci_verdicts.txt; \
	        tail -40 build/ci_$${grade}_$$step.log; \
	    done ) & \
	done; \
	wait; \
	count=$$(( $(words $(CI_STEPS)) + $(words $(CI_GRADE_STEPS)) )); bad=$$(grep -c '^failed' build/ci_verdicts.txt); \
	echo "ci: $$(grep -c '^passed' build/ci_verdicts.txt) of $$count passed, $$bad failed"; \
	grep '^failed' build/ci_verdicts.txt; \
	test "$$(grep -c '^passed' build/ci_verdicts.txt)" -eq "$$count"

# The metal-only trial's scripts are tested with the trial, outside CI.
ECO_TESTS := tests/test_check_held_nets.py tests/test_drc_window_cover.py tests/test_drc_window_nets.py \
    tests/test_header_errors.py tests/test_metal_eco_report.py

ci-tests: tech
	python3 -m pytest -q tests/ $(addprefix --ignore=,$(ECO_TESTS))

ci-bench:
	$(SIGNOFF) run signoff/prs_engine.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci

ci-flow:
	$(MAKE) place route_trial
	$(MAKE) check-flow
	$(MAKE) route eco gds
	$(MAKE) check-route
	$(MAKE) check-spares

ci-grade-flow:
	$(MAKE) place route_trial
	$(MAKE) check-flow

ci-early: $(BUILD)/4_place.def $(GRADE_DESIGN_JSON)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/4_place.def --out build/signoff/ci_early$(GRADE_SUFFIX)

ci-equivalence: equivalence-routed

ci-floorplan: check-floorplan

clean:
	rm -rf $(BUILD)

# CLOCK TREE AND ROUTING
.PHONY: cts route eco
INPUTS_cts = $(LAYOUT_SCRIPTS) flow/cts.tcl flow/port_buffers.tcl flow/scan_reorder.tcl flow/report.tcl flow/clock_report.tcl flow/checks.tcl $(BUILD)/4_place.def
INPUTS_route = $(LAYOUT_SCRIPTS) flow/route.tcl flow/extract.tcl flow/report.tcl flow/clock_report.tcl flow/checks.tcl $(BUILD)/5_cts.odb

cts: $(BUILD)/5_cts.odb
$(BUILD)/5_cts.odb: $(STAMPS)/cts.sum
	$(LAYOUT) flow/cts.tcl 2>&1 | tee $(BUILD)/5_cts.log

route: $(BUILD)/6_route.odb
$(BUILD)/6_route.odb: $(STAMPS)/route.sum
	$(LAYOUT) flow/route.tcl 2>&1 | tee $(BUILD)/6_route.log

# ECO
# Hold repair in both modes on the routed database, judged in a session of its
# own for each mode and corner, then SLVT cells back to LVT where the routed
# slack allows, and the functional report of the result.
INPUTS_eco = $(LAYOUT_SCRIPTS) constraints/shift.sdc flow/eco.tcl flow/extract.tcl flow/eco_report.tcl flow/report.tcl \
    flow/clock_report.tcl flow/checks.tcl flow/vt_recovery.tcl $(BUILD)/6_route.odb
eco: $(BUILD)/final.def
$(BUILD)/final.def: $(STAMPS)/eco.sum
	SDC_FILE=constraints/shift.sdc FUNC_SDC_FILE=$(SDC_FILE) ECO_SESSION="$(LAYOUT)" $(LAYOUT) flow/eco.tcl 2>&1 \
	    | tee $(BUILD)/7_eco.log
	SHIFT_SDC_FILE=constraints/shift.sdc VT_SESSION="$(LAYOUT)" $(LAYOUT) flow/vt_recovery.tcl 2>&1 \
	    | tee $(BUILD)/7_eco_vt.log
	$(LAYOUT) flow/eco_report.tcl 2>&1 | tee $(BUILD)/7_eco_report.log

$(foreach stage,cts route eco,$(eval $(STAMPS)/$(stage).sum: $$(INPUTS_$(stage))))

# GDS
# The routed DEF is merged with the cells' layouts on the seven-layer layer map.
# The SRAMs are abstracts without a layout.
INPUTS_gds = $(BUILD)/final.def $(PLATFORM_FILES)
gds: $(BUILD)/final.gds
$(BUILD)/final.gds: $(STAMPS)/gds.sum
	GDS_ALLOW_EMPTY='fake.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(TOP) \
	    -rd in_def=$(abspath $(BUILD)/final.def) -rd in_files="$(addprefix $(abspath $(PLATFORM_DIR))/,$(notdir $(KIT_GDS)))" \
	    -rd seal_file="" -rd out_file=$(abspath $@) -rd tech_file=$(abspath $(PLATFORM_DIR))/asap7.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/7_gds.log
$(STAMPS)/gds.sum: $(INPUTS_gds)

# PROJECT CHECKS
# Targets of the requirements that sign-off does not measure. Each check writes
# its figure into FIGURES, and fails on a miss or when it cannot run.
include tools/checks.mk
CHECKS ?= build/checks$(GRADE_SUFFIX)
FIGURES := $(CHECKS)/figures.json
ROUTED_DB = $(BUILD)/7_eco.odb
ROUTED_DEF = $(BUILD)/final.def
GDS ?= $(BUILD)/final.gds
CHECK_STEPS := check-reset-x check-reset-x-netlist check-reset-x-routed check-gating check-cells check-straps check-gds check-idle-power \
    check-spares
.PHONY: checks $(CHECK_STEPS)

checks:
	@failed=""; \
	for step in $(CHECK_STEPS); do \
	    echo "=== $$step"; \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	count=$(words $(CHECK_STEPS)); bad=$$(echo $$failed | wc -w); \
	echo "checks: $$((count - bad)) passed, $$bad failed"; \
	test -z "$$failed" || { echo "failed checks:$$failed"; exit 1; }

check-reset-x:
	RTL_FILES="$(RTL_FILES)" $(RESET_SIM) rtl $(CHECKS)/reset_x_rtl
	python3 scripts/check_reset_x.py --log $(CHECKS)/reset_x_rtl/sim.log --result $(CHECKS)/reset_x_rtl/result.txt \
	    --key reset_unknown_outputs --figures $(FIGURES)

check-reset-x-netlist: $(NETLIST)
	NETLIST=$(NETLIST) $(RESET_SIM) netlist $(CHECKS)/reset_x_netlist
	python3 scripts/check_reset_x.py --log $(CHECKS)/reset_x_netlist/sim.log \
	    --result $(CHECKS)/reset_x_netlist/result.txt --key reset_unknown_outputs_netlist --figures $(FIGURES)

check-reset-x-routed: $(ROUTED_DEF)
	DATABASE=$(ROUTED_DB) $(RESET_SIM) routed $(CHECKS)/reset_x_routed
	python3 scripts/check_reset_x.py --log $(CHECKS)/reset_x_routed/sim.log \
	    --result $(CHECKS)/reset_x_routed/result.txt --stitched --key reset_unknown_outputs_routed --figures $(FIGURES)

check-gating: $(ROUTED_DEF)
	python3 scripts/check_clock_gating.py --netlist $(NETLIST) --def $(ROUTED_DEF) --lefs $(PLATFORM_LEFS) \
	    --figures $(FIGURES)

check-cells: $(ROUTED_DEF)
	python3 scripts/check_cells.py --def $(ROUTED_DEF) --netlist $(NETLIST) --lefs $(PLATFORM_LEFS) --figures $(FIGURES) \
	    $(if $(UTILIZATION_WAIVED_$(GRADE)),--utilization-waived $(UTILIZATION_WAIVED_$(GRADE)))

# Reach and capacity of the spare islands on the placed and the routed layout,
# with the mapping reach derived from the slow corner of the weakest spares
SPARE_LIBERTY := $(foreach group,AO SIMPLE,$(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_211120.lib.gz)
.PHONY: check-spares
check-spares: $(BUILD)/4_place.def $(ROUTED_DEF)
	python3 scripts/check_spares.py --def $(BUILD)/4_place.def --lefs $(PLATFORM_LEFS) --settings flow/spares.json \
	    --liberty $(SPARE_LIBERTY) --rc $(PLATFORM_DIR)/setRC.tcl --key spares_placed --figures $(FIGURES)
	python3 scripts/check_spares.py --def $(ROUTED_DEF) --lefs $(PLATFORM_LEFS) --settings flow/spares.json \
	    --liberty $(SPARE_LIBERTY) --rc $(PLATFORM_DIR)/setRC.tcl --key spares_routed --figures $(FIGURES)

check-straps: $(ROUTED_DEF)
	python3 scripts/check_straps.py --def $(ROUTED_DEF) --lefs $(PLATFORM_DIR)/tech7.lef --figures $(FIGURES)

check-gds:
	$(or $(PYTHON_EXE),python3) scripts/check_gds_layers.py --gds $(GDS) --layer-map $(KIT_DIR)/KLayout/asap7.lyt \
	    --figures $(FIGURES)

check-idle-power: $(ROUTED_DEF)
	RTL_FILES="$(RTL_FILES)" $(POWER_SIM) $(ROUTED_DB) $(CHECKS)/idle_power
	python3 scripts/check_idle_power.py --work $(CHECKS)/idle_power --figures $(FIGURES)

# BREAKDOWN
# Placed cells by class, stage and reason, and full-load power by group, on the
# routed build and the activity windows of check-idle-power. The earlier
# stages' databases only give their instance names.
BREAKDOWN_WORK := $(BUILD)/breakdown
BREAKDOWN_STAGES := 1_setup 2_floorplan 3_power_grid 4_place 5_cts 6_global_route 6_route
.PHONY: breakdown
breakdown:
	rm -rf $(BREAKDOWN_WORK)
	mkdir -p $(BREAKDOWN_WORK)
	for stage in $(BREAKDOWN_STAGES); do \
	    test -s $(BUILD)/$$stage.odb || { echo "breakdown: $(BUILD)/$$stage.odb is missing"; exit 1; }; \
	    BREAKDOWN_STEP=names BREAKDOWN_STAGE=$$stage BREAKDOWN_DB=$(BUILD)/$$stage.odb BREAKDOWN_WORK=$(BREAKDOWN_WORK) \
	        $(BREAKDOWN) > $(BREAKDOWN_WORK)/$$stage.log 2>&1 || exit 1; \
	done
	BREAKDOWN_STEP=power BREAKDOWN_DB=$(ROUTED_DB) BREAKDOWN_WORK=$(BREAKDOWN_WORK) SAIF_SCOPE=prs_engine_tb/dut \
	    FULL_SAIF=$(CHECKS)/idle_power/full_pins.saif IDLE_SAIF=$(CHECKS)/idle_power/idle_pins.saif \
	    $(BREAKDOWN) 2>&1 | tee $(BREAKDOWN_WORK)/power.log
	python3 scripts/breakdown.py --work $(BREAKDOWN_WORK) --build $(BUILD) \
	    --reference $(CHECKS)/idle_power/full_power.log --report $(BUILD)/reports/breakdown.txt \
	    --json $(BUILD)/reports/breakdown.json

# PICTURES
# The placement by unit, with macros, channels, M7 straps and pin sides and no
# wires, and the routed layout, both about 800 px wide, into the documents.
IMAGES ?= doc/images
picture: $(BUILD)/final.def
	$(or $(PYTHON_EXE),python3) scripts/layout_picture.py --def $(BUILD)/final.def \
	    --lefs $(filter-out %/tech7.lef,$(PLATFORM_LEFS)) --out $(IMAGES)/placement_by_unit.png 2>&1 \
	    | tee $(BUILD)/7_picture.log
	LEFS="$(PLATFORM_LEFS)" IMAGE=$(IMAGES)/routed_layout.png $(PICTURE) flow/picture_final.tcl 2>&1 \
	    | tee -a $(BUILD)/7_picture.log
	$(or $(PYTHON_EXE),python3) scripts/spare_picture.py --def $(BUILD)/final.def \
	    --lefs $(filter-out %/tech7.lef,$(PLATFORM_LEFS)) --out $(IMAGES)/spare_islands.png 2>&1 \
	    | tee -a $(BUILD)/7_picture.log

# TIMING TABLE
# Worst setup paths at SS by class and unit pair, and the endpoints under 0,
# 10 and 30 ps by unit, on the placed database, after the clock tree and on
# the routed database with its extracted wires.
.PHONY: timing-table
timing-table: $(BUILD)/4_place.def $(BUILD)/final.def
	TABLE_STAGE=4_place $(LAYOUT) flow/timing_table.tcl 2>&1 | tee $(BUILD)/timing_table_place.log
	TABLE_STAGE=5_cts $(LAYOUT) flow/timing_table.tcl 2>&1 | tee $(BUILD)/timing_table_cts.log
	TABLE_STAGE=7_eco TABLE_SPEF=$(BUILD)/7_eco.spef $(LAYOUT) flow/timing_table.tcl 2>&1 \
	    | tee $(BUILD)/timing_table_routed.log

# IR ESTIMATE
# The routed layout's static drop with the requirements' macro power, which
# stands in for sign-off's ir check while that check adds the stated power to
# the macros' Liberty power.
ir-estimate: $(BUILD)/final.def
	$(LAYOUT) flow/ir_estimate.tcl 2>&1 | tee $(BUILD)/7_eco_ir.log

# HAND-OFF VIEWS
# From the routed database that sign-off judges: the LEF abstract and netlist,
# stand-alone constraints of both modes and a timing model at each corner, each
# corner in a session of its own, and copies of the GDS, SPEF and technology
# script. The LEF check and the model's comparison with the block run last, and
# the manifest names the grade, the commit and RUN.
RUN ?= local
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_VIEWS := gds:prs_engine.gds lef:prs_engine.lef netlist:prs_engine.v spef:prs_engine.spef \
    $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),sdc_$(mode)_$(corner):prs_engine_$(mode)_$(corner).sdc) \
        model_$(corner):prs_engine_$(corner).lib sdc_instance_$(corner):prs_engine_instance_$(corner).sdc) \
    technology:make_tech7.py technology_note:technology.txt lef_check:lef_check.txt \
    model_comparison:model_comparison.txt
INPUTS_handoff = $(LAYOUT_SCRIPTS) flow/handoff.tcl flow/handoff_compare.tcl constraints/shift.sdc \
    scripts/check_lef.py scripts/make_tech7.py $(BUILD)/final.def $(BUILD)/final.gds
handoff: $(BUILD)/handoff/done
$(BUILD)/handoff/done: $(STAMPS)/handoff.sum
	rm -rf $(@D)
	mkdir -p $(@D)/logs
	HANDOFF_STEP=views HANDOFF_CORNER=ss $(LAYOUT) flow/handoff.tcl 2>&1 | tee $(@D)/logs/views.log
	for corner in $(HANDOFF_CORNERS); do \
	    for mode in $(HANDOFF_MODES); do \
	        HANDOFF_STEP=sdc HANDOFF_CORNER=$$corner HANDOFF_SDC=constraints/$$mode.sdc RUN=$(RUN) \
	            $(LAYOUT) flow/handoff.tcl 2>&1 | tee $(@D)/logs/sdc_$${mode}_$$corner.log || exit 1; \
	    done; \
	    HANDOFF_STEP=model HANDOFF_CORNER=$$corner $(LAYOUT) flow/handoff.tcl 2>&1 \
	        | tee $(@D)/logs/model_$$corner.log || exit 1; \
	done
	cp $(BUILD)/final.gds $(@D)/prs_engine.gds
	cp $(BUILD)/7_eco.spef $(@D)/prs_engine.spef
	cp scripts/make_tech7.py $(@D)/make_tech7.py
	failed=""; \
	python3 scripts/check_lef.py --lef $(@D)/prs_engine.lef --netlist $(@D)/prs_engine.v \
	    --tech $(PLATFORM_DIR)/tech7.lef --def $(BUILD)/final.def | tee $(@D)/lef_check.txt || failed="$$failed lef"; \
	HANDOFF_SIDE=block $(LAYOUT) flow/handoff_compare.tcl 2>&1 | tee $(@D)/logs/compare_block.log \
	    && HANDOFF_SIDE=model RUN=$(RUN) $(LAYOUT) flow/handoff_compare.tcl 2>&1 | tee $(@D)/logs/compare_model.log \
	    || failed="$$failed model"; \
	commit=$$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain -- . ':!runs/signoff.csv')" || echo -dirty); \
	printf '%-18s %-30s %s %s\n' grade $(GRADE) $$commit $(RUN) > $(@D)/manifest.txt; \
	for view in $(HANDOFF_VIEWS); do \
	    test -e $(@D)/$${view#*:} || { echo "handoff: $${view#*:} is missing" >&2; failed="$$failed $${view%%:*}"; }; \
	    printf '%-18s %-30s %s %s\n' $${view%%:*} $${view#*:} $$commit $(RUN) >> $(@D)/manifest.txt; \
	done; \
	test -z "$$failed" || { echo "handoff failed:$$failed"; exit 1; }
	touch $@
$(STAMPS)/handoff.sum: $(INPUTS_handoff)

# The model comparison on doctored block figures, after make handoff: a model
# worse than the block without its credit, one better than the block, and a
# table without the figures without credit must each fail.
.PHONY: handoff-compare-bad
handoff-compare-bad: $(BUILD)/handoff/done
	@for name in no_credit optimistic short; do \
	    if HANDOFF_BLOCK_TABLE=tests/cases/handoff_compare_bad/$$name.txt \
	        HANDOFF_TABLE=$(BUILD)/handoff/logs/compare_bad_$$name.txt HANDOFF_SIDE=model RUN=bad \
	        $(LAYOUT) flow/handoff_compare.tcl > $(BUILD)/handoff/logs/compare_bad_$$name.log 2>&1; then \
	        echo "handoff-compare-bad: $$name passed"; exit 1; \
	    fi; \
	    echo "handoff-compare-bad: $$name failed as it should"; \
	done

# SIGN-OFF
# The whole sign-off run on the routed layout and GDS, then the project's own
# checks. Every step runs, and the target fails at the end if any step did.
SIGNOFF_STEPS := signoff-run checks breakdown ir-estimate timing-table scan-shift equivalence-routed handoff

# The sign-off run goes side by side with the project's checks, which take
# about 40 minutes one after the other, each step with a log of its own. Each
# make writes its stage stamps through a file of its own first.
ECO_SIGNOFF_STEPS := signoff-run

signoff: gds
	@mkdir -p $(BUILD)/signoff_steps; \
	rm -f $(BUILD)/signoff_steps/verdicts.txt; \
	for step in "$(ECO_SIGNOFF_STEPS)" "$(filter-out $(ECO_SIGNOFF_STEPS),$(SIGNOFF_STEPS))"; do \
	    ( for target in $$step; do \
	        echo "=== $$target"; \
	        $(MAKE) --no-print-directory $$target > $(BUILD)/signoff_steps/$$target.log 2>&1 \
	            && echo "passed $$target" >> $(BUILD)/signoff_steps/verdicts.txt \
	            || echo "failed $$target" >> $(BUILD)/signoff_steps/verdicts.txt; \
	    done ) & \
	done; \
	wait; \
	for step in $(SIGNOFF_STEPS); do \
	    grep -q -x "passed $$step" $(BUILD)/signoff_steps/verdicts.txt || echo "failed $$step"; \
	done > $(BUILD)/signoff_steps/failed.txt; \
	bad=$$(wc -l < $(BUILD)/signoff_steps/failed.txt); \
	echo "signoff: $$(( $(words $(SIGNOFF_STEPS)) - bad )) passed, $$bad failed"; \
	test $$bad -eq 0 || { cat $(BUILD)/signoff_steps/failed.txt; exit 1; }

# The whole run takes about 80 minutes on ten cores. RECORD=1 writes its
# figures to runs/signoff.csv, and RELEASE=1 applies the release bars, which
# compare the figures with that record, so the two go in runs of their own.
# Start the release run only after make signoff has ended: a sign-off run
# holds about 12 GB, and beside the trial's sign-off it ran this 47 GB machine
# out of memory (run signoff-r7).
SIGNOFF_JOBS ?= 10
SIGNOFF_FLAGS := -j $(SIGNOFF_JOBS) $(if $(RECORD),--record) $(if $(RELEASE),--release)

signoff-run: $(BUILD)/final.gds $(GRADE_DESIGN_JSON)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/full$(GRADE_SUFFIX) 2>&1 \
	    | tee build/signoff_full$(GRADE_SUFFIX).log

# METAL-ONLY ECO
# The trial's change files name cells of the netlists of releases 1.2 and 1.3,
# so its targets are left out of make signoff and CI and run on those layouts,
# at the commit that the README names.

# A figure of the flow's settings, the grade's own file last
setting = $(or $(lastword $(shell sed -n -E 's/^set $(1) +([0-9.]+).*/\1/p' flow/settings.tcl $(GRADE_SETTINGS))),$(error flow settings have no $(1)))

# TRIAL RTL AND SYNTHESIS
# The change's RTL is a patch applied to a copy of rtl/ in the ECO build, and
# its design.json names the copies. Synthesis of the copies is the reference of
# the change, compared register by register with the base netlist.
ECO_BUILD ?= build/eco_trial$(GRADE_SUFFIX)
# The RTL patch is one for every grade. Its gate-level form names cells of the
# grade's own netlist, so each grade has a change file of its own.
ECO_PATCH ?= eco/trial/rtl.patch
ECO_CHANGE ?= eco/trial$(GRADE_SUFFIX)
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_DESIGN_JSON := $(ECO_BUILD)/design.json
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(RTL_FILES))
ECO_NETLIST = $(ECO_BUILD)/synth/$(TOP).v
ECO_ADDED_REGISTERS ?= 2
.PHONY: eco-tests eco-trial-rtl eco-trial-synth

eco-tests:
	python3 -m pytest -q $(ECO_TESTS)

$(ECO_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(sort $(INPUTS_$*)) | sha256sum > $$new; cmp -s $$new $@ && rm $$new || mv $$new $@

INPUTS_eco_rtl = $(GRADE_DESIGN_JSON) $(wildcard rtl/*) $(ECO_PATCH)
eco-trial-rtl: $(ECO_BUILD)/rtl.done
$(ECO_BUILD)/rtl.done: $(ECO_STAMPS)/eco_rtl.sum
	rm -rf $(ECO_BUILD)/rtl $@
	cp -r rtl $(ECO_BUILD)/rtl
	patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_BUILD) < $(ECO_PATCH)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    d["files"] = [sys.argv[2] + "/" + f if f.startswith("rtl/") else f for f in d["files"]]; \
	    d["inc"] = [sys.argv[2] + "/" + f if f.startswith("rtl/") else f for f in d["inc"] or []]; \
	    json.dump(d, open(sys.argv[3], "w"), indent=2)' $(GRADE_DESIGN_JSON) $(ECO_BUILD) $(ECO_DESIGN_JSON)
	touch $@

$(ECO_RTL_FILES) $(ECO_DESIGN_JSON): $(ECO_BUILD)/rtl.done ;

INPUTS_eco_synth = $(BUILD)/parameters $(ECO_DESIGN_JSON) $(ECO_RTL_FILES) tools/synth.tcl flow/settings.tcl $(GRADE_SETTINGS) $(SDC_INPUTS) \
    $(PLATFORM_FILES)
eco-trial-synth: $(ECO_NETLIST)
	python3 scripts/compare_registers.py --base $(NETLIST) --changed $(ECO_NETLIST) --added $(ECO_ADDED_REGISTERS) \
	    --report $(ECO_BUILD)/synth/register_diff.txt
$(ECO_NETLIST): $(ECO_STAMPS)/eco_synth.sum
	mkdir -p $(@D)
	TOP=$(TOP) RTL_FILES="$(ECO_RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" RESULT_DIR=$(@D) \
	    $(SYNTHESIS) 2>&1 | tee $(@D)/synth.log

$(foreach stage,eco_rtl eco_synth,$(eval $(ECO_STAMPS)/$(stage).sum: $$(INPUTS_$(stage))))

# The change's behaviour, from the ports: HEADER_ERRORS saturates and sets its
# overflow bit. The routed run simulates the netlist of DATABASE, by default
# the trial's final database.
.PHONY: eco-trial-test eco-trial-test-routed
eco-trial-test: $(ECO_BUILD)/rtl.done
	RTL_FILES="$(ECO_RTL_FILES)" $(ECO_TRIAL_SIM) rtl $(ECO_BUILD)/test_rtl

eco-trial-test-routed: $(if $(DATABASE),,$(ECO_BUILD)/final.def)
	DATABASE=$(or $(DATABASE),$(ECO_BUILD)/final.odb) $(ECO_TRIAL_SIM) routed $(ECO_BUILD)/test_routed

# LAYOUT OF THE CHANGE
# The change is mapped onto the base layout's spare cells, with only its nets
# routed again in a scratch copy that holds every other net's wiring, spliced
# into the base DEF and timed against the base in both modes at every corner.
# Nothing is written into the base build.
ECO_MAP_REPORT ?= $(ECO_BUILD)/reports/metal_eco_map.txt
METAL_ECO := ECO_BUILD=$(ECO_BUILD) ECO_BASE_DB=$(BUILD)/7_eco.odb ECO_BASE_DEF=$(BUILD)/final.def
.PHONY: eco-trial eco-trial-map eco-trial-global eco-trial-route eco-trial-timing eco-trial-gds

INPUTS_metal_map = $(LAYOUT_SCRIPTS) flow/metal_eco_map.tcl $(ECO_CHANGE)/change.eco $(BUILD)/final.def $(BUILD)/reports/5_cts_scan_chains.txt
INPUTS_metal_global = $(LAYOUT_SCRIPTS) flow/metal_eco_route.tcl flow/metal_eco_settings.tcl $(ECO_BUILD)/1_map.odb $(ECO_BUILD)/changed_nets.txt
INPUTS_metal_route = $(LAYOUT_SCRIPTS) flow/metal_eco_route.tcl flow/metal_eco_settings.tcl scripts/check_held_nets.py $(ECO_BUILD)/changed_nets.txt \
    $(ECO_BUILD)/3_scratch_global.odb $(BUILD)/final.def
METAL_TIMING_SCRIPTS := $(LAYOUT_SCRIPTS) constraints/shift.sdc flow/metal_eco_timing.tcl flow/extract.tcl
INPUTS_metal_base_timing = $(METAL_TIMING_SCRIPTS) $(BUILD)/final.def
INPUTS_metal_timing = $(METAL_TIMING_SCRIPTS) flow/metal_eco_report.py $(ECO_BUILD)/final.def $(ECO_BUILD)/timing/base.sum
INPUTS_metal_gds = $(ECO_BUILD)/final.def $(PLATFORM_FILES)

eco-trial: eco-trial-timing eco-trial-gds

eco-trial-map: $(ECO_BUILD)/1_map.odb
$(ECO_BUILD)/1_map.odb: $(ECO_STAMPS)/metal_map.sum
	mkdir -p $(ECO_BUILD)/reports
	ECO_BASE_DB=$(BUILD)/7_eco.odb ECO_CHANGE_FILE=$(ECO_CHANGE)/change.eco ECO_BUILD=$(ECO_BUILD) \
	    ECO_SCAN_LISTING=$(BUILD)/reports/5_cts_scan_chains.txt \
	    $(LAYOUT) flow/metal_eco_map.tcl 2>&1 | tee $(ECO_BUILD)/1_map.log
$(ECO_BUILD)/changed_nets.txt: $(ECO_BUILD)/1_map.odb ;

# The mapping refuses a gate with no free spare of its function within reach,
# and a function that no spare serves; each bad case must fail with its reason.
ECO_MAP_BAD := refused:refused unknown_function:no.spare.serves island:in.island.i029 chains:has.a.chain.hop.free
.PHONY: eco-map-bad
eco-map-bad: $(BUILD)/final.def
	@failed=""; \
	for case in $(ECO_MAP_BAD); do \
	    name=$${case%%:*}; work=$(ECO_BUILD)_bad/$$name; rm -rf $$work; mkdir -p $$work; \
	    if ECO_BASE_DB=$(BUILD)/7_eco.odb ECO_CHANGE_FILE=tests/cases/eco_map_bad/$$name.eco ECO_BUILD=$$work \
	        ECO_SCAN_LISTING=$(BUILD)/reports/5_cts_scan_chains.txt \
	        $(LAYOUT) flow/metal_eco_map.tcl > $$work/map.log 2>&1; then \
	        echo "FAIL  $$name: the mapping accepted a bad change"; failed="$$failed $$name"; \
	    elif ! grep -q -E "metal ECO: .*$${case#*:}" $$work/map.log || test -e $$work/1_map.odb; then \
	        echo "FAIL  $$name: the mapping failed without its reason"; tail -3 $$work/map.log; failed="$$failed $$name"; \
	    else \
	        echo "PASS  $$name: $$(grep -o -E "metal ECO: .*$${case#*:}.*" $$work/map.log | head -1)"; \
	    fi; \
	done; \
	test -z "$$failed"

# The changed nets lose their wires in a patched DEF, and a scratch design read
# from it routes them globally. CI stops here.
eco-trial-global: $(ECO_BUILD)/3_scratch_global.odb
$(ECO_BUILD)/3_scratch_global.odb: $(ECO_STAMPS)/metal_global.sum
	METAL_ECO_STEP=patch $(METAL_ECO) $(LAYOUT) flow/metal_eco_route.tcl 2>&1 | tee $(ECO_BUILD)/2_patch.log
	METAL_ECO_STEP=global $(METAL_ECO) $(LAYOUT) flow/metal_eco_route.tcl 2>&1 | tee $(ECO_BUILD)/3_global.log

# Detailed route and antennas in the scratch design, the splice into the
# patched DEF, and the comparison of every held net with the base.
eco-trial-route: $(ECO_BUILD)/final.def
$(ECO_BUILD)/final.def: $(ECO_STAMPS)/metal_route.sum
	METAL_ECO_STEP=detailed $(METAL_ECO) $(LAYOUT) flow/metal_eco_route.tcl 2>&1 | tee $(ECO_BUILD)/4_detailed.log
	METAL_ECO_STEP=splice $(METAL_ECO) $(LAYOUT) flow/metal_eco_route.tcl 2>&1 | tee $(ECO_BUILD)/5_splice.log
	python3 scripts/check_held_nets.py --base $(BUILD)/final.def --final $@ --changed $(ECO_BUILD)/changed_nets.txt \
	    --record $(ECO_BUILD)/reports/metal_eco_compare.txt 2>&1 | tee $(ECO_BUILD)/5_compare.log
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.def ;

# The base is timed once for every change on it, and its tables' sum stands
# for it among the inputs of the change's timing. The report stays in place
# when the change misses a floor.
METAL_TIMING := FUNC_SDC_FILE=$(SDC_FILE) SHIFT_SDC_FILE=constraints/shift.sdc TIMING_SESSION="$(LAYOUT)" $(METAL_ECO)
$(ECO_BUILD)/timing/base.sum: $(ECO_STAMPS)/metal_base_timing.sum
	mkdir -p $(@D)
	METAL_ECO_SIDE=base $(METAL_TIMING) $(LAYOUT) flow/metal_eco_timing.tcl 2>&1 | tee $(ECO_BUILD)/6_timing_base.log
	cat $(@D)/base_*.txt | sha256sum > $@

eco-trial-timing: $(ECO_BUILD)/timing/trial.done
$(ECO_BUILD)/timing/trial.done: $(ECO_STAMPS)/metal_timing.sum
	METAL_ECO_SIDE=trial $(METAL_TIMING) $(LAYOUT) flow/metal_eco_timing.tcl 2>&1 | tee $(ECO_BUILD)/6_timing.log
	python3 flow/metal_eco_report.py --eco $(ECO_BUILD) --base $(BUILD)/final.def --map-report $(ECO_MAP_REPORT) \
	    --setup-floor $(call setting,eco_trial_setup_floor) --hold-floor $(call setting,eco_trial_hold_floor) \
	    --out $(ECO_BUILD)/reports/eco_trial.txt
	touch $@

eco-trial-gds: $(ECO_BUILD)/final.gds
$(ECO_BUILD)/final.gds: $(ECO_STAMPS)/metal_gds.sum
	GDS_ALLOW_EMPTY='fake.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(TOP) \
	    -rd in_def=$(abspath $(ECO_BUILD)/final.def) -rd in_files="$(addprefix $(abspath $(PLATFORM_DIR))/,$(notdir $(KIT_GDS)))" \
	    -rd seal_file="" -rd out_file=$(abspath $@) -rd tech_file=$(abspath $(PLATFORM_DIR))/asap7.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_BUILD)/7_gds.log

$(foreach stage,metal_map metal_global metal_route metal_base_timing metal_timing metal_gds,$(eval $(ECO_STAMPS)/$(stage).sum: $$(INPUTS_$(stage))))

# CHAINS OF THE CHANGE
# The chain check and the shift simulation of the change's routed layout, each
# against the change's own chain listing, in which every new flop sits in the
# hop that the mapping gave it. The spares of the mapping report count as used,
# and the chains hold the base's 17,152 scan flops and the added registers.
ECO_SCAN_CHAINS = $(ECO_BUILD)/reports/metal_eco_scan_chains.txt
.PHONY: eco-trial-chains eco-trial-scan-shift
eco-trial-chains: $(ECO_BUILD)/final.def
	awk '$$1 == "gate" { print $$4 }' $(ECO_MAP_REPORT) > $(ECO_BUILD)/reports/metal_eco_spares.txt
	python3 scripts/check_scan_chains.py --def $(ECO_BUILD)/final.def --sdc $(SDC_FILE) \
	    --chain-flops $$((17152 + $(ECO_ADDED_REGISTERS))) --chains $(ECO_SCAN_CHAINS) \
	    --used-spares $(ECO_BUILD)/reports/metal_eco_spares.txt

eco-trial-scan-shift: $(ECO_BUILD)/final.def
	DATABASE=$(ECO_BUILD)/final.odb CHAINS=$(ECO_SCAN_CHAINS) $(SCAN_SHIFT) $(ECO_BUILD)

# SIGN-OFF OF THE CHANGE
# The change's layout is signed off against the base's final DEF, with its own
# configuration and folder, after the base's own sign-off run. It runs whether
# or not the stage's own timing met the floors, so that its verdict is known.
ECO_SIGNOFF_GROUPS := frozen,equiv,rtl,timing,layout,decks,function
.PHONY: eco-trial-signoff
eco-trial-signoff: $(ECO_BUILD)/final.gds eco-trial-synth
	$(SIGNOFF) run signoff/eco_trial$(GRADE_SUFFIX).toml --only $(ECO_SIGNOFF_GROUPS) -j $(SIGNOFF_JOBS) \
	    --out build/signoff/eco_trial$(GRADE_SUFFIX) 2>&1 | tee build/signoff_eco_trial$(GRADE_SUFFIX).log

# The changed nets that lie in the windows where the trial's sign-off ran its
# DRC deck, read from that run's window files.
.PHONY: eco-trial-drc-windows
eco-trial-drc-windows:
	$(or $(PYTHON_EXE),python3) scripts/drc_window_nets.py --def $(ECO_BUILD)/final.def \
	    --changed $(ECO_BUILD)/changed_nets.txt --windows build/signoff/eco_trial$(GRADE_SUFFIX)/drc \
	    --out $(ECO_BUILD)/reports/drc_window_nets.txt

# Further draws of the trial's DRC, seeds 1 to 10 each into a folder of its
# own, until the trial's sign-off and the seeds have judged every window that
# holds a changed net. A draw took 37 minutes at -j 4, so the draws run after
# make signoff, beside the release run.
.PHONY: eco-trial-drc-seeds
eco-trial-drc-seeds:
	SIGNOFF="$(SIGNOFF)" SIGNOFF_JOBS=$(SIGNOFF_JOBS) PYTHON_EXE=$(or $(PYTHON_EXE),python3) \
	    bash scripts/drc_seed_draws.sh signoff/eco_trial$(GRADE_SUFFIX).toml build/signoff/eco_trial$(GRADE_SUFFIX) \
	    $(ECO_BUILD) 2>&1 | tee build/signoff_eco_trial$(GRADE_SUFFIX)_drc_seeds.log
