# Discovery-SCL

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
BUILD ?= $(CURDIR)/build
NUM_CORES ?= 8
VT_LIST = LVT RVT SLVT

TECH = $(BUILD)/tech
WORK = $(BUILD)/orfs
RESULTS = $(WORK)/results/asap7/discovery_scl/base
LOGS = $(WORK)/logs/asap7/discovery_scl/base
VIEWS = $(BUILD)/discovery_scl

# Give each unchanged source its last build's date back, before any rule compares dates
# A new checkout dates every file anew, and the flow's stages would all run again.
SOURCE_DATES := $(shell bash scripts/source_dates.sh $(BUILD))

.PHONY: all tech synth floorplan global-place place early ci ci-place check-place check-floorplan clean-flow \
	model-test cases-check bench function reset-xcheck picture cts global-route route eco final worst-paths reset-xcheck-test check-floorplan-test \
	check-final clock-report check-scripts-test scan-flush scan-flush-test signoff signoff-run eco-repair views \
	worst-paths-test floorplan-picture

all: place

# Technology set-up
# The set-up rewrites only the files whose content changes, so that their dates stay as they were
$(TECH)/setup.stamp: flow/tech_setup.tcl flow/layer_rc.tsv flow/stage_margins.tsv
	tclsh flow/tech_setup.tcl $(PLATFORM_DIR) $(TECH) $(VT_LIST)
	touch $@

$(TECH)/setup.mk: $(TECH)/setup.stamp ;

tech: $(TECH)/setup.stamp

-include $(TECH)/setup.mk

# OpenROAD flow
# The platform overwrites DONT_USE_CELLS, so the kit settings go on the command line.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	CTS_BUF_LIST="$(CTS_BUF_LIST)" \
	TIEHI_CELL_AND_PORT="$(TIEHI_CELL_AND_PORT)" \
	TIELO_CELL_AND_PORT="$(TIELO_CELL_AND_PORT)" \
	TAP_CELL_NAME="$(TAP_CELL_NAME)" \
	FILL_CELLS="$(FILL_CELLS)" \
	HOLD_BUF_CELL="$(HOLD_BUF_CELL)" \
	LAYER_PARASITICS_FILE="$(LAYER_PARASITICS_FILE)" \
	STAGE_MARGINS_FILE="$(STAGE_MARGINS_FILE)"

# The sign-off configuration reads the netlist and databases under $(VIEWS)
synth: tech
	$(ORFS) synth
	mkdir -p $(VIEWS)
	cp $(RESULTS)/1_2_yosys.v $(VIEWS)/synth.v

floorplan: synth
	$(ORFS) floorplan

global-place: synth
	$(ORFS) 3_3_place_gp
	cp $(RESULTS)/3_3_place_gp.odb $(VIEWS)/placed.odb

place: global-place
	$(ORFS) place

cts: place
	$(ORFS) cts

global-route: cts
	$(ORFS) 5_1_grt

# Detailed route and fill
# The detailed-route step saves its database for the ECO before fill.
route: global-route
	$(ORFS) route

# Routed-database ECO, then fill again
# Each extraction runs in a session of its own, since it drops the router's patches. A round adds
# and resizes cells and routes again, then swaps threshold flavours only, on a new extraction.
# The first round also repairs the clock tree. Its repairs read parasitics that have no wires
# for the new clock nets, so the second round repairs again on an extraction that has them.
# The last round writes the routed database that the flow's fill step reads.
# Each round lists what it left for the next (eco_stage.tcl). A round whose predecessor left
# nothing is passed over, and its input becomes its output, which saves a detailed route of about
# 45 minutes. The third round mended a hold miss of 2.9 ps that the second round's detailed route
# left, in the run of runs/eco_rounds.rst.
# A round's detailed route routes the whole block from its guides, since one that kept the
# untouched nets' wires stopped with DRT-1231 on a pin of such a net in three of five attempts.
# A round that has already run on its input, with the flow scripts and constraints as they are,
# is kept, so that a stopped run goes on from the round where it stopped. The first round of the
# clean run of 6ada1ba took 3 h 23 min to route.
# Within a round, a placed database that the ECO has written on its input with these scripts is
# kept, so that a stopped detailed route starts again without the ECO before it.
# A round's sources are the scripts that its sessions read, the flow settings and the kit settings
# that the set-up writes. Changes to the stages before it reach it through its input database. A
# script that a round comes to read must join this list.
ECO_SOURCES = constraints flow/config.mk flow/cts.mk $(TECH)/setup.mk $(TECH)/layer_rc.tcl \
	$(addprefix flow/,eco_route.tcl eco_detail_route.tcl eco_stage.tcl eco_vt.tcl extract.tcl \
	timing_summary.tcl legalise.tcl power_eco.tcl sram_clock.tcl port_clock.tcl clock_eco.tcl hold_trim.tcl \
	clock_route.tcl)

