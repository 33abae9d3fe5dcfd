.PHONY: reset-sim lane-sim interface-probes scan-sim scan-sim-tile scan-sim-top

POPPY ?= poppy
SIM_BUILD ?= $(BUILD)/sim
SIM_SECONDS ?= 600

# $(call simulate,file list,top,log,pass line,more options). The run fails on the
# simulator's exit status, on a time-out and on a log without the pass line.
define simulate
	timeout $(SIM_SECONDS) $(POPPY) sim -f $(1) --top $(2) $(5) > $(3) 2>&1; status=$$?; \
	grep -E "^(ERROR|FATAL)" $(3) | head -20; grep -E "^(chain|RESET SIM|SCAN SHIFT|LANE SIM)" $(3); \
	if [ $$status -ne 0 ] || ! grep -q "^$(4)" $(3); then echo "$(2): failed with status $$status, see $(3)"; false; fi
endef

# FOUR-STATE RESET SIMULATION
# The RTL starts unknown, both resets are held and released, and two one-step waves run.
RESET_SIM := $(SIM_BUILD)/reset
RESET_SIM_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/smu_top.json"))["files"]))') \
    $(wildcard tb/models/*.v tests/models/*.v) tests/reset/smu_reset_tb.sv

reset-sim:
	@mkdir -p $(RESET_SIM)
	@printf '%s\n' $(RESET_SIM_FILES) > $(RESET_SIM)/files.f
	@$(call simulate,$(RESET_SIM)/files.f,smu_reset_tb,$(RESET_SIM)/reset.log,RESET SIM PASS,)

# LANE ARITHMETIC
# One lane's RTL against the signed dot product, every byte pair in every term.
LANE_SIM := $(SIM_BUILD)/lane
LANE_SIM_FILES := rtl/smu_clock_gate.sv $(wildcard rtl/smu_lane*.sv) tb/models/ICGx1_ASAP7_75t_L.v tests/lane/smu_lane_tb.sv

lane-sim:
	@mkdir -p $(LANE_SIM)
	@printf '%s\n' $(LANE_SIM_FILES) > $(LANE_SIM)/files.f
	@$(call simulate,$(LANE_SIM)/files.f,smu_lane_tb,$(LANE_SIM)/lane.log,LANE SIM PASS,)

# INTERFACE PROBES
# Directed runs of the top's RTL that print the edges behind the interface
# specification's timing statements; they judge nothing but that they ran to the end.
PROBE_SIM := $(SIM_BUILD)/probes
PROBES := smu_probe_status smu_probe_apb_reset

interface-probes:
	@mkdir -p $(PROBE_SIM)
	@for probe in $(PROBES); do \
	    printf '%s\n' $(filter-out tests/reset/%,$(RESET_SIM_FILES)) tests/cases/interface/$$probe.sv > $(PROBE_SIM)/$$probe.f; \
	    $(call simulate,$(PROBE_SIM)/$$probe.f,$$probe,$(PROBE_SIM)/$$probe.log,INTERFACE PROBE DONE,) || exit 1; \
	    grep -v "^INTERFACE PROBE DONE" $(PROBE_SIM)/$$probe.log | grep -E "edge|cycles"; \
	done

# SCAN SHIFT SIMULATION
# The placed netlists of both levels, with the kit's cell models. The clock gates and
# the SRAMs take the testbench's models, so the kit's clock gates are left out.
SCAN_SIM := $(SIM_BUILD)/scan
SCAN_TILE_NETLIST ?= $(BUILD)/smu_tile/3_place.v
SCAN_TOP_NETLIST ?= $(BUILD)/smu_top/3_place.v
SCAN_KIT_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
SCAN_CHAINS = python3 scripts/scan_shift.py $(1) --tile $(SCAN_TILE_NETLIST) --top $(SCAN_TOP_NETLIST) \
    --kit-models $(SCAN_KIT_MODELS) --skip-model ICGx1_ASAP7_75t_L --skip-model ICGx5_ASAP7_75t_L \
    --models $(SCAN_SIM)/$(1)_cells.v --chains $(SCAN_SIM)/$(1)_chains.hex

scan-sim: scan-sim-tile scan-sim-top

scan-sim-tile:
	@mkdir -p $(SCAN_SIM)
	@test -s $(SCAN_TILE_NETLIST) || (echo "scan-sim: no $(SCAN_TILE_NETLIST), place the tile first"; false)
	@$(call SCAN_CHAINS,tile) > $(SCAN_SIM)/tile_chains.txt || (cat $(SCAN_SIM)/tile_chains.txt; false)
	@grep "trace:" $(SCAN_SIM)/tile_chains.txt || true
	@printf '%s\n' $(SCAN_SIM)/tile_cells.v tb/models/ICGx1_ASAP7_75t_L.v $(SCAN_TILE_NETLIST) \
	    tests/scan/scan_shift_check.sv tests/scan/smu_tile_scan_tb.sv > $(SCAN_SIM)/tile_files.f
	@$(call simulate,$(SCAN_SIM)/tile_files.f,smu_tile_scan_tb,$(SCAN_SIM)/tile.log,SCAN SHIFT PASS, \
	    -nospecify +chains=$(SCAN_SIM)/tile_chains.hex)

scan-sim-top:
	@mkdir -p $(SCAN_SIM)
	@test -s $(SCAN_TILE_NETLIST) || (echo "scan-sim: no $(SCAN_TILE_NETLIST), place the tile first"; false)
	@test -s $(SCAN_TOP_NETLIST) || (echo "scan-sim: no $(SCAN_TOP_NETLIST), place the top first"; false)
	@$(call SCAN_CHAINS,top) > $(SCAN_SIM)/top_chains.txt || (cat $(SCAN_SIM)/top_chains.txt; false)
	@grep "trace:" $(SCAN_SIM)/top_chains.txt || true
	@printf '%s\n' $(SCAN_SIM)/top_cells.v $(wildcard tb/models/*.v tests/models/*.v) $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST) \
	    tests/scan/scan_shift_check.sv tests/scan/smu_top_scan_tb.sv > $(SCAN_SIM)/top_files.f
	@$(call simulate,$(SCAN_SIM)/top_files.f,smu_top_scan_tb,$(SCAN_SIM)/top.log,SCAN SHIFT PASS, \
	    -nospecify +chains=$(SCAN_SIM)/top_chains.hex)
