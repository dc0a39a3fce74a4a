DESIGN    := gladstone_pme
REVISION  ?= base
THREADS   ?= 8
# Rounds of the detailed router. Route-2 gained less with each round after the fifth and still had 8,623
# violations after round 8, and route-3's round 9 took 30 minutes for 13% fewer, so a build stops after
# round 8 unless told otherwise.
ROUTE_ITERATIONS ?= 8
# The database that the finish stage starts from: the route-repair stage (5_2_repair), which fixes a few clock
# leaves, sizes the worst paths and adds hold cells on the routed database, then routes the changed nets alone
# against every other net's wires (runs/route_repair.rst). FINISH_FROM=5_route leaves it out.
FINISH_FROM ?= 5_2_repair
BUILD     := build/flow

PYTHON    ?= python3
YOSYS     ?= yosys
OPENROAD  ?= openroad -no_init -no_splash -exit
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk

SC_DIR    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM      := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
TECH_LEF  := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
SC_LEF    := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
LIB_SLOW  := $(SC_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_FAST  := $(SC_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAM_LEF  := $(BUILD)/views/$(SRAM).lef
SRAM_LIB  := $(BUILD)/views/$(SRAM).lib

# rtl: the sources that design.json names, else every file in rtl/
ifneq ($(wildcard design.json),)
RTL_FILES    := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))')
RTL_DEFINES  := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json")).get("defines") or []))')
else
RTL_FILES    := $(sort $(wildcard rtl/*.sv))
RTL_INCLUDES :=
RTL_DEFINES  :=
endif

CLK_PERIOD_NS := 13.333
DONT_USE := sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* \
            sky130_fd_sc_hd__df[bs]bp_* sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfxbp_* \
            sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*

SDC_FUNC  := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
SDC_ALL   := constraints/func.sdc constraints/shift.sdc constraints/common.sdc constraints/interfaces.sdc constraints/scan.sdc
PIN_FILE  := constraints/pins_$(REVISION).txt

export DESIGN REVISION THREADS ROUTE_ITERATIONS FINISH_FROM BUILD FLOW_HOME PDK_ROOT SRAM TECH_LEF SC_LEF LIB_SLOW LIB_FAST SRAM_LEF SRAM_LIB
export RTL_FILES RTL_INCLUDES RTL_DEFINES CLK_PERIOD_NS DONT_USE SDC_FUNC SDC_SHIFT PIN_FILE

STAMP := scripts/stamp.sh
# run LOG COMMAND: log to a file, and show its tail when the step fails
run = mkdir -p $(BUILD)/logs $(BUILD)/reports && { $(2) > $(BUILD)/logs/$(1).log 2>&1 || { tail -n 30 $(BUILD)/logs/$(1).log; exit 1; }; }

SHELL := /bin/bash
.PHONY: all synth floorplan place cts route final picture report ci ci-place fpcheck power-sources clean-flow FORCE
.DELETE_ON_ERROR:

all: place report

# sram views
$(SRAM_LEF) $(SRAM_LIB) &: scripts/sram_views.py
	$(PYTHON) scripts/sram_views.py $(SRAM_DIR)/lef/$(SRAM).lef $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib $(SRAM_LEF) $(SRAM_LIB)

# synthesis
synth: $(BUILD)/1_synth.v

$(BUILD)/stamps/synth: $(SRAM_LIB) FORCE
	@$(STAMP) $@ flow/synth.tcl $(RTL_FILES) $(SRAM_LIB) "$(DONT_USE)" "$(CLK_PERIOD_NS)" "$(RTL_DEFINES)"

$(BUILD)/1_synth.v: $(BUILD)/stamps/synth
	$(call run,1_synth,$(YOSYS) -c flow/synth.tcl)
	cat $(BUILD)/reports/synth_cells.txt

# floorplan: outline and macros, pins, taps and grid, scan flops
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/stamps/2_1_floorplan: $(BUILD)/1_synth.v $(SRAM_LEF) FORCE
	@$(STAMP) $@ flow/config.tcl flow/floorplan.tcl flow/scan.tcl $(BUILD)/1_synth.v $(SRAM_LEF)

$(BUILD)/2_1_floorplan.odb: $(BUILD)/stamps/2_1_floorplan
	$(call run,2_1_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/stamps/2_2_io: $(BUILD)/2_1_floorplan.odb FORCE
	@$(STAMP) $@ flow/config.tcl flow/io.tcl $(BUILD)/2_1_floorplan.odb $(PIN_FILE) "$(REVISION)"

$(BUILD)/2_2_io.odb: $(BUILD)/stamps/2_2_io
	$(call run,2_2_io,$(OPENROAD) flow/io.tcl)

$(BUILD)/stamps/2_3_pdn: $(BUILD)/2_2_io.odb FORCE
	@$(STAMP) $@ flow/config.tcl flow/pdn.tcl $(BUILD)/2_2_io.odb

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/2_3_pdn
	$(call run,2_3_pdn,$(OPENROAD) flow/pdn.tcl)

# placement
place: $(BUILD)/3_place.odb

$(BUILD)/stamps/3_1_gpl: $(BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ flow/config.tcl flow/place.tcl flow/scan.tcl flow/fanout.tcl $(BUILD)/2_floorplan.odb $(SDC_ALL)

$(BUILD)/3_1_gpl.odb: $(BUILD)/stamps/3_1_gpl
	$(call run,3_1_gpl,PLACE_PHASE=global $(OPENROAD) flow/place.tcl)

$(BUILD)/stamps/3_place: $(BUILD)/3_1_gpl.odb FORCE
	@$(STAMP) $@ flow/config.tcl flow/place.tcl flow/scan.tcl flow/fanout.tcl $(BUILD)/3_1_gpl.odb $(SDC_ALL)

$(BUILD)/3_place.odb: $(BUILD)/stamps/3_place
	$(call run,3_place,PLACE_PHASE=detail $(OPENROAD) flow/place.tcl)

# clock trees, with setup and hold repair
cts: $(BUILD)/4_cts.odb

$(BUILD)/stamps/4_cts: $(BUILD)/3_place.odb FORCE
	@$(STAMP) $@ flow/config.tcl flow/timing.tcl flow/cts.tcl flow/fanout.tcl $(BUILD)/3_place.odb $(SDC_ALL)

$(BUILD)/4_cts.odb: $(BUILD)/stamps/4_cts
	$(call run,4_cts,$(OPENROAD) flow/cts.tcl)
	cat $(BUILD)/reports/4_cts_summary.txt

# routing: global route and antennas, then detailed route
route: $(BUILD)/5_route.odb

$(BUILD)/stamps/5_1_grt: $(BUILD)/4_cts.odb FORCE
	@$(STAMP) $@ flow/config.tcl flow/timing.tcl flow/global_route.tcl $(BUILD)/4_cts.odb $(SDC_ALL)

$(BUILD)/5_1_grt.odb: $(BUILD)/stamps/5_1_grt
	$(call run,5_1_grt,$(OPENROAD) flow/global_route.tcl)
	cat $(BUILD)/reports/5_1_grt_summary.txt
	grep -a -A8 'Resource        Demand' $(BUILD)/logs/5_1_grt.log | tee $(BUILD)/reports/5_1_grt_overflow.txt

$(BUILD)/stamps/5_route: $(BUILD)/5_1_grt.odb FORCE
	@$(STAMP) $@ flow/config.tcl flow/timing.tcl flow/detail_route.tcl $(BUILD)/5_1_grt.odb $(SDC_ALL) \
	  rounds=$(ROUTE_ITERATIONS)

# The global router's reroute after diode insertion can stop with GRT-0183 (heap underflow), a known fault of
# its incremental 3D maze routing (runs/route_first_pass.rst). The stage then runs again with jumpers alone.
$(BUILD)/5_route.odb: $(BUILD)/stamps/5_route
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(OPENROAD) flow/detail_route.tcl > $(BUILD)/logs/5_route.log 2>&1 || \
	{ grep -q 'GRT-0183' $(BUILD)/logs/5_route.log && mv $(BUILD)/logs/5_route.log $(BUILD)/logs/5_route_diodes.log && \
	  echo "detailed route: GRT-0183 after diode insertion, again with jumpers alone" && \
	  ANTENNA_JUMPERS=1 $(OPENROAD) flow/detail_route.tcl > $(BUILD)/logs/5_route.log 2>&1; } || \
	{ tail -n 30 $(BUILD)/logs/5_route.log; exit 1; }
	cat $(BUILD)/reports/5_route_summary.txt

# repair on the routed database: sizing and hold buffers on extracted parasitics, the changed nets routed again
$(BUILD)/stamps/5_2_repair_grt: $(BUILD)/5_route.odb FORCE
	@$(STAMP) $@ flow/config.tcl flow/timing.tcl flow/route_repair.tcl flow/repair.tcl $(BUILD)/5_route.odb $(BUILD)/5_route.spef \
	  $(SDC_ALL)

$(BUILD)/5_2_repair_grt.odb $(BUILD)/5_2_repair_grt.def $(BUILD)/5_2_repair_nets.txt &: $(BUILD)/stamps/5_2_repair_grt
	$(call run,5_2_repair_grt,$(OPENROAD) flow/route_repair.tcl)
	cat $(BUILD)/reports/5_2_before_summary.txt

# the changed nets' detailed route against every other net's wires, held as they are (flow/held_route.py)
REPAIR_ROUTE_ITERATIONS ?= 20
$(BUILD)/stamps/5_2_repair: $(BUILD)/5_2_repair_grt.odb FORCE
	@$(STAMP) $@ flow/config.tcl flow/timing.tcl flow/held_route.py flow/held_finish.tcl $(BUILD)/5_2_repair_grt.odb \
	  $(BUILD)/5_2_repair_grt.def $(BUILD)/5_2_repair_nets.txt $(SDC_ALL) rounds=$(REPAIR_ROUTE_ITERATIONS)

$(BUILD)/5_2_repair.odb: $(BUILD)/stamps/5_2_repair
	$(call run,5_2_repair_held,HELD_DEF=$(BUILD)/5_2_repair_grt.def HELD_DB=$(BUILD)/5_2_repair_grt.odb \
	  HELD_NETS=$(BUILD)/5_2_repair_nets.txt HELD_OUT=$(BUILD)/5_2_repair_held.odb \
	  HELD_REPORT=$(BUILD)/reports/5_2_drc.rpt HELD_ITERATIONS=$(REPAIR_ROUTE_ITERATIONS) \
	  openroad -python -no_splash -exit flow/held_route.py)
	grep -a "^held route:" $(BUILD)/logs/5_2_repair_held.log | grep -v "has no wire"
	$(call run,5_2_repair,STAGE=5_2_repair $(OPENROAD) flow/held_finish.tcl)
	cat $(BUILD)/reports/5_2_before_summary.txt $(BUILD)/reports/5_2_repair_summary.txt

# finish: fill, final database, netlist and GDS
final: $(BUILD)/6_final.odb $(BUILD)/6_final.gds

$(BUILD)/stamps/6_final: $(BUILD)/$(FINISH_FROM).odb FORCE
	@$(STAMP) $@ flow/config.tcl flow/timing.tcl flow/finish.tcl $(BUILD)/$(FINISH_FROM).odb $(SDC_ALL) from=$(FINISH_FROM)

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v &: $(BUILD)/stamps/6_final
	$(call run,6_final,$(OPENROAD) flow/finish.tcl)
	cat $(BUILD)/reports/6_final_summary.txt

# The technology file names its LEFs relative to the DEF's folder, so it is written there.
KLAYOUT_TECH := $(BUILD)/klayout.lyt
SC_GDS       := $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS     := $(SRAM_DIR)/gds/$(SRAM).gds

$(KLAYOUT_TECH): $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt $(SRAM_LEF)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) --reference-dir $(BUILD)

$(BUILD)/6_final.gds: $(BUILD)/6_final.def $(KLAYOUT_TECH)
	$(call run,6_gds,klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD)/6_final.def \
	  -rd in_files="$(SC_GDS) $(SRAM_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(KLAYOUT_TECH) \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
	grep -E "^\[(INFO|ERROR)\] (All|No orphan|LEF Cell|Found)" $(BUILD)/logs/6_gds.log

# picture of the routed layout for runs/
picture: $(BUILD)/6_final.gds
	klayout -zz -r flow/layout_picture.py -rd gds=$< -rd lyp=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp \
	  -rd png=runs/6_final.png -rd width=800

# landing checks, as CI runs them
ci:
	scripts/ci.sh

# gates: the flow through global placement, and the placed floorplan against its targets
ci-place: $(BUILD)/3_1_gpl.odb
	@for mode in func shift flow; do \
	  $(call run,ci_place_$$mode,GATE_MODE=$$mode $(OPENROAD) scripts/place_gate.tcl) && \
	  grep -E "^(FAIL|checked|global)" $(BUILD)/logs/ci_place_$$mode.log || exit 1; \
	done

fpcheck: $(BUILD)/3_place.odb
	@$(call run,fpcheck,$(OPENROAD) scripts/floorplan_check.tcl) && grep -E "^(FAIL|OPEN|floorplan check)" $(BUILD)/logs/fpcheck.log

# feed points for signoff's [power] table
power-sources: $(BUILD)/2_floorplan.odb
	@$(call run,power_sources,$(OPENROAD) scripts/power_sources.tcl) && sed -n '/^sources/,/^]/p' $(BUILD)/logs/power_sources.log

# reports
report: $(BUILD)/reports/3_place_timing.txt

$(BUILD)/reports/3_place_timing.txt: $(BUILD)/3_place.odb flow/report.tcl flow/timing.tcl
	$(call run,3_report,$(OPENROAD) flow/report.tcl)
	head -40 $@

clean-flow:
	rm -rf $(BUILD)/*.odb $(BUILD)/*.v $(BUILD)/stamps $(BUILD)/logs $(BUILD)/reports $(BUILD)/views

FORCE:

include flow/eco.mk
# hand-off views and the sign-off run
-include flow/handoff.mk
