SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: all ci function-top function-tile synth-tile floorplan-tile place-tile eq-tile check-tile early-tile \
    cts-tile route-tile final-tile views-tile handoff-tile pictures \
    clean-tile FORCE

BUILD := build
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3

all: place-tile

include tools/tools.mk
include tools/sim.mk

# CONTENT SUMS
# A stage reruns when the content of its inputs changes. Their sums are taken on
# every call and the sum file is rewritten only when they differ, so a time stamp
# alone never reruns a stage.
define content_sum
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

# TILE SOURCES
TILE := $(BUILD)/smu_tile
ifneq ($(wildcard designs/smu_tile.json),)
TILE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/smu_tile.json"))["files"]))')
else
TILE_RTL := rtl/smu_pkg.sv rtl/smu_clock_gate.sv \
    $(wildcard rtl/smu_tile*.sv rtl/smu_wrf*.sv rtl/smu_lane*.sv rtl/smu_acc*.sv)
endif
TILE_KEEP := smu_wrf smu_wrf_read smu_lane smu_acc smu_acc_port
TILE_SDC := constraints/smu_tile_func.sdc constraints/smu_tile_common.sdc
TILE_FLOW := flow/tile/settings.tcl flow/common/platform.tcl flow/common/scan.tcl \
    flow/common/checks.tcl $(TILE_SDC)

# TILE SYNTHESIS
$(TILE)/1_synth.sum: $(TILE_RTL) tools/synth.tcl $(TILE_SDC) FORCE
	$(content_sum)
$(TILE)/1_synth.v: $(TILE)/1_synth.sum
	$(call synthesize,smu_tile,$(TILE),constraints/smu_tile_func.sdc,$(TILE_RTL),$(TILE_KEEP),)
synth-tile: $(TILE)/1_synth.v

# TILE FLOORPLAN, GRID AND SCAN SWAP
$(TILE)/2_1_floorplan.sum: $(TILE)/1_synth.v flow/tile/floorplan.tcl $(TILE_FLOW) FORCE
	$(content_sum)
$(TILE)/2_1_floorplan.odb: $(TILE)/2_1_floorplan.sum
	$(call layout_stage,flow/tile/floorplan.tcl,$(TILE),2_1_floorplan)

$(TILE)/2_2_grid.sum: $(TILE)/2_1_floorplan.odb flow/tile/pdn.tcl $(TILE_FLOW) FORCE
	$(content_sum)
$(TILE)/2_2_grid.odb: $(TILE)/2_2_grid.sum
	$(call layout_stage,flow/tile/pdn.tcl,$(TILE),2_2_grid)

$(TILE)/2_3_scan.sum: $(TILE)/2_2_grid.odb flow/tile/scan.tcl $(TILE_FLOW) FORCE
	$(content_sum)
$(TILE)/2_3_scan.odb: $(TILE)/2_3_scan.sum
	$(call layout_stage,flow/tile/scan.tcl,$(TILE),2_3_scan)
floorplan-tile: $(TILE)/2_3_scan.odb

# TILE PLACEMENT
$(TILE)/3_1_global.sum: $(TILE)/2_3_scan.odb flow/tile/global_place.tcl $(TILE_FLOW) FORCE
	$(content_sum)
$(TILE)/3_1_global.odb: $(TILE)/3_1_global.sum
	$(call layout_stage,flow/tile/global_place.tcl,$(TILE),3_1_global)

$(TILE)/3_place.sum: $(TILE)/3_1_global.odb flow/tile/place.tcl $(TILE_FLOW) FORCE
	$(content_sum)
$(TILE)/3_place.odb $(TILE)/3_place.def $(TILE)/3_place.v &: $(TILE)/3_place.sum
	$(call layout_stage,flow/tile/place.tcl,$(TILE),3_place)
place-tile: $(TILE)/3_place.def

# TILE CHECKS
$(TILE)/eq.sum: $(TILE)/3_place.v $(TILE)/1_synth.v $(TILE_RTL) tools/eq_netlist.py FORCE
	$(content_sum)
$(TILE)/eq.pass: $(TILE)/eq.sum
	$(call equivalence,smu_tile,$(TILE_RTL),$(TILE)/3_place.v,$(TILE)/1_synth.stages,$(TILE)/eq)
	@touch $@