define eco_round
	set -e; open=$(RESULTS)/5_2_route_eco$(1)_open.txt; \
	if [ -s $$open ] && [ $$open -nt $(RESULTS)/$(2) ] && [ -f $(RESULTS)/$(3) ] && \
		[ ! $(RESULTS)/$(3) -ot $(RESULTS)/$(2) ] && [ -z "$$(find $(ECO_SOURCES) -newer $$open)" ]; then \
		echo "eco: round $(1) kept, since it has run on its input with these scripts"; \
		exit 0; \
	fi; \
	rm -f $$open; \
	if [ $(1) -gt 1 ] && [ "$$(cat $(RESULTS)/5_2_route_eco$$(($(1) - 1))_open.txt)" = clean ]; then \
		echo "eco: round $(1) passed over, since round $$(($(1) - 1)) left nothing to mend"; \
		cp $(RESULTS)/$(2) $(RESULTS)/$(3); \
		echo clean > $(RESULTS)/5_2_route_eco$(1)_open.txt; \
		exit 0; \
	fi; \
	placed=$(RESULTS)/5_2_route_eco$(1)_placed.odb; \
	if [ -f $$placed ] && [ $$placed -nt $(RESULTS)/$(2) ] && [ -z "$$(find $(ECO_SOURCES) -newer $$placed)" ]; then \
		echo "eco: round $(1) keeps its placed database"; \
	else \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_2_route_eco$(1)_extract_start \
			SCL_EXTRACT_DB=$(2) SCL_EXTRACT_SPEF=$(RESULTS)/5_2_route_eco$(1)_start.spef; \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_2_route_eco$(1)_route \
			SCL_ECO_ROUND=$(1) SCL_ECO_DB=$(2) SCL_ECO_SPEF=$(RESULTS)/5_2_route_eco$(1)_start.spef \
			SCL_ECO_OUT=5_2_route_eco$(1)_placed.odb; \
	fi; \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_detail_route.tcl RUN_LOG_NAME_STEM=5_2_route_eco$(1)_detail_route \
		SCL_ECO_DB=5_2_route_eco$(1)_placed.odb SCL_ECO_OUT=5_2_route_eco$(1)_routed.odb; \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_2_route_eco$(1)_extract \
		SCL_EXTRACT_DB=5_2_route_eco$(1)_routed.odb SCL_EXTRACT_SPEF=$(RESULTS)/5_2_route_eco$(1)_routed.spef; \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_stage.tcl RUN_LOG_NAME_STEM=5_2_route_eco$(1)_vt \
		SCL_ECO_ROUND=$(1) SCL_ECO_DB=5_2_route_eco$(1)_routed.odb SCL_ECO_SPEF=$(RESULTS)/5_2_route_eco$(1)_routed.spef \
		SCL_ECO_OUT=$(3)
endef

eco: route
	$(call eco_round,1,5_2_route_pre_eco.odb,5_2_route_eco1.odb)
	$(call eco_round,2,5_2_route_eco1.odb,5_2_route_eco2.odb)
	$(call eco_round,3,5_2_route_eco2.odb,5_2_route.odb)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/supply_wires.tcl RUN_LOG_NAME_STEM=5_2_route_supply_wires
	$(ORFS) route

# The repair rounds alone, on a database whose first round has run
eco-repair:
	$(call eco_round,2,5_2_route_eco1.odb,5_2_route_eco2.odb)
	$(call eco_round,3,5_2_route_eco2.odb,5_2_route.odb)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/supply_wires.tcl RUN_LOG_NAME_STEM=5_2_route_supply_wires
	$(ORFS) route

final: eco
	$(ORFS) finish
	cp $(RESULTS)/6_final.odb $(VIEWS)/final.odb
	cp $(RESULTS)/6_final.gds $(VIEWS)/final.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/final.v

