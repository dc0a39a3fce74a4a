# ECO revision
# The ECO starts from the routed base database and is always built in a make of REVISION=base, because the
# base stages take REVISION into their stamps and would otherwise be rebuilt with the ECO's pins. With
# REVISION=eco the hand-off views and checks take the ECO's database.
ECO_BUILD     := build/eco
ECO_PIN_FILE  := constraints/pins_eco.txt
ECO_LIMIT_PCT ?= 5
ECO_KLAYOUT_TECH := $(ECO_BUILD)/klayout.lyt
eco_run = mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports && { $(2) > $(ECO_BUILD)/logs/$(1).log 2>&1 || { tail -n 30 $(ECO_BUILD)/logs/$(1).log; exit 1; }; }

.PHONY: eco eco-count eco-signoff

eco: $(ECO_BUILD)/6_final.gds eco-count

ifeq ($(REVISION),eco)
FINAL_ODB := $(ECO_BUILD)/6_final.odb

$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.gds: FORCE
	@$(MAKE) --no-print-directory REVISION=base $@
else

# pins, repair and global reroute on the base's routed database, in the ECO's own session (flow/eco.tcl),
# which ends at the checkpoint 5_1_eco with the list of changed nets
$(ECO_BUILD)/stamps/5_1_eco: $(BUILD)/6_final.odb FORCE
	@$(STAMP) $@ flow/config.tcl flow/timing.tcl flow/eco.tcl flow/eco_ports.tcl flow/repair.tcl $(BUILD)/6_final.odb \
	  $(BUILD)/6_final.spef $(ECO_PIN_FILE) $(SDC_ALL) constraints/interfaces_eco.sdc

$(ECO_BUILD)/5_1_eco.odb $(ECO_BUILD)/5_1_eco.def $(ECO_BUILD)/5_1_eco_nets.txt &: $(ECO_BUILD)/stamps/5_1_eco
	$(call eco_run,5_1_eco,ECO_BUILD=$(ECO_BUILD) REVISION=eco PIN_FILE=$(ECO_PIN_FILE) $(OPENROAD) flow/eco.tcl)
	grep -a "^eco:" $(ECO_BUILD)/logs/5_1_eco.log

# detailed route
# ECO_ROUTE=held (the default) routes the changed nets alone against every other net's wires held as they are
# (flow/held_route.py, runs/held_route.rst). It left 10,416 violations in sign-off's count on route-5, against
# 12,055 for ECO_ROUTE=full (runs/eco5.rst).
# ECO_ROUTE=full routes the whole database again (flow/eco_route.tcl), each attempt in a session of its own:
# an attempt that the router stops on a pin without access point exits with status 3 after taking the wires
# off the nets named, and the next starts from 5_1_eco_retry, up to ECO_ROUTE_ATTEMPTS.
ECO_ROUTE ?= held
ECO_ROUTE_ITERATIONS ?= 20
ECO_ROUTE_ATTEMPTS ?= 8
ifeq ($(ECO_ROUTE),held)
$(ECO_BUILD)/stamps/5_route: $(ECO_BUILD)/5_1_eco.odb FORCE
	@$(STAMP) $@ flow/config.tcl flow/timing.tcl flow/held_route.py flow/held_finish.tcl flow/eco_ports.tcl flow/repair.tcl \
	  $(ECO_BUILD)/5_1_eco.odb $(ECO_BUILD)/5_1_eco.def $(ECO_BUILD)/5_1_eco_nets.txt $(SDC_ALL) \
	  constraints/interfaces_eco.sdc rounds=$(ECO_ROUTE_ITERATIONS) held

$(ECO_BUILD)/5_route.odb: $(ECO_BUILD)/stamps/5_route
	$(call eco_run,5_route_held,HELD_DEF=$(ECO_BUILD)/5_1_eco.def HELD_DB=$(ECO_BUILD)/5_1_eco.odb \
	  HELD_NETS=$(ECO_BUILD)/5_1_eco_nets.txt HELD_OUT=$(ECO_BUILD)/5_route_held.odb \
	  HELD_REPORT=$(ECO_BUILD)/reports/5_route_drc.rpt HELD_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
	  openroad -python -no_splash -exit flow/held_route.py)
	grep -a "^held route:" $(ECO_BUILD)/logs/5_route_held.log
	$(call eco_run,5_route,BUILD=$(ECO_BUILD) REVISION=eco STAGE=5_route $(OPENROAD) flow/held_finish.tcl)
	grep -a "^eco:" $(ECO_BUILD)/logs/5_1_eco.log $(ECO_BUILD)/logs/5_route.log
	cat $(ECO_BUILD)/reports/5_route_summary.txt