eq-tile: $(TILE)/eq.pass

early-tile: $(TILE)/3_place.def
	signoff run signoff/smu_tile.toml --early $(TILE)/3_place.def --out $(BUILD)/signoff/tile_early

check-tile: $(TILE)/3_place.def
	python3 scripts/check_layout.py tile --def $(TILE)/3_place.def --settings flow/tile/settings.tcl \
	    $(foreach flavour,L SL R,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

# TILE CLOCK TREE
$(TILE)/4_cts.sum: $(TILE)/3_place.odb flow/tile/cts.tcl flow/common/reports.tcl $(TILE_FLOW) FORCE
	$(content_sum)
$(TILE)/4_cts.odb: $(TILE)/4_cts.sum
	$(call layout_stage,flow/tile/cts.tcl,$(TILE),4_cts)
cts-tile: $(TILE)/4_cts.odb

# TILE ROUTING
$(TILE)/5_route.sum: $(TILE)/4_cts.odb flow/tile/route.tcl flow/common/reports.tcl $(TILE_FLOW) FORCE
	$(content_sum)
$(TILE)/5_route.odb: $(TILE)/5_route.sum
	$(call layout_stage,flow/tile/route.tcl,$(TILE),5_route)
route-tile: $(TILE)/5_route.odb

# TILE FILL, PARASITICS AND GDS
$(TILE)/final.sum: $(TILE)/5_route.odb flow/tile/final.tcl flow/common/reports.tcl $(TILE_FLOW) FORCE
	$(content_sum)
$(TILE)/final.odb $(TILE)/final.def $(TILE)/final.v &: $(TILE)/final.sum
	$(call layout_stage,flow/tile/final.tcl,$(TILE),final)

$(TILE)/final_gds.sum: $(TILE)/final.def flow/common/gds.py FORCE
	$(content_sum)
$(TILE)/final.gds: $(TILE)/final_gds.sum
	$(PYTHON_EXE) flow/common/gds.py --def $(TILE)/final.def --top smu_tile --out $@ \
	    > $(TILE)/final_gds.log 2>&1 || (tail -20 $(TILE)/final_gds.log; false)
final-tile: $(TILE)/final.gds

# TILE VIEWS FOR THE TOP
# TILE_VIEW_STAGE names the database that the views are written from: the routed
# tile, or the placed one where the top has to start before routing (CI). Each
# corner's timing view is written in a session of its own, since a session with
# both corners gives the fast view the slow clock-to-output times.
TILE_VIEW_STAGE ?= final
TILE_VIEWS := $(TILE)/smu_tile.lef $(TILE)/smu_tile_ss.lib $(TILE)/smu_tile_tt.lib $(TILE)/smu_tile_ff.lib
$(TILE_VIEWS): export VIEW_STAGE = $(TILE_VIEW_STAGE)

.SECONDEXPANSION:
$(TILE)/views.sum: $$(TILE)/$$(TILE_VIEW_STAGE).odb flow/tile/views.tcl flow/common/platform.tcl FORCE
	$(content_sum)
$(TILE)/smu_tile.lef $(TILE)/smu_tile_ss.lib: export VIEW_CORNER = ss
$(TILE)/smu_tile.lef $(TILE)/smu_tile_ss.lib &: $(TILE)/views.sum
	$(call layout_stage,flow/tile/views.tcl,$(TILE),views_ss)
$(TILE)/smu_tile_ff.lib: export VIEW_CORNER = ff
$(TILE)/smu_tile_ff.lib: $(TILE)/views.sum
	$(call layout_stage,flow/tile/views.tcl,$(TILE),views_ff)
$(TILE)/smu_tile_tt.lib: export VIEW_CORNER = tt
$(TILE)/smu_tile_tt.lib: $(TILE)/views.sum
	$(call layout_stage,flow/tile/views.tcl,$(TILE),views_tt)
views-tile: $(TILE_VIEWS)

# CONSTRAINTS BY MODE
# Each sign-off mode's constraints written out against the routed level
%/final_func.sdc %/final_shift.sdc: export MODE_NAME = $(patsubst final_%.sdc,%,$(notdir $@))
$(TILE)/final_func.sdc: export MODE_SDC = constraints/smu_tile_func.sdc
$(TILE)/final_shift.sdc: export MODE_SDC = constraints/smu_tile_shift.sdc
$(TILE)/final_func.sdc $(TILE)/final_shift.sdc: $(TILE)/%.sdc: $(TILE)/final.odb flow/common/mode_sdc.tcl \
    constraints/smu_tile_shift.sdc $(TILE_SDC)
	$(call layout_stage,flow/common/mode_sdc.tcl,$(TILE),mode_$*)

# TILE HAND-OFF
# The views of the routed tile under one folder: abstract, timing views, netlist,
# parasitics, constraints of each mode, pin order and GDS.
TILE_HANDOFF := $(BUILD)/handoff/smu_tile
handoff-tile: TILE_VIEW_STAGE = final
handoff-tile: $(TILE_VIEWS) $(TILE)/final.gds $(TILE)/final_func.sdc $(TILE)/final_shift.sdc
	@rm -rf $(TILE_HANDOFF) && mkdir -p $(TILE_HANDOFF)
	cp $(TILE_VIEWS) $(TILE_HANDOFF)/
	cp $(TILE)/final.gds $(TILE_HANDOFF)/smu_tile.gds
	cp $(TILE)/final.v $(TILE_HANDOFF)/smu_tile.v
	cp $(TILE)/final.spef $(TILE_HANDOFF)/smu_tile.spef
	cp $(TILE)/final_func.sdc $(TILE_HANDOFF)/smu_tile_func.sdc
	cp $(TILE)/final_shift.sdc $(TILE_HANDOFF)/smu_tile_shift.sdc
	python3 scripts/pin_order.py $(TILE)/final.def --out $(TILE_HANDOFF)/smu_tile_pins.csv

# PICTURES
pictures: runs/smu_tile_placed.png
runs/smu_tile_placed.png: $(TILE)/3_place.def flow/common/picture.tcl
	$(call picture,$<,$@,1200)

# FUNCTION
# The locked limits, the design lists, the testbench on the RTL, the mutants and,
# since RTL freeze, coverage, at each level. The tile's bench is the top's, with
# the tile taken at one instance.
function-top:
	signoff run signoff/smu_top.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/top_function
function-tile:
	signoff run signoff/smu_tile.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/tile_function

# CONTINUOUS INTEGRATION
ci: TILE_VIEW_STAGE = 3_place
ci: function-top function-tile place-tile eq-tile check-tile early-tile

clean-tile:
	rm -rf $(TILE)

FORCE:

# THE TOP LEVEL
-include tools/top.mk

# TOP HAND-OFF
# The macro's views under one folder, as the tile's, next to the tile's own. Each
# corner's timing view is written in a session of its own.
TOP_HANDOFF := $(BUILD)/handoff/smu_top
TOP_VIEWS := $(TOP)/smu_top.lef $(TOP)/smu_top_ss.lib $(TOP)/smu_top_ff.lib
$(TOP)/abstract.sum: $(TOP)/final.odb flow/top/abstract.tcl flow/top/views.tcl flow/common/platform.tcl FORCE
	$(content_sum)
$(TOP)/smu_top.lef $(TOP)/smu_top_ss.lib: export VIEW_CORNER = ss
$(TOP)/smu_top.lef $(TOP)/smu_top_ss.lib &: $(TOP)/abstract.sum
	$(call layout_stage,flow/top/abstract.tcl,$(TOP),abstract_ss)
$(TOP)/smu_top_ff.lib: export VIEW_CORNER = ff
$(TOP)/smu_top_ff.lib: $(TOP)/abstract.sum
	$(call layout_stage,flow/top/abstract.tcl,$(TOP),abstract_ff)
$(TOP)/final_func.sdc: export MODE_SDC = constraints/smu_top_func.sdc
$(TOP)/final_shift.sdc: export MODE_SDC = constraints/smu_top_shift.sdc
$(TOP)/final_func.sdc $(TOP)/final_shift.sdc: $(TOP)/%.sdc: $(TOP)/final.odb flow/common/mode_sdc.tcl $(TOP_SDC)
	$(call layout_stage,flow/common/mode_sdc.tcl,$(TOP),mode_$*)
handoff-top: handoff-tile $(TOP_VIEWS) $(TOP)/final.gds $(TOP)/final_func.sdc $(TOP)/final_shift.sdc
	@rm -rf $(TOP_HANDOFF) && mkdir -p $(TOP_HANDOFF)
	cp $(TOP_VIEWS) $(TOP_HANDOFF)/
	cp $(TOP)/final.gds $(TOP_HANDOFF)/smu_top.gds
	cp $(TOP)/final.v $(TOP_HANDOFF)/smu_top.v
	cp $(TOP)/final.spef $(TOP_HANDOFF)/smu_top.spef
	cp $(TOP)/final_func.sdc $(TOP_HANDOFF)/smu_top_func.sdc
	cp $(TOP)/final_shift.sdc $(TOP_HANDOFF)/smu_top_shift.sdc
	python3 scripts/pin_order.py $(TOP)/final.def --out $(TOP_HANDOFF)/smu_top_pins.csv

# HAND-OFF
# Both levels' views, a check that each level's views agree on its ports and size,
# and the top's clearance from each edge, which sets the keep-out between copies.
.PHONY: handoff
handoff: handoff-top
	python3 scripts/check_views.py --top smu_tile --lef $(TILE_HANDOFF)/smu_tile.lef \
	    $(foreach corner,ss tt ff,--lib $(TILE_HANDOFF)/smu_tile_$(corner).lib) --verilog $(TILE_HANDOFF)/smu_tile.v \
	    --pins $(TILE_HANDOFF)/smu_tile_pins.csv --def $(TILE)/final.def
	python3 scripts/check_views.py --top smu_top --lef $(TOP_HANDOFF)/smu_top.lef \
	    $(foreach corner,ss ff,--lib $(TOP_HANDOFF)/smu_top_$(corner).lib) --verilog $(TOP_HANDOFF)/smu_top.v \
	    --pins $(TOP_HANDOFF)/smu_top_pins.csv --def $(TOP)/final.def
	$(PYTHON_EXE) scripts/edge_clearance.py --gds $(TOP)/final.gds --def $(TOP)/final.def \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(foreach sram,fakeram_256x128 fakeram_256x64,--macro-lef $(PLATFORM_DIR)/lef/$(sram).lef) \
	    > $(TOP_HANDOFF)/edge_clearance.txt || (cat $(TOP_HANDOFF)/edge_clearance.txt; false)
	@grep "keepout" $(TOP_HANDOFF)/edge_clearance.txt

# REGISTER FILES
# The worst slack through each read port of the weight and accumulator files and
# their share of the tile's area and power, on the routed tile with its extracted
# wires and the power of the tile's sign-off run.
.PHONY: regfile-report
REGFILE_POWER ?= $(BUILD)/signoff/smu_tile/power/instances.tsv
regfile-report: $(TILE)/final.odb
	REGFILE_BUILD=$(abspath $(BUILD)) REGFILE_TABLE=$(abspath $(TILE))/final.regfile.txt REGFILE_POWER=$(REGFILE_POWER) \
	sta -no_splash -threads $(STA_THREADS) -exit scripts/regfile_report.tcl > $(TILE)/regfile.log 2>&1 \
	    || (tail -20 $(TILE)/regfile.log; false)
	@grep "^figure:" $(TILE)/regfile.log

# POWER BREAKDOWN
# Power of each level by unit and by cell class, gate-open shares and the issue
# broadcast, from the netlist, power table and activity of its sign-off run.
.PHONY: power-breakdown
POWER_OUT := $(BUILD)/power
power-breakdown:
	@mkdir -p $(POWER_OUT)
	python3 scripts/power_breakdown.py --level smu_tile --signoff $(BUILD)/signoff/smu_tile \
	    --netlist $(BUILD)/smu_tile/final.v --limits signoff/smu_tile.limits.toml --out $(POWER_OUT)/smu_tile.txt
	python3 scripts/power_breakdown.py --level smu_top --signoff $(BUILD)/signoff/smu_top \
	    --netlist $(BUILD)/smu_top/final.v --limits signoff/smu_top.limits.toml \
	    --tile-report $(BUILD)/signoff/smu_tile/report.json --out $(POWER_OUT)/smu_top.txt

# POWER ESTIMATE
# A stage's database at the typical corner with the workload activity of the last
# sign-off run, to judge a change before routing. Cells that the stage added or
# renamed since that run take the activity that the timer propagates. It counts
# the level's own cells; the SRAMs' and tiles' power come from the sign-off.
.PHONY: power-estimate-tile power-estimate-top
POWER_STAGE ?= 4_cts
power-estimate-tile power-estimate-top: export POWER_STAGE := $(POWER_STAGE)
power-estimate-tile: export POWER_ACTIVITY = $(abspath $(BUILD))/signoff/smu_tile/activity/activity.tcl
power-estimate-top: export POWER_ACTIVITY = $(abspath $(BUILD))/signoff/smu_top/activity/activity.tcl
power-estimate-top: export TILE_LIB_TYPICAL = $(abspath $(BUILD))/smu_tile/smu_tile_tt.lib
power-estimate-tile:
	$(call layout_stage,scripts/power_estimate.tcl,$(TILE),$(POWER_STAGE)_power)
	@grep -A10 "^Group" $(TILE)/$(POWER_STAGE).power.txt
power-estimate-top:
	$(call layout_stage,scripts/power_estimate.tcl,$(BUILD)/smu_top,$(POWER_STAGE)_power)
	@grep -A10 "^Group" $(BUILD)/smu_top/$(POWER_STAGE).power.txt

# SUPPLY POINTS
# The top's sign-off configuration carries the feed points that its grid stage
# writes. make supply-points copies them in, and the sign-off stops while they
# differ.
.PHONY: supply-points check-supply-points
supply-points: $(TOP)/2_2_grid.odb
	python3 scripts/supply_points.py $(TOP)/2_2_supply_points.txt signoff/smu_top.toml --write
check-supply-points: $(TOP)/2_2_grid.odb
	python3 scripts/supply_points.py $(TOP)/2_2_supply_points.txt signoff/smu_top.toml

# OWN SIMULATIONS IN CI
# Last, since the scan shift reads the placed netlists of both levels.
ci: reset-sim lane-sim scan-sim

# The chains are stitched again once the clock tree stands, so sign-off shifts
# through the routed netlists.
.PHONY: scan-sim-routed
scan-sim-routed:
	$(MAKE) scan-sim SCAN_TILE_NETLIST=$(BUILD)/smu_tile/final.v SCAN_TOP_NETLIST=$(BUILD)/smu_top/final.v

# FLAT TIMING AND CLOCK FIGURES
# Both levels at once, the tiles from their own netlist and parasitics, in OpenSTA.
# One corner and mode a session. Every session runs, and the target fails after
# the last one when any of them failed.
.PHONY: flat-timing clock-figures
FLAT_OUT ?= $(BUILD)/flat
STA_THREADS ?= 3
FLAT_UNANNOTATED_LIMIT ?= 10
CLOCK_INSERTION_LIMIT ?= 595
CLOCK_SKEW_LIMIT ?= 100
FLAT_SESSIONS := ss_func ss_shift ff_func ff_shift
flat_session = FLAT_BUILD=$(abspath $(BUILD)) FLAT_OUT=$(abspath $(FLAT_OUT)) FLAT_CORNER=$(1) FLAT_MODE=$(2) \
    FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) \
    CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) sta -no_splash -threads $(STA_THREADS) -exit $(3) > $(FLAT_OUT)/$(4).log 2>&1