# Hand-off views of the final database
# The kit's extraction rules hold one RC corner, so the fast SPEF is a copy of the slow one.
# load_design reads its database from the results folder, so the final database is named relative to it.
# Each timing model is written in a session with its own corner's Liberty alone. With both corners
# loaded, the fast model took the slow corner's clock-to-output on the database of record (439 ps
# against 255 ps on quad_valid).
# The timing models read a copy of the func constraints without set_driving_cell, because
# write_timing_model adds the driving cell's delay to every arc (31 ps on the slow clock-to-output)
# and OpenSTA has no command that removes a driving cell.
HANDOFF = $(VIEWS)/handoff
HANDOFF_VIEWS = discovery_scl.gds discovery_scl.lef discovery_scl.v discovery_scl_slow.spef \
	discovery_scl_fast.spef discovery_scl_func.sdc discovery_scl_shift.sdc discovery_scl_slow.lib discovery_scl_fast.lib

views: tech
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(VIEWS)/final.gds $(HANDOFF)/discovery_scl.gds
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=views_extract \
		SCL_EXTRACT_DB=$$(realpath -m --relative-to=$(RESULTS) $(VIEWS)/final.odb) \
		SCL_EXTRACT_SPEF=$(HANDOFF)/discovery_scl_slow.spef
	cp $(HANDOFF)/discovery_scl_slow.spef $(HANDOFF)/discovery_scl_fast.spef
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/handoff_netlist.tcl RUN_LOG_NAME_STEM=views_netlist \
		SCL_DB=$(VIEWS)/final.odb SCL_HANDOFF=$(HANDOFF)
	for mode in func shift; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/handoff_constraints.tcl RUN_LOG_NAME_STEM=views_$${mode}_sdc \
			SCL_MODE=$$mode SCL_DB=$(VIEWS)/final.odb SCL_SPEF=$(HANDOFF)/discovery_scl_slow.spef \
			SCL_HANDOFF=$(HANDOFF) || exit 1; \
	done
	grep -v '^set_driving_cell ' constraints/discovery_scl_func.sdc > $(BUILD)/timing_model_func.sdc
	for corner in slow fast; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/handoff_timing_model.tcl RUN_LOG_NAME_STEM=views_$${corner}_lib \
			SCL_CORNER=$$corner SCL_DB=$(VIEWS)/final.odb SCL_SPEF=$(HANDOFF)/discovery_scl_$$corner.spef \
			SCL_SDC=$(BUILD)/timing_model_func.sdc SCL_LIB=$(HANDOFF)/discovery_scl_$$corner.lib || exit 1; \
	done
	for view in $(HANDOFF_VIEWS); do \
		test -s $(HANDOFF)/$$view || { echo "views: $$view is missing or empty"; exit 1; }; \
	done
	@echo "views: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF)"

# Checks on the placed database
# Both run in the flow's environment. check-place reads each mode's constraints on its own.
CHECK_STAGE ?= 3_3_place_gp
CHECK_MODES ?= func shift

check-place: tech
	for mode in $(CHECK_MODES); do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place_$$mode \
			SCL_STAGE=$(CHECK_STAGE) SCL_MODE=$$mode || exit 1; \
	done

check-floorplan: tech
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		SCL_STAGE=$(CHECK_STAGE)

# Sign-off's constraint and tap checks on the globally placed database
early:
	signoff run signoff/discovery_scl.toml --early $(VIEWS)/placed.odb

# Checks on the final database
# A database, parasitics or report named on the command line replaces the final one, as the
# bad-input tests do.
FINAL_DB = $(RESULTS)/6_final.odb
SCL_DB ?= $(FINAL_DB)
SCL_SPEF_SLOW ?= $(RESULTS)/6_final.spef
SCL_SPEF_FAST ?= $(RESULTS)/6_final.spef
SCL_CLOCK_REPORT ?= $(BUILD)/clock_report.txt

check-final: tech
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_final.tcl RUN_LOG_NAME_STEM=check_final SCL_DB=$(SCL_DB)

clock-report: tech
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report SCL_DB=$(SCL_DB) \
		SCL_SPEF_SLOW=$(SCL_SPEF_SLOW) SCL_SPEF_FAST=$(SCL_SPEF_FAST) \
		SCL_CLOCK_REPORT=$(SCL_CLOCK_REPORT)

check-scripts-test: tech
	bash tests/check_scripts_test.sh

# Layer RC and stage margins against the extracted final layout
# The correlation extracts again in a session of its own and never saves the database.
.PHONY: flow-correlation stage-margins flow-checks-test clock-balance-probe clock-fixed-probe
REPORTS = $(WORK)/reports/asap7/discovery_scl/base
FINAL_SPEF = $(RESULTS)/6_final.spef
STAGE_TABLES = $(REPORTS)/3_5_place_dp_endpoint_slack.tsv $(REPORTS)/4_cts_endpoint_slack.tsv \
	$(REPORTS)/5_1_grt_endpoint_slack.tsv

