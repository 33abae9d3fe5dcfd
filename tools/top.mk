.PHONY: synth-top floorplan-top place-top cts-top route-top final-top check-top early-top clean-top

TOP := $(BUILD)/smu_top

# TILE VIEWS
# The top takes the hardened tile by its abstract and its slow timing view, which
# make builds first, so that a clean build synthesizes the top as a later one does.
TOP_TILE_LEF ?= $(BUILD)/smu_tile/smu_tile.lef
TOP_TILE_LIB ?= $(BUILD)/smu_tile/smu_tile_ss.lib
TOP_SRAM_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# TOP SOURCES
# Every file of the top's design list but those that only the tile uses
json_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
TOP_ALL_RTL := $(call json_files,designs/smu_top.json)
TOP_TILE_ONLY := $(filter-out rtl/smu_pkg.sv rtl/smu_clock_gate.sv,$(call json_files,designs/smu_tile.json))
TOP_RTL := $(filter-out $(TOP_TILE_ONLY),$(TOP_ALL_RTL))
TOP_BOXES :=
TOP_SYNTH_LIBS := $(SLOW_LIBS) $(TOP_SRAM_LIBS) $(TOP_TILE_LIB)
TOP_SDC := constraints/smu_top_flow.sdc constraints/smu_top_func.sdc constraints/smu_top_shift.sdc \
    constraints/smu_top_common.sdc
TOP_FLOW := flow/top/settings.tcl flow/top/views.tcl flow/common/platform.tcl $(TOP_SDC)
TOP_LAYOUT_VIEWS := $(TOP_TILE_LEF) $(TOP_TILE_LIB)

# Stages of the top read the tile's views from these variables
$(TOP)/%: export TILE_LEF = $(abspath $(TOP_TILE_LEF))
$(TOP)/%: export TILE_LIB_SLOW = $(abspath $(TOP_TILE_LIB))

# TOP SYNTHESIS
$(TOP)/1_synth.sum: $(TOP_RTL) tools/synth.tcl tools/top.mk $(TOP_SDC) $(TOP_TILE_LIB) FORCE
	$(content_sum)
$(TOP)/1_synth.v: $(TOP)/1_synth.sum
	@mkdir -p $(TOP) $(GATESYN_CACHE)
	SYNTH_TOP=smu_top SYNTH_DIR=$(TOP) SYNTH_SDC=constraints/smu_top_func.sdc SYNTH_RTL="$(TOP_RTL)" \
	SYNTH_KEEP="" SYNTH_BLACKBOXES="$(TOP_BOXES)" SYNTH_LIBS="$(TOP_SYNTH_LIBS)" SYNTH_THREADS=$(SYNTH_THREADS) \
	$(GATESYN) tools/synth.tcl > $(TOP)/1_synth.log 2>&1 || (tail -20 $(TOP)/1_synth.log; false)
	@grep -h "FLOW-040" $(TOP)/1_synth.log
synth-top: $(TOP)/1_synth.v

# TOP FLOORPLAN, GRID AND SCAN SWAP
$(TOP)/2_1_floorplan.sum: $(TOP)/1_synth.v $(TOP_LAYOUT_VIEWS) flow/top/floorplan.tcl $(TOP_FLOW) FORCE
	$(content_sum)
$(TOP)/2_1_floorplan.odb: $(TOP)/2_1_floorplan.sum
	$(call layout_stage,flow/top/floorplan.tcl,$(TOP),2_1_floorplan)

$(TOP)/2_2_grid.sum: $(TOP)/2_1_floorplan.odb flow/top/pdn.tcl $(TOP_FLOW) FORCE
	$(content_sum)
$(TOP)/2_2_grid.odb: $(TOP)/2_2_grid.sum
	$(call layout_stage,flow/top/pdn.tcl,$(TOP),2_2_grid)

$(TOP)/2_3_scan.sum: $(TOP)/2_2_grid.odb flow/top/scan.tcl flow/common/scan.tcl $(TOP_FLOW) FORCE
	$(content_sum)
$(TOP)/2_3_scan.odb: $(TOP)/2_3_scan.sum
	$(call layout_stage,flow/top/scan.tcl,$(TOP),2_3_scan)
floorplan-top: $(TOP)/2_3_scan.odb

# TOP IR ESTIMATE
# OpenROAD's solver on the grid stage's database, a design-time estimate outside
# the flow and the sign-off
.PHONY: ir-estimate-top
$(TOP)/2_2_ir_estimate.sum: $(TOP)/2_2_grid.odb $(TOP_LAYOUT_VIEWS) flow/top/ir_estimate.tcl $(TOP_FLOW) FORCE
	$(content_sum)
$(TOP)/2_2_ir_estimate.txt: $(TOP)/2_2_ir_estimate.sum
	$(call layout_stage,flow/top/ir_estimate.tcl,$(TOP),2_2_ir_estimate)
ir-estimate-top: $(TOP)/2_2_ir_estimate.txt
	@sed 's/^/figure: /' $<

# TOP PLACEMENT
$(TOP)/3_1_global.sum: $(TOP)/2_3_scan.odb $(TOP_LAYOUT_VIEWS) flow/top/global_place.tcl flow/top/scan_chains.tcl flow/common/scan.tcl \
    $(TOP_FLOW) FORCE
	$(content_sum)
$(TOP)/3_1_global.odb: $(TOP)/3_1_global.sum
	$(call layout_stage,flow/top/global_place.tcl,$(TOP),3_1_global)