flat-timing:
	@mkdir -p $(FLAT_OUT)
	@failed=""; \
	for session in $(FLAT_SESSIONS); do \
	    rm -f $(FLAT_OUT)/flat_timing_$$session.txt; \
	    $(call flat_session,$${session%_*},$${session#*_},scripts/flat_timing.tcl,flat_timing_$$session) \
	        || failed="$$failed $$session"; \
	    grep -h "^figure:\|^flat:\|^flat timing:\|^Error" $(FLAT_OUT)/flat_timing_$$session.log; \
	done; \
	for session in $(FLAT_SESSIONS); do \
	    cat $(FLAT_OUT)/flat_timing_$$session.txt 2> /dev/null; \
	done > $(FLAT_OUT)/flat_timing.txt; \
	test -z "$$failed" || { echo "flat timing failed in:$$failed"; false; }

clock-figures:
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_OUT)/clock_figures.txt
	@$(call flat_session,ss,func,scripts/clock_figures.tcl,clock_figures) \
	    || { grep -h "^figure:\|^flat:\|^clock figures:\|^Error" $(FLAT_OUT)/clock_figures.log; false; }
	@grep -h "^figure:\|^flat:" $(FLAT_OUT)/clock_figures.log

# PORT TIMING
# The clock arrival that the top's port budgets count from, at each corner in a
# session of its own, and the latest input and earliest change at the pins that
# follow from each input's budget.
.PHONY: port-timing
PORT_TIMING := $(TOP)/port_timing_ss.txt $(TOP)/port_timing_ff.txt
$(PORT_TIMING): export PORT_CORNER = $(patsubst port_timing_%.txt,%,$(notdir $@))
$(PORT_TIMING): $(TOP)/final.odb FORCE
	@rm -f $@
	$(call layout_stage,scripts/port_timing.tcl,$(TOP),$(basename $(notdir $@)))
port-timing: $(PORT_TIMING)
	@cat $(PORT_TIMING)

# HOLD CELLS
# The hold repair's cells of each routed level, by the class of the ends that they
# delay.
.PHONY: hold-cells
hold-cells: $(TILE)/final.odb $(TOP)/final.odb
	$(call layout_stage,scripts/hold_cells.tcl,$(TILE),hold_cells)
	$(call layout_stage,scripts/hold_cells.tcl,$(TOP),hold_cells)
	@grep -H total $(TILE)/final.hold_cells.txt $(TOP)/final.hold_cells.txt

# DRC DRAWS
# The sign-off's DRC checks a sample of each die's windows a run. Further draws on
# each level, one seed to a folder, and how much of each die the runs have seen
# together, the whole run's first. A draw that has its report is not run again,
# so a longer seed list only adds draws; make -j runs them side by side, and
# DRC_CORES (default: every core) keeps each draw to its share of the machine.
DRC_SEEDS ?= 1 2 3 4
DRC_LEVELS ?= smu_tile smu_top
DRC_CORES ?=
define drc_draw
$(BUILD)/signoff/$(1)_drc_seed$(2)/report.json:
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/$(1).toml --only drc --seed $(2) $(if $(DRC_CORES),-j $(DRC_CORES)) --out $(BUILD)/signoff/$(1)_drc_seed$(2) \
	    > $(BUILD)/signoff/$(1)_drc_seed$(2).log 2>&1 || (tail -5 $(BUILD)/signoff/$(1)_drc_seed$(2).log; false)
	@tail -1 $(BUILD)/signoff/$(1)_drc_seed$(2).log
endef
$(foreach level,$(DRC_LEVELS),$(foreach seed,$(DRC_SEEDS),$(eval $(call drc_draw,$(level),$(seed)))))
# At the top, the windows are counted by what lies under them as well.
DRC_FLOORPLAN_smu_top := --def $(TOP)/final.def --lef $(TILE)/smu_tile.lef \
    --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
.PHONY: drc-draws
drc-draws: $(foreach level,$(DRC_LEVELS),$(foreach seed,$(DRC_SEEDS),$(BUILD)/signoff/$(level)_drc_seed$(seed)/report.json))
	$(foreach level,$(DRC_LEVELS),$(PYTHON_EXE) scripts/drc_windows.py $(BUILD)/signoff/$(level) \
	    $(foreach seed,$(DRC_SEEDS),$(BUILD)/signoff/$(level)_drc_seed$(seed)) $(DRC_FLOORPLAN_$(level)) &&) true

# SIGN-OFF
# Every level from its sources to GDS, the sign-off command on each, then our own
# checks. Each step runs even when an earlier one fails, and the target fails at
# the end if any did. Both sign-off runs write their figures to runs/signoff.csv.
.PHONY: signoff
signoff:
	@failed=""; \
	$(MAKE) final-tile views-tile final-top || failed="$$failed layout"; \
	signoff run signoff/smu_tile.toml --record || failed="$$failed smu_tile"; \
	{ $(MAKE) check-supply-points && signoff run signoff/smu_top.toml --record; } || failed="$$failed smu_top"; \
	for step in check-tile check-top flat-timing clock-figures port-timing hold-cells regfile-report power-breakdown \
	    reset-sim lane-sim scan-sim-routed handoff; do \
	    $(MAKE) $$step || failed="$$failed $$step"; \
	done; \
	test -z "$$failed" || { echo "signoff: failed in:$$failed"; false; }