flow-correlation: tech
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/flow_correlation.tcl RUN_LOG_NAME_STEM=flow_correlation SCL_DB=$(FINAL_DB) \
		SCL_CORRELATION_TABLE=$(BUILD)/flow_correlation.tsv
	python3 scripts/flow_correlation.py $(BUILD)/flow_correlation.tsv

# Each table comes from its stage's database and lists every endpoint, so that the final table's
# worst endpoints are all found in it. The placement table reads the clocks as ideal, as placement did.
# With STAGE_MARGINS_WRITE=flow/stage_margins.tsv the margins that the tables need are written there.
stage-margins: tech
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/stage_endpoint_slack.tcl RUN_LOG_NAME_STEM=3_5_place_dp_endpoint_slack \
		SCL_STAGE=3_5_place_dp SCL_PARASITICS=placement
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/stage_endpoint_slack.tcl RUN_LOG_NAME_STEM=4_cts_endpoint_slack \
		SCL_STAGE=4_cts SCL_PARASITICS=placement
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/stage_endpoint_slack.tcl RUN_LOG_NAME_STEM=5_1_grt_endpoint_slack \
		SCL_STAGE=5_1_grt SCL_PARASITICS=global_routing
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/stage_endpoint_slack.tcl RUN_LOG_NAME_STEM=6_final_endpoint_slack \
		SCL_STAGE=6_final SCL_PARASITICS=spef SCL_DB=$(FINAL_DB) SCL_SPEF_SLOW=$(FINAL_SPEF) SCL_SPEF_FAST=$(FINAL_SPEF)
	python3 scripts/stage_margins.py --final $(REPORTS)/6_final_endpoint_slack.tsv --margins $(STAGE_MARGINS_FILE) \
		$(if $(STAGE_MARGINS_WRITE),--write $(STAGE_MARGINS_WRITE)) $(STAGE_TABLES)

# Clock-first balance of the clk_pix branches on the clock tree database, reported and not kept
clock-balance-probe: tech
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_balance_probe.tcl RUN_LOG_NAME_STEM=clock_balance_probe

clock-fixed-probe: tech
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_fixed_probe.tcl RUN_LOG_NAME_STEM=clock_fixed_probe

flow-checks-test:
	FLOW_CHECKS_TEST_DIR=$(BUILD)/flow_checks_test bash tests/flow_checks_test.sh

# Bad-input tests of the reset simulation and the floorplan check
reset-xcheck-test:
	RESET_TEST_DIR=$(BUILD)/reset_xcheck_test bash tests/reset_xcheck_test.sh

check-floorplan-test:
	FLOORPLAN_TEST_DIR=$(BUILD)/check_floorplan_test bash tests/check_floorplan_test.sh $(VIEWS)/placed.odb $(RESULTS)/2_floorplan.odb

# Worst setup and hold paths per clock and mode on the final database
# The func mode also reports the worst path of each clk_pix class in PATH_CLASSES. The excerpts of
# both modes are joined in $(BUILD)/worst_paths.txt, under a header that names WORST_PATHS_RUN.
PATH_CLASSES ?= scripts/path_classes.tsv
WORST_PATHS_RUN ?= $(FINAL_DB)

worst-paths: tech
	for mode in func shift; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/worst_paths.tcl RUN_LOG_NAME_STEM=worst_paths_$$mode SCL_MODE=$$mode \
			SCL_DB=$(FINAL_DB) SCL_SPEF=$(FINAL_SPEF) SCL_PATHS=$(BUILD)/worst_paths_$$mode.txt \
			SCL_EXCERPT=$(BUILD)/worst_paths_$${mode}_excerpt.txt SCL_CLASSES=$(abspath $(PATH_CLASSES)) || exit 1; \
	done
	{ echo "Worst paths per clock and mode, and the worst path of each clk_pix class, slacks in ps"; \
	  echo "Generated by make worst-paths (scripts/worst_paths.tcl, classes from $(PATH_CLASSES))"; \
	  echo "Run: $(WORST_PATHS_RUN)"; \
	  echo; cat $(BUILD)/worst_paths_func_excerpt.txt; echo; cat $(BUILD)/worst_paths_shift_excerpt.txt; \
	} > $(BUILD)/worst_paths.txt
	@echo "worst-paths: excerpt in $(BUILD)/worst_paths.txt, full paths in $(BUILD)/worst_paths_func.txt and $(BUILD)/worst_paths_shift.txt"

# Bad-input test of the path classes
worst-paths-test:
	WORST_PATHS_TEST_DIR=$(BUILD)/worst_paths_test bash tests/worst_paths_test.sh $(FINAL_DB) $(FINAL_SPEF)