else
$(ECO_BUILD)/stamps/5_route: $(ECO_BUILD)/5_1_eco.odb FORCE
	@$(STAMP) $@ flow/config.tcl flow/timing.tcl flow/eco_route.tcl flow/eco_ports.tcl flow/repair.tcl $(ECO_BUILD)/5_1_eco.odb \
	  $(SDC_ALL) constraints/interfaces_eco.sdc rounds=$(ROUTE_ITERATIONS) full

$(ECO_BUILD)/5_route.odb: $(ECO_BUILD)/stamps/5_route
	@rm -f $(ECO_BUILD)/5_1_eco_retry.odb $(ECO_BUILD)/logs/5_route_try*.log
	@from=5_1_eco ; attempt=1 ; \
	while : ; do \
	  log=$(ECO_BUILD)/logs/5_route_try$$attempt.log ; \
	  echo "eco route: attempt $$attempt from $$from" ; \
	  BUILD=$(ECO_BUILD) REVISION=eco ROUTE_FROM=$$from $(OPENROAD) flow/eco_route.tcl > $$log 2>&1 ; status=$$? ; \
	  grep -a "^eco route:" $$log || true ; \
	  [ $$status -eq 0 ] && break ; \
	  if [ $$status -ne 3 ] || [ $$attempt -ge $(ECO_ROUTE_ATTEMPTS) ] ; then \
	    tail -n 30 $$log ; echo "eco route: FAIL, attempt $$attempt ended with status $$status" ; exit 1 ; \
	  fi ; \
	  from=5_1_eco_retry ; attempt=$$((attempt + 1)) ; \
	done ; \
	cp $$log $(ECO_BUILD)/logs/5_route.log
	grep -a "^eco:" $(ECO_BUILD)/logs/5_1_eco.log $(ECO_BUILD)/logs/5_route.log
	cat $(ECO_BUILD)/reports/5_route_summary.txt
endif

# finish: the base's own fill, netlist, DEF and extraction
$(ECO_BUILD)/stamps/6_final: $(ECO_BUILD)/5_route.odb FORCE
	@$(STAMP) $@ flow/config.tcl flow/timing.tcl flow/finish.tcl $(ECO_BUILD)/5_route.odb $(SDC_ALL) constraints/interfaces_eco.sdc

$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v &: $(ECO_BUILD)/stamps/6_final
	$(call eco_run,6_final,BUILD=$(ECO_BUILD) REVISION=eco FINISH_FROM=5_route $(OPENROAD) flow/finish.tcl)
	cat $(ECO_BUILD)/reports/6_final_summary.txt

$(ECO_KLAYOUT_TECH): $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt $(SRAM_LEF)
	mkdir -p $(ECO_BUILD)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) --reference-dir $(ECO_BUILD)

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.def $(ECO_KLAYOUT_TECH)
	$(call eco_run,6_gds,klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(ECO_BUILD)/6_final.def \
	  -rd in_files="$(SC_GDS) $(SRAM_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO_KLAYOUT_TECH) \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
	grep -E "^\[(INFO|ERROR)\] (All|No orphan|LEF Cell|Found)" $(ECO_BUILD)/logs/6_gds.log
endif

# cells that the ECO added, resized or moved, against ECO_LIMIT_PCT of the base's
eco-count: $(ECO_BUILD)/6_final.odb
	@$(call eco_run,eco_count,BASE_ODB=$(BUILD)/6_final.odb ECO_ODB=$(ECO_BUILD)/6_final.odb \
	  LIMIT_PCT=$(ECO_LIMIT_PCT) $(OPENROAD) scripts/eco_count.tcl) && grep -E "^(FAIL|eco count)" $(ECO_BUILD)/logs/eco_count.log

eco-signoff:
	signoff run signoff/$(DESIGN)_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/eco
