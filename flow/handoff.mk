# hand-off views
# Every view comes from FINAL_ODB, and each revision writes its own folder. make views FINAL_ODB=build/flow/3_place.odb
# PARASITICS=placement gives trial views of the placed database, without GDS and SPEF.
FINAL_ODB  ?= $(BUILD)/6_final.odb
FINAL_GDS  ?= $(FINAL_ODB:.odb=.gds)
VIEWS      := build/views/$(REVISION)
PARASITICS ?= extracted
VIEW_SDC   := $(wildcard constraints/*.sdc)

# corners
# Each corner is extracted with the kit's OpenRCX rules of its own RC corner, as sign-off does: maximum RC at
# the slow corner, minimum at the fast one and nominal at the typical one.
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
LIB_ss_100C_1v60 := $(LIB_SLOW)
LIB_tt_025C_1v80 := $(SC_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
LIB_ff_n40C_1v95 := $(LIB_FAST)
RC_ss_100C_1v60  := max
RC_tt_025C_1v80  := nom
RC_ff_n40C_1v95  := min
RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(RC_$(1)).calibre
MODES   := func shift

ifeq ($(PARASITICS),placement)
SPEF_OF     = placement
SPEF_FILES :=
else
SPEF_OF     = $(VIEWS)/$(DESIGN)_$(1).spef
SPEF_FILES := $(foreach corner,$(CORNERS),$(call SPEF_OF,$(corner)))
endif
SPEF_INPUT  = $(filter-out placement,$(call SPEF_OF,$(1)))

LIB_FILES  := $(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)
SDC_FILES  := $(foreach mode,$(MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)
VIEW_FILES := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(SPEF_FILES) $(LIB_FILES) $(SDC_FILES)
VIEW_RUN    = mkdir -p $(VIEWS)/logs && { ODB=$(FINAL_ODB) OUT=$@ $(2) $(OPENROAD) scripts/views.tcl > $(VIEWS)/logs/$(1).log 2>&1 \
              || { tail -n 30 $(VIEWS)/logs/$(1).log; exit 1; }; }

.PHONY: views views-lef views-lib views-verilog views-spef views-sdc views-copy signoff signoff-run checks \
        scan-shift xcheck mutant-proofs final-check macro-drc gds-antenna

views: $(VIEW_FILES)
views-lef: $(VIEWS)/$(DESIGN).lef
views-verilog: $(VIEWS)/$(DESIGN).v
views-spef: $(SPEF_FILES)
views-lib: $(LIB_FILES)
views-sdc: $(SDC_FILES)

# The stamp follows the database named, so that switching FINAL_ODB rebuilds the views.
$(VIEWS)/stamp: $(FINAL_ODB) $(SRAM_LEF) FORCE
	@$(STAMP) $@ $(FINAL_ODB) $(SRAM_LEF) $(SRAM_LIB) scripts/views.tcl "$(PARASITICS)"

$(VIEWS)/$(DESIGN).gds: $(FINAL_GDS)
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).lef: $(VIEWS)/stamp
	$(call VIEW_RUN,lef,VIEW=lef)

$(VIEWS)/$(DESIGN).v: $(VIEWS)/stamp
	$(call VIEW_RUN,verilog,VIEW=verilog)

$(VIEWS)/$(DESIGN)_%.spef: $(VIEWS)/stamp
	$(call VIEW_RUN,spef_$*,VIEW=spef CORNER=$* RCX_RULES=$(call RCX_RULES,$*))

# Each Liberty view is written in an openroad session of its own, on its corner's extraction.
$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/stamp $(VIEW_SDC) $(call SPEF_INPUT,%)
	$(call VIEW_RUN,lib_$*,VIEW=lib CORNER=$* CORNER_LIB=$(LIB_$*) PARASITICS=$(call SPEF_OF,$*))

# The SDC views name the port budgets' reference pins rather than figures, so one session at the slow corner serves
# every corner.
$(VIEWS)/$(DESIGN)_%.sdc: $(VIEWS)/stamp $(VIEW_SDC) $(call SPEF_INPUT,ss_100C_1v60)
	$(call VIEW_RUN,sdc_$*,VIEW=sdc MODE=$* CORNER_LIB=$(LIB_ss_100C_1v60) PARASITICS=$(call SPEF_OF,ss_100C_1v60))

# committed views of the revision
# Views of a placed database are trials, and are never copied. Views of a routed database with drivers that
# lack full parasitics are copied only with ACCEPT_OPEN=1, for a release that goes out with its routing open;
# views/REVISION/README.rst then says how many drivers those are.
views-copy: $(VIEWS)/$(DESIGN).lef $(LIB_FILES)
	@for log in $(CORNERS:%=$(VIEWS)/logs/lib_%.log); do \
	  grep -q "^views: wrote" $$log || { echo "views-copy: $$log wrote no view"; exit 1; }; \
	  ! grep -q "TRIAL ONLY, parasitics estimated from placement" $$log || { echo "views-copy: $$log is a placement trial"; exit 1; }; \
	  ! grep -q "TRIAL ONLY" $$log || [ "$(ACCEPT_OPEN)" = 1 ] || \
	    { echo "views-copy: $$log is no release view (ACCEPT_OPEN=1 copies views with open drivers)"; exit 1; }; \
	  grep -h "TRIAL ONLY" $$log || true; \
	done
	mkdir -p views/$(REVISION)
	cp $^ views/$(REVISION)/

# project checks
# Each prints one verdict line and fails on its own, and checks runs them all before it fails.
SCAN_NETLIST ?= $(VIEWS)/$(DESIGN).v
CHECKS_DIR   := build/checks

scan-shift: $(SCAN_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) tests/scan_shift.py $(SCAN_NETLIST) $(CHECKS_DIR)/scan_shift

xcheck: $(BUILD)/1_synth.v
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) tests/xcheck.py $(BUILD)/1_synth.v $(CHECKS_DIR)/xcheck

mutant-proofs:
	@$(PYTHON) tests/mutant_proofs.py $(CHECKS_DIR)/mutant_proofs

final-check: $(call SPEF_INPUT,ss_100C_1v60)
	@mkdir -p $(BUILD)/logs ; \
	  ODB=$(FINAL_ODB) PARASITICS=$(call SPEF_OF,ss_100C_1v60) $(OPENROAD) scripts/final_check.tcl > $(BUILD)/logs/final_check.log 2>&1 ; \
	  status=$$? ; grep -E "^(FAIL|final check)" $(BUILD)/logs/final_check.log ; \
	  grep -q "^final check" $(BUILD)/logs/final_check.log || echo "final check: FAIL, no verdict, see $(BUILD)/logs/final_check.log" ; \
	  exit $$status

# Sign-off's drc takes the SRAMs as black boxes, so a wire or via that the router leaves inside one, where
# the GDS merges it with the macro's own metal, goes unseen there. This runs the kit's deck on the SRAMs as
# placed, with the top's shapes over them, and counts the markers inside their outlines.
KIT_DRC_DECK := $(PDK_ROOT)/sky130A/libs.tech/klayout/drc/sky130A_mr.drc
SRAM_COUNT   := 9

macro-drc: $(FINAL_GDS)
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/macro_drc.py $(FINAL_GDS) --macro $(SRAM) --count $(SRAM_COUNT) --deck $(KIT_DRC_DECK) \
	  --threads $(THREADS) --out $(CHECKS_DIR)/macro_drc_$(REVISION)

# Sign-off's antenna check reads the routed database, where an SRAM is an abstract without its inner metal and
# gates. This measures the ratio of every net on the GDS, the macros included, step by step as the layers are
# made (scripts/gds_antenna.py), and names nets and pins from the database's pin shapes.
ANTENNA_DIR := $(CHECKS_DIR)/gds_antenna_$(REVISION)

gds-antenna: $(FINAL_GDS) $(FINAL_ODB)
	@mkdir -p $(ANTENNA_DIR)
	@ODB=$(FINAL_ODB) OUT=$(ANTENNA_DIR)/pins.tsv openroad -python -no_splash -exit scripts/antenna_pins.py \
	  > $(ANTENNA_DIR)/pins.log 2>&1 || { echo "FAIL  gds antenna: no pin table, see $(ANTENNA_DIR)/pins.log"; exit 1; }
	@$(PYTHON) scripts/gds_antenna.py $(FINAL_GDS) --pins $(ANTENNA_DIR)/pins.tsv --tlef $(TECH_LEF) \
	  --threads $(THREADS) --name $(REVISION) --out $(ANTENNA_DIR) | tee $(ANTENNA_DIR)/verdict.txt ; \
	  exit $${PIPESTATUS[0]}

checks:
	@failed=0 ; \
	for check in scan-shift xcheck mutant-proofs final-check macro-drc gds-antenna ; do \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)) ; \
	done ; \
	echo "checks: $$failed failed" ; [ $$failed -eq 0 ]

# sign-off
SIGNOFF_OUT ?= build/signoff/full
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, the release's way
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= $(THREADS)

signoff-run:
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)

# The committed LEF and Liberty views come from the release's databases, whose detailed route leaves nets open
# (views/base/README.rst and views/eco/README.rst: 361 drivers without full parasitics in each). Sign-off holds
# them to views rebuilt from the databases just made, so they are built first, with as many open drivers
# allowed. A database with more stops the views, and sign-off's rebuilt check then fails.
VIEW_OPEN_DRIVERS ?= 361

# both revisions: the base, then the ECO made from it
signoff: final
	@failed=0 ; \
	OPEN_DRIVERS=$(VIEW_OPEN_DRIVERS) $(MAKE) --no-print-directory views-lef views-lib || failed=$$((failed + 1)) ; \
	$(MAKE) --no-print-directory signoff-run || failed=$$((failed + 1)) ; \
	$(MAKE) --no-print-directory checks || failed=$$((failed + 1)) ; \
	$(MAKE) --no-print-directory eco || failed=$$((failed + 1)) ; \
	OPEN_DRIVERS=$(VIEW_OPEN_DRIVERS) $(MAKE) --no-print-directory REVISION=eco views-lef views-lib || failed=$$((failed + 1)) ; \
	$(MAKE) --no-print-directory eco-signoff || failed=$$((failed + 1)) ; \
	$(MAKE) --no-print-directory REVISION=eco checks || failed=$$((failed + 1)) ; \
	echo "signoff: $$failed of 7 parts failed" ; [ $$failed -eq 0 ]