# Scan shift simulation through every chain
SCAN_DATABASE ?= $(FINAL_DB)

scan-flush:
	SCAN_DIR=$(BUILD)/scan_flush PLATFORM_DIR=$(PLATFORM_DIR) bash scripts/scan_flush.sh $(SCAN_DATABASE)

scan-flush-test:
	SCAN_TEST_DIR=$(BUILD)/scan_flush_test PLATFORM_DIR=$(PLATFORM_DIR) bash tests/scan_flush_test.sh $(SCAN_DATABASE)

# Layout picture for runs/layout.png
PICTURE_STAGE ?= 6_final
PICTURE_LAYERS ?= REGIONS,M4,M5,M6,M7

picture:
	echo 'read_db $(RESULTS)/$(PICTURE_STAGE).odb; write_def $(BUILD)/picture.def' > $(BUILD)/picture.tcl
	openroad -exit -no_splash $(BUILD)/picture.tcl
	klayout -zz -rd def_path=$(BUILD)/picture.def -rd png_path=runs/layout.png -rd show=$(PICTURE_LAYERS) -r scripts/layout_picture.py

# Floorplan picture for runs/floorplan.png
# The cells are drawn by unit and the pins by clock domain. FLOORPLAN_CAPTION names the run in the picture.
PYTHON_EXE ?= python3
FLOORPLAN_DB ?= $(RESULTS)/6_final.odb
FLOORPLAN_PNG ?= runs/floorplan.png
FLOORPLAN_CAPTION ?= $(FLOORPLAN_DB)

floorplan-picture:
	mkdir -p $(BUILD)
	SCL_DB=$(FLOORPLAN_DB) SCL_FLOORPLAN=$(BUILD)/floorplan.txt openroad -exit -no_splash -threads 1 scripts/floorplan_dump.tcl
	$(PYTHON_EXE) scripts/floorplan_picture.py $(BUILD)/floorplan.txt $(FLOORPLAN_PNG) "$(FLOORPLAN_CAPTION)"

# Reference model and bench cases
model-test:
	python3 tests/test_model.py

cases-check:
	python3 tests/gen_cases.py $(BUILD)/cases
	diff -r $(BUILD)/cases tests/cases

# Sign-off's function group on the RTL
SIGNOFF_CONFIG = signoff/discovery_scl.toml

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function -j 6

# Four-state reset simulation
reset-xcheck:
	bash scripts/reset_xcheck.sh

# Continuous integration: the flow through global placement and its checks
# The flow's own timing reports are left out to save a minute or two.
ci-place:
	$(MAKE) --no-print-directory global-place SKIP_REPORT_METRICS=1
	$(MAKE) --no-print-directory check-place check-floorplan

# The function group runs beside the flow, since neither needs the other.
ci:
	$(MAKE) --no-print-directory model-test cases-check reset-xcheck
	mkdir -p $(BUILD)
	$(MAKE) --no-print-directory function > $(BUILD)/function.log 2>&1 & \
	function_pid=$$!; \
	$(MAKE) --no-print-directory ci-place early; flow_status=$$?; \
	wait $$function_pid; function_status=$$?; \
	cat $(BUILD)/function.log; \
	echo "ci: flow and early checks exit $$flow_status, function group exit $$function_status"; \
	test $$flow_status -eq 0 -a $$function_status -eq 0
	@echo "ci: 6 passed, 0 failed"

# Sign-off: the command and the project's own checks on the final layout
# Every check runs even when an earlier one fails, and the summary names those that failed. The
# project checks run one after another beside the command, which takes six processes, and its
# output follows theirs.
SIGNOFF_CHECKS = check-final clock-report scan-flush reset-xcheck check-floorplan worst-paths \
	flow-correlation stage-margins check-scripts-test scan-flush-test reset-xcheck-test worst-paths-test \
	check-floorplan-test flow-checks-test

signoff-run:
	failed=""; mkdir -p $(BUILD); \
	signoff run $(SIGNOFF_CONFIG) -j 6 --record > $(BUILD)/signoff_run.log 2>&1 & signoff_pid=$$!; \
	for check in $(SIGNOFF_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	wait $$signoff_pid || failed="$$failed signoff"; \
	cat $(BUILD)/signoff_run.log; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: the command and $(words $(SIGNOFF_CHECKS)) project checks passed"

signoff: final
	$(MAKE) --no-print-directory signoff-run

clean-flow:
	rm -rf $(WORK) $(TECH) $(VIEWS)
