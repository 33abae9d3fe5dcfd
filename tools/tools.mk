GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad

SYNTH_THREADS ?= 4
LAYOUT_THREADS ?= 8
EQ_THREADS ?= 4
EQ_WALL_SECONDS ?= 1200

export GATESYN_CACHE ?= $(abspath $(BUILD))/gatesyn_cache
export EDA_NO_STAMP = 1

comma := ,

# SLOW CORNER LIBRARIES
ASAP7_LIB = $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS = $(foreach flavour,LVT SLVT RVT, \
    $(ASAP7_LIB)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
    $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz)

# SYNTHESIS
# $(call synthesize,top,folder,sdc,rtl,kept modules,black boxes)
define synthesize
	@mkdir -p $(2) $(GATESYN_CACHE)
	SYNTH_TOP=$(1) SYNTH_DIR=$(2) SYNTH_SDC=$(3) SYNTH_RTL="$(4)" SYNTH_KEEP="$(5)" \
	SYNTH_BLACKBOXES="$(6)" SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_THREADS=$(SYNTH_THREADS) \
	$(GATESYN) tools/synth.tcl > $(2)/1_synth.log 2>&1 || (tail -20 $(2)/1_synth.log; false)
	@grep -h "FLOW-040" $(2)/1_synth.log
endef

# LAYOUT STAGES
# $(call layout_stage,script,results folder,log name). A stage fails on an error of
# the tool, and on a constraint that names nothing.
define layout_stage
	@mkdir -p $(2)
	RESULTS_DIR=$(2) ROUTER_HOOKS=$(abspath tools/router_hooks.tcl) \
	$(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit $(1) \
	    > $(2)/$(3).log 2>&1 || (tail -20 $(2)/$(3).log; false)
	@if grep -E "\[WARNING STA-[0-9]+\] .*(not found|does nothing)" $(2)/$(3).log; then \
	    echo "$(3): a constraint names nothing"; false; fi
endef

# PICTURES
# $(call picture,def,png,width in pixels)
define picture
	@mkdir -p $(dir $(2)) $(BUILD)/pictures && rm -f $(2)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_WIDTH=$(3) \
	$(OPENROAD) -no_splash -gui -exit flow/common/picture.tcl > $(BUILD)/pictures/$(notdir $(2)).log 2>&1
	@test -s $(2)
endef

# EQUIVALENCE
# $(call equivalence,top,rtl,placed netlist,synthesis stages,folder). The check runs
# in the real folder behind the build link, since it refuses a path through a link,
# with its inputs one folder below. The scan outputs come off both designs, and the
# scan enable is held low.
define equivalence
	@rm -rf $(5) && mkdir -p $(5)/in
	$(GATESYN) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	    -o $(5)/in/reference.v $(2) > $(5)/reference.log 2>&1 || (tail -20 $(5)/reference.log; false)
	python3 tools/eq_netlist.py $(3) $(5)/in/netlist.v
	cp -r $(4) $(5)/in/stages
	@printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/reference.v', 'in/reference.v.boxes']" \
	    "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	    "verilog_design1_top: '$(1)'" \
	    "verilog_design2_top: '$(1)'" \
	    "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk']" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "threads: $(EQ_THREADS)" \
	    "budget_wall_s: $(EQ_WALL_SECONDS)" \
	    "report_json: report.json" > $(5)/job.yaml
	cd $$(realpath $(5)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -2 eqcheck.log; exit $$status
endef