$(TOP)/3_place.sum: $(TOP)/3_1_global.odb $(TOP_LAYOUT_VIEWS) flow/top/place.tcl $(TOP_FLOW) FORCE
	$(content_sum)
$(TOP)/3_place.odb $(TOP)/3_place.def $(TOP)/3_place.v &: $(TOP)/3_place.sum
	$(call layout_stage,flow/top/place.tcl,$(TOP),3_place)
place-top: $(TOP)/3_place.def

# TOP VIEWS FROM THE TREE ON
# The tree and the routing time hold at the fast corner too. The tile's timing views
# must be those of its own tree, whose insertion the top's tree balances.
TOP_TILE_LIB_FAST ?= $(BUILD)/smu_tile/smu_tile_ff.lib
TOP_TILE_GDS ?= $(BUILD)/smu_tile/final.gds
TOP_LATE_VIEWS := $(TOP_LAYOUT_VIEWS) $(TOP_TILE_LIB_FAST)
TOP_LATE_FLOW := $(TOP_FLOW) flow/top/clock.tcl flow/top/checks.tcl flow/common/checks.tcl flow/common/reports.tcl
$(TOP)/%: export TILE_LIB_FAST = $(abspath $(TOP_TILE_LIB_FAST))

# TOP CLOCK TREE
$(TOP)/4_cts.sum: $(TOP)/3_place.odb $(TOP_LATE_VIEWS) flow/top/cts.tcl $(TOP_LATE_FLOW) FORCE
	$(content_sum)
$(TOP)/4_cts.odb: $(TOP)/4_cts.sum
	$(call layout_stage,flow/top/cts.tcl,$(TOP),4_cts)
cts-top: $(TOP)/4_cts.odb

# TOP ROUTING
$(TOP)/5_route.sum: $(TOP)/4_cts.odb $(TOP_LATE_VIEWS) flow/top/route.tcl $(TOP_LATE_FLOW) FORCE
	$(content_sum)
$(TOP)/5_route.odb: $(TOP)/5_route.sum
	$(call layout_stage,flow/top/route.tcl,$(TOP),5_route)
route-top: $(TOP)/5_route.odb

# TOP ECO ON THE ROUTED DATABASE
$(TOP)/5_1_eco.sum: $(TOP)/5_route.odb $(TOP_LATE_VIEWS) flow/top/eco.tcl $(TOP_LATE_FLOW) FORCE
	$(content_sum)
$(TOP)/5_1_eco.odb: $(TOP)/5_1_eco.sum
	$(call layout_stage,flow/top/eco.tcl,$(TOP),5_1_eco)
eco-top: $(TOP)/5_1_eco.odb

# TOP FILL, PARASITICS AND GDS
$(TOP)/final.sum: $(TOP)/5_1_eco.odb $(TOP_LATE_VIEWS) flow/top/final.tcl $(TOP_LATE_FLOW) FORCE
	$(content_sum)
$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v &: $(TOP)/final.sum
	$(call layout_stage,flow/top/final.tcl,$(TOP),final)

# The kit ships its SRAMs without a layout, as its own flow does.
TOP_SRAMS := fakeram_256x128 fakeram_256x64
$(TOP)/final_gds.sum: $(TOP)/final.def $(TOP_TILE_LEF) $(TOP_TILE_GDS) flow/common/gds.py FORCE
	$(content_sum)
$(TOP)/final.gds: $(TOP)/final_gds.sum
	$(PYTHON_EXE) flow/common/gds.py --def $(TOP)/final.def --top smu_top --out $@ \
	    $(foreach sram,$(TOP_SRAMS),--macro-lef $(PLATFORM_DIR)/lef/$(sram).lef --no-layout $(sram)) \
	    --macro-lef $(TOP_TILE_LEF) --block smu_tile=$(TOP_TILE_GDS) \
	    > $(TOP)/final_gds.log 2>&1 || (tail -20 $(TOP)/final_gds.log; false)
final-top: $(TOP)/final.gds

# TOP CHECKS
TOP_CHECK_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
    asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef) $(TOP_TILE_LEF)
check-top: $(TOP)/3_place.def
	python3 scripts/check_layout.py top --def $(TOP)/3_place.def --settings flow/top/settings.tcl \
	    $(addprefix --lef ,$(TOP_CHECK_LEFS))

# TOP PICTURE
pictures: runs/smu_top_placed.png
runs/smu_top_placed.png: $(TOP)/3_place.def $(TOP_TILE_LEF) flow/top/picture.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=1400 \
	TILE_LEF=$(abspath $(TOP_TILE_LEF)) $(OPENROAD) -no_splash -gui -exit flow/top/picture.tcl > $(TOP)/picture.log 2>&1
	@test -s $@

pictures: runs/smu_top_routed.png
runs/smu_top_routed.png: $(TOP)/final.def $(TOP_TILE_LEF) flow/top/picture.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=1400 \
	TILE_LEF=$(abspath $(TOP_TILE_LEF)) $(OPENROAD) -no_splash -gui -exit flow/top/picture.tcl > $(TOP)/picture_routed.log 2>&1
	@test -s $@

clean-top:
	rm -rf $(TOP)

# CONTINUOUS INTEGRATION
ci: place-top check-top early-top

early-top: $(TOP)/3_place.def views-tile
	signoff run signoff/smu_top.toml --early $(TOP)/3_place.def --out $(BUILD)/signoff/top_early
