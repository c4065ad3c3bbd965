SHELL := /usr/bin/env bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := all

BUILD_DIR ?= build/cpi
THREADS ?= 8
ROUTE_THREADS ?= 14
SYNTH_THREADS ?= 2
SIGNOFF_THREADS ?= 2

export BUILD_DIR THREADS

# design sources
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
export RTL_FILES

# constraints
SDC_FUNC := constraints/cpi_func.sdc
SDC_MODES := constraints/cpi_func.sdc constraints/cpi_shift.sdc constraints/cpi_capture.sdc
SDC_ALL := $(sort $(wildcard constraints/*.sdc constraints/*.tcl))
export SDC_FILE := $(SDC_FUNC)
export SDC_FILES := $(SDC_MODES)

# run-time views of the SRAM
MACRO := sky130_sram_2kbyte_1rw1r_32x512_8
MACRO_SOURCE := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export SRAM_LEF := $(BUILD_DIR)/macros/$(MACRO).lef
export SRAM_LIB := $(BUILD_DIR)/macros/$(MACRO).lib

SIGNOFF_CONFIG ?= signoff/cpi.toml
SIGNOFF := signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD_DIR) -j $(SIGNOFF_THREADS)

STAGE := python3 flow/stage.py
ORFS_WORK := $(BUILD_DIR)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/sky130hd/cpi/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ORFS_WORK) NUM_CORES=$(SYNTH_THREADS)

LAST_STAGE := $(lastword $(basename $(notdir $(sort $(wildcard flow/stages/[2-7]_*.tcl)))))

.PHONY: all macros synth floorplan place place_global cts hold route route_global check_clock_global eco_parasitics eco_func eco_shift eco_capture eco eco_antenna eco_scan final gds views view-files check_views check_views_self_test pin_table
.PHONY: signoff_run check_floorplan_final check_clock check_clock_final test_check_clock scan_shift scan_shift_self_test
.PHONY: orfs-synth model bench coverage mutants equivalence equivalence_self_test clock_control clock_control_self_test clock_control_netlist clock_control_netlist_self_test four_state remote_reset remote_reset_self_test lockstep early early_global layout_floorplan check_floorplan power_sources ci signoff validate clean

all: $(if $(LAST_STAGE),$(LAST_STAGE),synth)

macros:
	$(STAGE) macros --build $(BUILD_DIR) \
	  --script flow/macros/sram_views.tcl \
	  --input $(MACRO_SOURCE)/lef/$(MACRO).lef --input $(MACRO_SOURCE)/lib/$(MACRO)_TT_1p8V_25C.lib \
	  --output $(SRAM_LEF) --output $(SRAM_LIB) \
	  -- tclsh flow/macros/sram_views.tcl $(BUILD_DIR)/macros

synth: macros
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files, design.json is missing or empty"; exit 1; }
	$(STAGE) 1_synth --build $(BUILD_DIR) \
	  $(addprefix --input ,$(RTL_FILES) flow/config.mk flow/synth.tcl $(SRAM_LEF) $(SRAM_LIB)) \
	  --script $(SDC_FUNC) \
	  --env ABC_AREA --env SYNTH_ARGS --env ADDER_MAP_FILE \
	  --output $(BUILD_DIR)/1_synth.v \
	  -- $(MAKE) --no-print-directory orfs-synth

# ORFS decides by file dates, so its work area is cleared whenever the inputs' hash says to rebuild.
orfs-synth:
	rm -rf $(ORFS_WORK)
	$(ORFS) synth
	mkdir -p $(BUILD_DIR)/reports/1_synth
	cp $(ORFS_WORK)/reports/sky130hd/cpi/base/synth_stat.txt $(ORFS_WORK)/reports/sky130hd/cpi/base/synth_check.txt $(BUILD_DIR)/reports/1_synth/
	cp $(ORFS_RESULTS)/1_synth.sdc $(BUILD_DIR)/1_synth.sdc
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD_DIR)/1_synth.v

# each stage reads the previous one's database
STAGE_INPUTS = flow/config.mk $(SRAM_LEF) $(SRAM_LIB)

define run_stage
$(STAGE) $(1) --build $(BUILD_DIR) \
	  --script flow/stages/$(2).tcl $(addprefix --script ,$(SDC_ALL)) \
	  $(addprefix --input ,$(3) $(STAGE_INPUTS)) \
	  --env PLACE_STOP --env ROUTE_STOP --env ROUTE_START \
	  --output $(BUILD_DIR)/$(1).odb \
	  -- openroad -exit -no_init -threads $(if $(4),$(4),$(THREADS)) flow/stages/$(2).tcl
endef

floorplan: synth
	$(call run_stage,2_floorplan,2_floorplan,$(BUILD_DIR)/1_synth.v)

place: floorplan
	$(call run_stage,3_place,3_place,$(BUILD_DIR)/2_floorplan.odb)

place_global: floorplan
	PLACE_STOP=global $(call run_stage,3_place_gp,3_place,$(BUILD_DIR)/2_floorplan.odb)

cts: place
	$(call run_stage,4_cts,4_cts,$(BUILD_DIR)/3_place.odb flow/stages/cts_latency.tcl)

hold: cts
	$(call run_stage,4_hold,4_hold,$(BUILD_DIR)/4_cts.odb)

# detailed routing from the global routes that route_global wrote
route: route_global
	ROUTE_START=global $(call run_stage,5_route,5_route,$(BUILD_DIR)/5_route_global.odb,$(ROUTE_THREADS))

# global routing alone, its parasitics at both corners and the clock script
# on them, to judge a run before detailed routing
route_global: hold
	ROUTE_STOP=global $(call run_stage,5_route_global,5_route,$(BUILD_DIR)/4_hold.odb flow/stages/cts_latency.tcl,$(ROUTE_THREADS))

route_global_%: route_global
	$(STAGE) 5_route_global_$* --build $(BUILD_DIR) --script flow/stages/5_route_parasitics.tcl \
	  $(addprefix --script ,$(SDC_ALL)) \
	  $(addprefix --input ,$(BUILD_DIR)/5_route_global.odb $(STAGE_INPUTS)) \
	  --output $(BUILD_DIR)/5_route_global_$*.spef \
	  -- env PARASITICS_CORNER=$* openroad -exit -no_init -threads $(THREADS) flow/stages/5_route_parasitics.tcl

check_clock_global: route_global_slow route_global_fast
	scripts/check_clock.sh $(BUILD_DIR)/5_route_global_named.odb $(BUILD_DIR)/5_route_global_CORNER.spef

# ECO on the routed database
# The routed database is extracted once, timing is repaired one mode per
# session, and the changes are placed and routed in a session of their own.
define eco_timing
$(STAGE) 6_eco_$(1) --build $(BUILD_DIR) \
	  --script flow/stages/6_eco_timing.tcl $(addprefix --script ,$(SDC_ALL)) \
	  $(addprefix --input ,$(2) $(STAGE_INPUTS)) \
	  $(addprefix --output ,$(BUILD_DIR)/6_eco_$(1).odb $(3)) \
	  -- env ECO_MODE=$(1) ECO_START=$(ECO_START) ECO_SPEF=$(ECO_SPEF) openroad -exit -no_init -threads $(ROUTE_THREADS) flow/stages/6_eco_timing.tcl
endef

ECO_START := 5_route
ECO_SPEF := 6_eco_routed
ECO_ROUTED_SPEF := $(BUILD_DIR)/6_eco_routed_slow.spef $(BUILD_DIR)/6_eco_routed_fast.spef

eco_parasitics: route
	$(STAGE) 6_eco_parasitics --build $(BUILD_DIR) --script flow/stages/6_eco_parasitics.tcl \
	  $(addprefix --input ,$(BUILD_DIR)/5_route.odb $(STAGE_INPUTS)) \
	  $(addprefix --output ,$(ECO_ROUTED_SPEF)) \
	  -- env PARASITICS_INPUT=5_route PARASITICS_OUTPUT=6_eco_routed openroad -exit -no_init -threads $(ROUTE_THREADS) flow/stages/6_eco_parasitics.tcl

ECO_START_SPEF := $(BUILD_DIR)/$(ECO_SPEF)_slow.spef $(BUILD_DIR)/$(ECO_SPEF)_fast.spef

eco_func: eco_parasitics
	$(call eco_timing,func,$(BUILD_DIR)/$(ECO_START).odb $(ECO_START_SPEF),$(BUILD_DIR)/6_eco_baseline.txt)

eco_shift: eco_func
	$(call eco_timing,shift,$(BUILD_DIR)/6_eco_func.odb $(ECO_START_SPEF))

eco_capture: eco_shift
	$(call eco_timing,capture,$(BUILD_DIR)/6_eco_shift.odb $(ECO_START_SPEF))

# A routing that stops at pins without an access point (FLW-0615) writes
# them down, and the next attempt reroutes their nets from the start.
eco: eco_capture
	@for attempt in 1 2 3; do \
	  if $(call run_stage,6_eco,6_eco,$(BUILD_DIR)/6_eco_capture.odb $(BUILD_DIR)/6_eco_baseline.txt,$(ROUTE_THREADS)); then exit 0; fi; \
	  grep -q "FLW-0615" $(BUILD_DIR)/logs/6_eco.log || exit 1; \
	  echo "eco: attempt $$attempt stopped at pins without an access point, routing again"; \
	done; \
	exit 1

# up to two more antenna rounds on the ECO's database
eco_antenna: eco
	$(call run_stage,6_eco_antenna,6_eco_antenna,$(BUILD_DIR)/6_eco.odb,$(ROUTE_THREADS))

# synchronizer pairs that the chain stitch left ahead of a lockup latch
eco_scan: eco_antenna
	$(call run_stage,6_eco_scan,6_eco_scan,$(BUILD_DIR)/6_eco_antenna.odb,$(ROUTE_THREADS))

final: eco_scan
	$(call run_stage,6_final,6_final,$(BUILD_DIR)/6_eco_scan.odb,$(ROUTE_THREADS))

# layout, merged with the cells' and the SRAM's own
PYTHON_EXE ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
GDS_INPUTS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(MACRO_SOURCE)/gds/$(MACRO).gds
GDS_LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)

gds: final
	$(STAGE) 6_final_gds --build $(BUILD_DIR) \
	  $(addprefix --input ,scripts/stream_gds.py $(BUILD_DIR)/6_final.def $(PLATFORM_DIR)/sky130hd.lyt $(GDS_INPUTS) $(GDS_LEFS)) \
	  --output $(BUILD_DIR)/6_final.gds \
	  -- $(PYTHON_EXE) scripts/stream_gds.py --tech $(PLATFORM_DIR)/sky130hd.lyt --top cpi \
	  --def $(BUILD_DIR)/6_final.def $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_INPUTS)) \
	  --out $(BUILD_DIR)/6_final.gds

# hand-off views, each in an openroad session of its own
# The view and check sessions time one corner or mode and take their own
# thread count, so that a run of them leaves the flow stages' hashes alone.
VIEWS := lef slow typical fast
MODES := func shift capture
VIEW_DIR := $(BUILD_DIR)/views
VIEW_THREADS ?= 2

views: $(addprefix view-,$(VIEWS)) $(addprefix view-sdc-,$(MODES)) view-files

view-lef: final
	$(STAGE) 7_views_lef --build $(BUILD_DIR) --script flow/stages/7_views.tcl \
	  $(addprefix --input ,$(BUILD_DIR)/6_final.odb $(STAGE_INPUTS)) \
	  --output $(VIEW_DIR)/cpi.lef \
	  -- env VIEW=lef openroad -exit -no_init -threads $(VIEW_THREADS) flow/stages/7_views.tcl

view-%: final
	$(STAGE) 7_views_$* --build $(BUILD_DIR) \
	  --script flow/stages/7_views.tcl $(addprefix --script ,$(SDC_ALL)) \
	  $(addprefix --input ,$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final_$*.spef $(STAGE_INPUTS)) \
	  --output $(VIEW_DIR)/cpi_$*.lib \
	  -- env VIEW=$* openroad -exit -no_init -threads $(VIEW_THREADS) flow/stages/7_views.tcl

# standalone constraints of each mode, then their check
view-sdc-%: final
	$(STAGE) 7_views_sdc_$* --build $(BUILD_DIR) \
	  --script scripts/write_sdc.tcl $(addprefix --script ,$(SDC_ALL)) \
	  $(addprefix --input ,$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final_slow.spef $(BUILD_DIR)/6_final_fast.spef $(STAGE_INPUTS)) \
	  --output $(VIEW_DIR)/cpi_$*.sdc --output $(BUILD_DIR)/sdc_check/cpi_$*.original.sdc \
	  -- env MODE=$* openroad -exit -no_init -threads $(VIEW_THREADS) scripts/write_sdc.tcl
	tclsh scripts/check_sdc.tcl $(VIEW_DIR)/cpi_$*.sdc

# layout, netlists and parasitics under the names of the hand-off
view-files: final gds
	mkdir -p $(VIEW_DIR)
	cp -pu $(BUILD_DIR)/6_final.gds $(VIEW_DIR)/cpi.gds
	cp -pu $(BUILD_DIR)/6_final.v $(VIEW_DIR)/cpi.v
	cp -pu $(BUILD_DIR)/6_final_power.v $(VIEW_DIR)/cpi_power.v
	$(foreach corner,slow typical fast,cp -pu $(BUILD_DIR)/6_final_$(corner).spef $(VIEW_DIR)/cpi_$(corner).spef;)

# each Liberty view against the flat timing, each SDC read back, and the
# published pin table against the database
check_views: views
	@failed=0; \
	for corner in slow typical fast; do \
	  VIEW=$$corner openroad -exit -no_init -threads $(VIEW_THREADS) scripts/check_liberty.tcl || failed=$$((failed + 1)); \
	done; \
	for mode in $(MODES); do \
	  MODE=$$mode openroad -exit -no_init -threads $(VIEW_THREADS) scripts/compare_sdc.tcl || failed=$$((failed + 1)); \
	done; \
	PIN_TABLE_CHECK=1 PLACED_DB=$(BUILD_DIR)/6_final.odb openroad -exit -no_init scripts/pin_table.tcl || failed=$$((failed + 1)); \
	echo "check_views: $$failed failed"; \
	test $$failed -eq 0

check_views_self_test: views
	VIEW_THREADS=$(VIEW_THREADS) tests/views/run.sh

pin_table: final
	PLACED_DB=$(BUILD_DIR)/6_final.odb openroad -exit -no_init scripts/pin_table.tcl

2_floorplan: floorplan
3_place: place
4_cts: cts
4_hold: hold
5_route: route
6_eco: eco
6_eco_antenna: eco_antenna
6_eco_scan: eco_scan
6_final: final
7_views: views

# checks
validate:
	signoff validate $(SIGNOFF_CONFIG)

model:
	python3 model/make_cases.py --check

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/cpi.bench

# each clock controller over every trigger phase, and no unknown control output after reset
clock_control:
	bash tests/clock_control/run.sh

# the same check on a copy of the controller with a known fault, which it must catch
clock_control_self_test:
	bash tests/clock_control/run.sh --self-test

# the routed controllers, their legs and one tree path per domain, with the delays of each corner
clock_control_netlist: final
	bash tests/clock_control/run.sh --netlist $(BUILD_DIR)/6_final.odb

# the same slice with the clk_smp leaf's high phase cut beyond its tolerance, which it must catch
clock_control_netlist_self_test: final
	bash tests/clock_control/run.sh --netlist-self-test $(BUILD_DIR)/6_final.odb

four_state:
	bash tests/four_state/run.sh

# the watch list against the RTL, every clk_reg register on it watched in RTL
# simulation, and two single cases with their clears 0.2 ns apart
remote_reset:
	bash tests/remote_reset/run.sh

# bad inputs to the list check, the assertion guard and the watch, which must all fail
remote_reset_self_test:
	bash tests/remote_reset/run.sh --self-test

# the surviving mutants simulated beside the design on every bench run and a second seed, with
# the seed_ready clear condition asserted (about ten minutes on three cores, not a CI step)
lockstep:
	bash tests/lockstep/run.sh

# product stages against the third freeze's RTL, about half an hour; not a CI step
equivalence:
	BUILD_DIR=$(BUILD_DIR) bash tests/equivalence/run.sh

equivalence_self_test:
	BUILD_DIR=$(BUILD_DIR) bash tests/equivalence/run.sh --self-test

# from RTL freeze on, coverage runs on every landing
coverage:
	$(SIGNOFF) --only lock,design,coverage --out build/signoff/cpi.coverage

# the testbench passes, so its mutants run on every landing
mutants:
	$(SIGNOFF) --only mutants --out build/signoff/cpi.mutants

early: place
	$(SIGNOFF) --early $(BUILD_DIR)/3_place.odb

early_global: place_global
	$(SIGNOFF) --early $(BUILD_DIR)/3_place_gp.odb

# the whole sign-off, and beside it the project's own scripts on the final
# layout, one after the other; the sign-off run's output goes to its log
# and its last lines are shown at the end
SIGNOFF_STEPS := check_clock_final scan_shift check_floorplan_final clock_control clock_control_netlist clock_control_netlist_self_test four_state check_views

signoff: all
	@passed=0; failed=0; \
	echo "signoff: signoff_run, beside the other steps, log in $(BUILD_DIR)/signoff_run.log"; \
	$(MAKE) --no-print-directory signoff_run > $(BUILD_DIR)/signoff_run.log 2>&1 & run=$$!; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "signoff: $$step failed"; fi; \
	done; \
	echo "signoff: waiting for signoff_run"; \
	if wait $$run; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "signoff: signoff_run failed"; fi; \
	tail -n 60 $(BUILD_DIR)/signoff_run.log; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv
SIGNOFF_RECORD ?=

signoff_run: all
	$(SIGNOFF) $(SIGNOFF_RECORD)

check_floorplan_final: final
	PLACED_DB=$(BUILD_DIR)/6_final.odb openroad -exit -no_init scripts/check_floorplan.tcl

# clock insertion, skew, controller legs and clock-pin slew, in func and capture at both corners
check_clock: cts
	scripts/check_clock.sh $(BUILD_DIR)/4_cts.odb

check_clock_final: final
	scripts/check_clock.sh $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final_CORNER.spef

test_check_clock: cts
	tests/check_clock/run.sh

# scan shift through every chain, at gate level, and the chain-length check
scan_shift: final
	SCAN_OUT=$(BUILD_DIR)/scan_shift tests/scan_shift/run.sh $(BUILD_DIR)/6_final.odb

scan_shift_self_test: place
	SCAN_OUT=$(BUILD_DIR)/scan_shift tests/scan_shift/run.sh --self-test $(BUILD_DIR)/3_place.odb

check_floorplan: place_global
	PLACED_DB=$(BUILD_DIR)/3_place_gp.odb openroad -exit -no_init scripts/check_floorplan.tcl

# Macros and supplies are judged on the floorplan, because global placement
# leaves cells off the rows and on top of the macros.
layout_floorplan: floorplan
	$(SIGNOFF) --only macros,grid -D layout=2_floorplan --out build/signoff/cpi.layout

power_sources: floorplan
	PLACED_DB=$(BUILD_DIR)/2_floorplan.odb POWER_SOURCES=$(BUILD_DIR)/power_sources.toml openroad -exit -no_init scripts/power_sources.tcl

CI_STEPS := model bench coverage mutants clock_control clock_control_self_test four_state remote_reset place_global early_global layout_floorplan check_floorplan

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD_DIR) build/signoff/cpi build/signoff/cpi.bench build/signoff/cpi.early build/signoff/cpi.layout
