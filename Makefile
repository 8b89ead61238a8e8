# Kenmare-FRX build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

include tools/tools.mk

TOP := frx
BUILD := build
CONFIG := signoff/frx.toml
CLOCKS := core_clk rx_pclk apb_clk scan_clk
FUNC_SDC := constraints/frx_func.sdc
SHIFT_SDC := constraints/frx_shift.sdc

# RTL as design.json lists it; the RAM models are simulation views of the macros
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(DESIGN_FILES)),)
DESIGN_FILES := $(wildcard rtl/*.sv)
endif
RTL_FILES := $(filter-out rtl/ram_models/%,$(DESIGN_FILES))

.PHONY: congestion-map own-checks global-route ff-arcs cr1-synth placed-fault all synth synth-units synth-counts eq eq-flow floorplan place model bench mutants bench-mutants early \
  check-floorplan check-spares image route clocks scan-shift xprop unit ci signoff views hold-share cell-breakdown path-classes clean FORCE
all: synth

# $(call content_stamp,STAMP,FILES,SETTINGS): rewrite STAMP only when the content of FILES or SETTINGS changes,
# so that a stage reruns on new content, never on a new date
define content_stamp
	@mkdir -p $(dir $1)
	@{ sha256sum $2; echo '$3'; } > $1.new
	@if cmp -s $1.new $1; then rm -f $1.new; else mv -f $1.new $1; echo "inputs changed: $1"; fi
endef

# Patched copies of the sources, which the sign-off configurations name as their designs
include eco/sources.mk

# Synthesis of the block; FEC_STAGES=N and SYNTH_NAME=NAME give a trial beside the main netlist
FEC_STAGES ?=
SYNTH_NAME ?= $(TOP)
SYNTH_DIR := $(BUILD)/synth/$(SYNTH_NAME)
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_PARAMETERS := $(if $(FEC_STAGES),FEC_STAGES=$(FEC_STAGES))

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call content_stamp,$@,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl,$(SYNTH_PARAMETERS) $(SYNTH_LIBS) $(SYNTH_DONT_USE) $(SYNTH_FREED))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@echo "==> synthesis of $(TOP) $(SYNTH_PARAMETERS)"
	@$(call synthesize,$(TOP),$(FUNC_SDC),$(SYNTH_DIR),$(RTL_FILES),$(SYNTH_PARAMETERS),)

# Datapath units alone, under the core_clk period
UNITS := frx_crc48 frx_fec_syndrome

define unit_rules
$(BUILD)/synth/$1/inputs.sha: FORCE
	$$(call content_stamp,$$@,rtl/$1.sv constraints/frx_unit.sdc tools/synth.tcl,$$(SYNTH_LIBS) $$(SYNTH_DONT_USE) $$(SYNTH_FREED))

$(BUILD)/synth/$1/$1.v: $(BUILD)/synth/$1/inputs.sha
	@echo "==> synthesis of $1 alone"
	@$$(call synthesize,$1,constraints/frx_unit.sdc,$(BUILD)/synth/$1,rtl/$1.sv,,)
endef
$(foreach unit,$(UNITS),$(eval $(call unit_rules,$(unit))))

synth-units: $(foreach unit,$(UNITS),$(BUILD)/synth/$(unit)/$(unit).v)

# Count by unit: every module kept apart, for the report only
COUNT_DIR := $(BUILD)/synth/by_unit

$(COUNT_DIR)/inputs.sha: FORCE
	$(call content_stamp,$@,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl,$(SYNTH_PARAMETERS) $(SYNTH_LIBS) $(SYNTH_DONT_USE) $(SYNTH_FREED))

$(COUNT_DIR)/$(TOP).v: $(COUNT_DIR)/inputs.sha
	@echo "==> synthesis of $(TOP) with every module kept, for the count by unit"
	@$(call synthesize,$(TOP),$(FUNC_SDC),$(COUNT_DIR),$(RTL_FILES),$(SYNTH_PARAMETERS),-all)

synth-counts: $(COUNT_DIR)/$(TOP).v
	@sed -n '/^=== /,/cells$$/p' $(COUNT_DIR)/cells.txt | grep -E '^===|cells$$'

# Equivalence of the synthesized netlist with the RTL
EQ_SYNTH := $(BUILD)/eq/synth

$(EQ_SYNTH)/inputs.sha: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$@,$(SYNTH_NETLIST) $(RTL_FILES) tools/equivalence.yaml,$(SYNTH_PARAMETERS) $(CLOCKS))

$(EQ_SYNTH)/passed: $(EQ_SYNTH)/inputs.sha
	@echo "==> equivalence of the synthesized netlist with the RTL"
	@rm -rf $(@D)/in $@
	@mkdir -p $(@D)/in
	@$(call reference,$(TOP),$(@D)/in/ref.v,$(RTL_FILES),$(SYNTH_PARAMETERS),)
	@cp $(SYNTH_NETLIST) $(@D)/in/net.v
	@cp -r $(SYNTH_DIR)/stages $(@D)/in/st
	@$(call equivalence_job,$(@D),$(TOP),$(call commas,$(CLOCKS)),)
	@$(call equivalence,$(@D))
	@touch $@

eq: $(EQ_SYNTH)/passed

# Layout stages, in order, each from the database of the one before
FLOW_DIR := $(BUILD)/flow
FLOW_STAGES := 1_floorplan:floorplan 2_scan_swap:scan_swap 3_pdn:pdn 4_1_place_initial:place_initial \
  4_2_scan_stitch:scan_stitch 4_3_place:place 5_1_cts:cts 5_2_grt:global_route 5_3_shift_hold:shift_hold \
  5_4_route:route 5_5_eco:eco 5_6_eco_shift:eco_shift 6_final:final
FLOW_COMMON := flow/setup.tcl flow/settings.tcl flow/config.mk flow/clock_tools.tcl flow/scan_order.tcl flow/spare_cells.tcl flow/merge_gds.py $(FUNC_SDC) \
  $(SHIFT_SDC) $(LEVEL_SETTINGS)

# Settings of another level than frx, which the layout scripts read ahead of config.mk
LEVEL_SETTINGS ?=
ifneq ($(LEVEL_SETTINGS),)
export LEVEL_SETTINGS
endif

# $(call flow_stage,STAGE,SCRIPT,INPUT)
define flow_stage
$(FLOW_DIR)/$1.sha: $3 FORCE
	$$(call content_stamp,$$@,flow/$2.tcl $(FLOW_COMMON) $3,$$(THREADS))

$(FLOW_DIR)/$1.odb: $(FLOW_DIR)/$1.sha
	@echo "==> layout stage $1"
	@mkdir -p $(FLOW_DIR)/logs
	@$$(call router,flow/$2.tcl,$(FLOW_DIR)/logs/$2.log)

$(FLOW_DIR)/$1.def: $(FLOW_DIR)/$1.odb ;
endef

FLOW_NETLIST_IN ?= $(SYNTH_NETLIST)
flow_input = $(FLOW_NETLIST_IN)
$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(flow_input))) \
  $(eval flow_input := $(FLOW_DIR)/$(word 1,$(subst :, ,$(stage))).odb))

floorplan: $(FLOW_DIR)/1_floorplan.odb

# Clock tree and global route alone, to judge a floorplan before detailed routing
global-route: $(FLOW_DIR)/5_2_grt.odb

# Clock tree, routing, ECO, fill and the final views
route: $(FLOW_DIR)/6_final.odb

$(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.spef: $(FLOW_DIR)/6_final.odb ;

# Placed timing; fails on a constraint that matches nothing or on an unconstrained endpoint
$(FLOW_DIR)/reports/placed_summary.txt: $(FLOW_DIR)/4_3_place.odb flow/report_placed.tcl
	@echo "==> placed timing and constraint check"
	@$(call router,flow/report_placed.tcl,$(FLOW_DIR)/logs/report_placed.log)

# Congestion by a global route trial, nothing saved
$(FLOW_DIR)/reports/placed_congestion.rpt: $(FLOW_DIR)/4_3_place.odb flow/report_congestion.tcl
	@echo "==> placed congestion"
	@$(call router,flow/report_congestion.tcl,$(FLOW_DIR)/logs/report_congestion.log)

# Netlist of the placed design, for equivalence
$(FLOW_DIR)/4_3_place.v: $(FLOW_DIR)/4_3_place.odb
	@$(call netlist_from_db,$<,$@)

place: $(FLOW_DIR)/reports/placed_summary.txt $(FLOW_DIR)/reports/placed_congestion.rpt

# The placed timing step on constraints that leave exactly nak_valid unconstrained, a planted fault
PLACED_FAULT_DIR := $(FLOW_DIR)/planted

placed-fault: $(FLOW_DIR)/4_3_place.odb
	@echo "==> placed timing step with one unconstrained output, a planted fault"
	@mkdir -p $(PLACED_FAULT_DIR)
	@if ( export SDC_FILE=tests/cases/placed_one_unconstrained.sdc REPORTS_DIR=$(PLACED_FAULT_DIR); \
	  $(call router,flow/report_placed.tcl,$(PLACED_FAULT_DIR)/report_placed.log) ) > /dev/null 2>&1; then \
	  echo "the placed timing step passed a planted fault, see $(PLACED_FAULT_DIR)/report_placed.log"; exit 1; fi
	@grep -h -o 'constraint queries match nothing, 1 unconstrained endpoints' $(PLACED_FAULT_DIR)/report_placed.log
	@grep -h -A 2 'unconstrained endpoint' $(PLACED_FAULT_DIR)/placed_check_setup.rpt

# Equivalence of the flow's last netlist with the RTL; scan outputs are compared in no mode, scan_en is held low
FLOW_NETLIST ?= $(FLOW_DIR)/4_3_place.v
EQ_FLOW := $(BUILD)/eq/flow

$(EQ_FLOW)/inputs.sha: $(FLOW_NETLIST) FORCE
	$(call content_stamp,$@,$(FLOW_NETLIST) $(RTL_FILES) tools/equivalence.yaml,$(SYNTH_PARAMETERS) $(CLOCKS))

$(EQ_FLOW)/passed: $(EQ_FLOW)/inputs.sha
	@echo "==> equivalence of $(FLOW_NETLIST) with the RTL"
	@rm -rf $(@D)/in $@
	@mkdir -p $(@D)/in
	@$(call reference,$(TOP),$(@D)/in/ref.v,$(RTL_FILES),$(SYNTH_PARAMETERS),scan_out)
	@$(call strip_ports,$(FLOW_NETLIST),$(@D)/in/net.v,scan_out)
	@cp -r $(SYNTH_DIR)/stages $(@D)/in/st
	@$(call equivalence_job,$(@D),$(TOP),$(call commas,$(CLOCKS)),scan_en: 0)
	@$(call equivalence,$(@D))
	@touch $@

eq-flow: $(EQ_FLOW)/passed

# Sign-off
PLACED_DEF ?= $(FLOW_DIR)/4_3_place.def

SIGNOFF := signoff run $(CONFIG) -j $(THREADS)
# The other levels, with the same options
SIGNOFF_CR1 = $(subst $(CONFIG),signoff/frx_cr1.toml,$(SIGNOFF))
SIGNOFF_SOUTH = $(subst $(CONFIG),signoff/frx_south.toml,$(SIGNOFF))
# The level's design description, which another level's run names
LEVEL_DESIGN ?= $(FRX_DIR)/design.json

bench: $(LEVEL_DESIGN)
	@echo "==> bench"
	$(SIGNOFF) --only lock,design,bench

mutants: $(LEVEL_DESIGN)
	@echo "==> mutants"
	$(SIGNOFF) --only mutants

# Bench and mutants in one run, for CI
bench-mutants: $(LEVEL_DESIGN)
	@echo "==> bench, coverage and mutants"
	$(SIGNOFF) --only lock,design,bench,coverage,mutants

EARLY_DIR ?= $(BUILD)/signoff-early

early: $(PLACED_DEF) $(LEVEL_DESIGN)
	@echo "==> early sign-off on $(PLACED_DEF)"
	$(SIGNOFF) --early $(PLACED_DEF) --out $(EARLY_DIR)

# frx-south's run takes its own settings ahead of config.mk and its own floorplan with planted faults. That
# floorplan is cut down to the macros, the clock entry's cells and a few pins, so it also fails utilization.
check-floorplan: $(PLACED_DEF)
ifeq ($(LEVEL_SETTINGS),)
	@echo "==> floorplan and scan check"
	python3 scripts/check_floorplan.py --def $(PLACED_DEF)
	@echo "==> floorplan and scan check, planning one spare group more than the layout holds, a planted fault"
	SPARE_GROUPS="$$(sed -n 's/^export SPARE_GROUPS ?= verdict:u_verdict.:\([0-9]*\)/verdict:u_verdict.:1\1/p' flow/config.mk)" \
	  python3 scripts/check_floorplan.py --def $(PLACED_DEF) --expect-fail spares,scan_chains
	@echo "==> floorplan check on a floorplan with planted faults"
	python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --config tests/cases/floorplan_bad.mk \
	  --stage floorplan --expect-fail settings,utilization,macro_orientation,macro_bands,keepouts,pin_sides,clock_entry
else
	@echo "==> floorplan and scan check with $(LEVEL_SETTINGS)"
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --level $(LEVEL_SETTINGS)
	@echo "==> floorplan check on a floorplan of frx-south with planted faults"
	python3 scripts/check_floorplan.py --def tests/cases/floorplan_south_bad.def --level flow/south.mk --stage floorplan \
	  --expect-fail utilization,macro_orientation,macro_bands,pin_sides,pin_order,pin_tracks,clock_entry
endif

# Spare groups: place, reach from the control registers, and their ties and open outputs, then a planted
# fault of an untied input, a loaded output and a missing kind
check-spares: $(PLACED_DEF)
	@echo "==> spare groups in $(PLACED_DEF)"
	python3 scripts/spare_report.py --def $(PLACED_DEF) --report $(BUILD)/spares.txt
	@echo "==> spare check on groups with planted faults"
	python3 scripts/spare_report.py --def tests/cases/spares_bad.def --config tests/cases/spares_bad.mk \
	  --expect-fail tied,unloaded,groups

# Whole sign-off on the routed layout, then the project's own measurements of the targets that the
# command does not measure; every step runs, and any failure fails the target
OWN_DIR := $(BUILD)/own

SCAN_DIR ?= $(BUILD)/scan

$(SCAN_DIR)/frx_routed.v: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(@D)
	@$(call netlist_from_db,$<,$@)

# The project's own measurements of a routed level, beside its sign-off
OFFSET_RECORD_FILE ?= doc/clock_offsets.rst
OFFSET_RECORD_TITLE ?= Clock offsets

own-checks: $(FLOW_DIR)/6_final.odb $(SCAN_DIR)/frx_routed.v
	@mkdir -p $(OWN_DIR)
	@status=0; \
	$(MAKE) --no-print-directory clocks || status=1; \
	echo "==> spare groups of the routed layout"; \
	python3 scripts/spare_report.py --def $(FLOW_DIR)/6_final.def --report $(OWN_DIR)/spares.txt || status=1; \
	echo "==> hold-buffer share, SLVT share and utilization"; \
	python3 scripts/cell_shares.py --def $(FLOW_DIR)/6_final.def || status=1; \
	echo "==> clock offset record"; \
	{ OFFSET_RECORD=$(OFFSET_RECORD_FILE) OFFSET_RECORD_TITLE='$(OFFSET_RECORD_TITLE)' $(call measure,scripts/offset_record.tcl,$(OWN_DIR)/offset_record.log); } || status=1; \
	echo "==> cells added by the layout"; \
	python3 scripts/cell_breakdown.py --flow $(FLOW_DIR) --report $(OWN_DIR)/cell_breakdown.txt || status=1; \
	echo "==> path classes at SS and FF"; \
	{ PATH_CLASS_TABLE=$(OWN_DIR)/path_classes.rst \
	  $(call measure,scripts/path_classes.tcl,$(OWN_DIR)/path_classes.log); } || status=1; \
	echo "==> scan shift test on the routed netlist"; \
	$(SIM_ENV) python3 scripts/scan_shift.py $(SCAN_DIR)/frx_routed.v --chains $(FLOW_DIR)/scan_chains.tsv \
	  --build $(SCAN_DIR)/routed || status=1; \
	for mode in func shift; do \
	  echo "==> worst setup and hold in mode $$mode as the flow times them, for the comparison with sign-off"; \
	  { FLOW_TIMING_MODE=$$mode $(call measure,scripts/flow_timing.tcl,$(OWN_DIR)/flow_timing_$$mode.log) | grep '^flow timing'; } \
	    || status=1; \
	done; \
	exit $$status

# frx is signed off beside the project's own scripts and the layouts of frx-cr1 and frx-south, then
# frx-cr1 and frx-south one after the other, since two sign-offs at once came within 3 GB of the
# machine's 47 GB
signoff: $(FLOW_DIR)/6_final.odb $(SCAN_DIR)/frx_routed.v $(FRX_DIR)/design.json $(CR1_DIR)/design.json
	@mkdir -p $(OWN_DIR)
	@status=0; \
	echo "==> hand-off views, which sign-off compares with the committed ones"; \
	$(MAKE) --no-print-directory views || status=1; \
	echo "==> sign-off of frx, log in $(OWN_DIR)/signoff_frx.log"; \
	$(SIGNOFF) > $(OWN_DIR)/signoff_frx.log 2>&1 & frx=$$!; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	echo "==> reset X-propagation test"; \
	$(SIM_ENV) scripts/xprop.sh || status=1; \
	echo "==> frx-cr1's layout, hand-off views and own checks in $(CR1_DIR)"; \
	cr1=ok; $(CR1_MAKE) route || { status=1; cr1=failed; }; \
	$(CR1_MAKE) views own-checks || status=1; \
	echo "==> floorplan and scan check of frx-cr1, which CI does not place"; \
	$(CR1_MAKE) check-floorplan || status=1; \
	echo "==> frx-south's layout, hand-off views and own checks in $(SOUTH_DIR)"; \
	south=ok; $(SOUTH_MAKE) route || { status=1; south=failed; }; \
	$(SOUTH_MAKE) views own-checks || status=1; \
	echo "==> sign-off of frx, waiting"; \
	wait $$frx || status=1; cat $(OWN_DIR)/signoff_frx.log; \
	if [ $$cr1 = ok ]; then echo "==> sign-off of frx-cr1"; $(SIGNOFF_CR1) || status=1; \
	else echo "sign-off of frx-cr1: not run, its layout failed"; status=1; fi; \
	if [ $$south = ok ]; then echo "==> sign-off of frx-south"; $(SIGNOFF_SOUTH) || status=1; \
	else echo "sign-off of frx-south: not run, its layout failed"; status=1; fi; \
	exit $$status

# Clock insertion delay and skew of the routed layout at SS and FF in both modes, then once with delay
# cells planted ahead of one register, which the check must fail
clocks: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(OWN_DIR)
	@for mode in func shift; do \
	  echo "==> clock insertion delay and skew in mode $$mode"; \
	  export CLOCK_REPORT_MODE=$$mode; $(call measure,scripts/clock_tree.tcl,$(OWN_DIR)/clock_tree_$$mode.log); \
	done
	@echo "==> clock check with 8 delay cells planted ahead of one register, expected to fail"
	@if ( export CLOCK_REPORT_MODE=func CLOCK_REPORT_PLANT=8 REPORTS_DIR=$(OWN_DIR); \
	  $(call measure,scripts/clock_tree.tcl,$(OWN_DIR)/clock_tree_planted.log) ) > /dev/null 2>&1; then \
	  echo "the planted late register passed the clock check"; exit 1; \
	fi; grep -h 'clock targets missed' $(OWN_DIR)/clock_tree_planted.log

# Scan shift test on the placed netlist, and on a chain table with a planted fault
SCAN_NETLIST ?= $(SCAN_DIR)/frx_placed.v

$(SCAN_DIR)/frx_placed.v: $(FLOW_DIR)/4_3_place.odb
	@mkdir -p $(@D)
	@$(call netlist_from_db,$<,$@)

scan-shift: $(SCAN_NETLIST)
	@echo "==> scan shift test on $(SCAN_NETLIST)"
	$(SIM_ENV) python3 scripts/scan_shift.py $(SCAN_NETLIST) --chains $(FLOW_DIR)/scan_chains_stitched.tsv
	@echo "==> scan shift test expecting chain 7 one flop short, a planted fault"
	$(SIM_ENV) python3 scripts/scan_shift.py $(SCAN_NETLIST) --chains $(FLOW_DIR)/scan_chains_stitched.tsv \
	  --short-chain 7 --expect-fail 7

# Reset X-propagation test of the RTL, and of a copy with a planted bug
xprop:
	@echo "==> reset X-propagation test"
	$(SIM_ENV) scripts/xprop.sh
	@echo "==> reset X-propagation test on RTL with a register left without reset"
	$(SIM_ENV) scripts/xprop.sh --patch tests/cases/xprop_no_reset.patch --expect-fail nak_valid

# Unit tests of the CRC and FEC units against the reference model's vectors
unit:
	@echo "==> CRC and FEC unit tests"
	tests/unit/run.sh

# Hand-off views of the routed block in $(BUILD)/views, one corner a session, each read back by OpenROAD,
# then a truncated abstract and constraints left unresolved, planted faults that the read-back must fail on
VIEWS_DIR := $(BUILD)/views
VIEWS_FROM := $(FLOW_DIR)
VIEW_CORNERS := ss ff
VIEW_MODES := func shift
VIEWS_ENV = RESULTS_DIR=$(VIEWS_FROM) VIEWS_DIR=$(VIEWS_DIR)
GATED_REFERENCE_SDC = $(VIEWS_DIR)/planted/$(TOP)_shift_ss_gated_reference.sdc

# $(call read_views,SETTINGS,LOG): one read-back session, its figures echoed
read_views = $1 $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/read_views.tcl > $2 2>&1 || \
  { tail -n 30 $2; exit 1; }; sed -n '/^read-back of /,$$p' $2

# $(call abstract_route,SETTINGS,LOG): the routing trial of the abstract, its figures echoed
abstract_route = $1 $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/abstract_route.tcl > $2 2>&1 || \
  { tail -n 30 $2; exit 1; }; sed -n '/^abstract route of /,$$p' $2

# $(call read_views_fails,SETTINGS,LOG,FAULT): a read-back session that must fail, and on the named fault
read_views_fails = if $1 $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/read_views.tcl > $2 2>&1; then \
  echo "read-back passed a planted fault, see $2"; exit 1; fi; grep -F 'read-back failed: $3' $2

views: $(VIEWS_FROM)/6_final.odb $(VIEWS_FROM)/6_final.def $(VIEWS_FROM)/6_final.gds $(VIEWS_FROM)/6_final.v
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "==> routed database, DEF, GDS and netlist in $(VIEWS_DIR)"
	@for suffix in odb def gds v; do \
	  ln -f $(VIEWS_FROM)/6_final.$$suffix $(VIEWS_DIR)/$(TOP).$$suffix 2>/dev/null || \
	    cp -f $(VIEWS_FROM)/6_final.$$suffix $(VIEWS_DIR)/$(TOP).$$suffix; \
	done
	@echo "==> abstract"
	@$(VIEWS_ENV) VIEWS_STEP=abstract $(call router,flow/views.tcl,$(VIEWS_DIR)/logs/abstract.log)
	@for corner in $(VIEW_CORNERS); do \
	  echo "==> parasitics at $$corner"; \
	  $(VIEWS_ENV) VIEWS_STEP=parasitics VIEWS_CORNER=$$corner \
	    $(call router,flow/views.tcl,$(VIEWS_DIR)/logs/parasitics_$$corner.log); \
	  for mode in $(VIEW_MODES); do \
	    echo "==> constraints of mode $$mode at $$corner"; \
	    $(VIEWS_ENV) VIEWS_STEP=constraints VIEWS_CORNER=$$corner VIEWS_MODE=$$mode \
	      $(call router,flow/views.tcl,$(VIEWS_DIR)/logs/constraints_$${mode}_$$corner.log); \
	  done; \
	  echo "==> timing model of mode func at $$corner"; \
	  $(VIEWS_ENV) VIEWS_STEP=model VIEWS_CORNER=$$corner \
	    $(call router,flow/views.tcl,$(VIEWS_DIR)/logs/model_$$corner.log); \
	done
	@echo "==> generator line of the abstract, the timing models and the constraints"
	@for view in $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_*.sdc; do \
	  sed -i '1s|^# generated-by: .*|# Generated by flow/views.tcl from the routed database; do not edit|' $$view; done
	@for view in $(VIEWS_DIR)/$(TOP)_*.lib; do \
	  sed -i '1s|^/\* generated-by: .* \*/|/* Generated by flow/views.tcl from the routed database; do not edit */|' $$view; done
	@head -qn 1 $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_*.lib $(VIEWS_DIR)/$(TOP)_*.sdc | sort | uniq -c
	@for corner in $(VIEW_CORNERS); do \
	  echo "==> read-back of the abstract and the timing model at $$corner"; \
	  $(call read_views,$(VIEWS_ENV) READ_VIEWS=block VIEWS_CORNER=$$corner,$(VIEWS_DIR)/logs/read_block_$$corner.log); \
	  for mode in $(VIEW_MODES); do \
	    echo "==> read-back of the constraints of mode $$mode at $$corner, on the netlist and parasitics"; \
	    $(call read_views,$(VIEWS_ENV) READ_VIEWS=constraints VIEWS_CORNER=$$corner VIEWS_MODE=$$mode,$(VIEWS_DIR)/logs/read_$${mode}_$$corner.log); \
	  done; \
	done
	@echo "==> top-level routing trial of the abstract"
	@$(call abstract_route,$(VIEWS_ENV),$(VIEWS_DIR)/logs/abstract_route.log)
	@echo "==> top-level routing trial of the abstract with its pins under obstructions, a planted fault"
	@if $(VIEWS_ENV) VIEWS_LEF=$(VIEWS_DIR)/planted/$(TOP)_covered.lef ROUTE_REPORT_DIR=$(VIEWS_DIR)/planted \
	  $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/abstract_route.tcl > $(VIEWS_DIR)/logs/abstract_route_covered.log 2>&1; then \
	  echo "the routing trial passed a planted fault, see $(VIEWS_DIR)/logs/abstract_route_covered.log"; exit 1; fi; \
	  grep -F 'abstract route failed: ' $(VIEWS_DIR)/logs/abstract_route_covered.log
	@echo "==> read-back of a truncated abstract, a planted fault"
	@$(call read_views_fails,$(VIEWS_ENV) READ_VIEWS=block VIEWS_CORNER=ss VIEWS_LEF=tests/cases/views_truncated.lef,$(VIEWS_DIR)/logs/read_truncated.log,abstract)
	@echo "==> read-back of constraints left unresolved, a planted fault"
	@$(call read_views_fails,$(VIEWS_ENV) READ_VIEWS=constraints VIEWS_CORNER=ss VIEWS_MODE=func VIEWS_SDC=tests/cases/views_unresolved.sdc,$(VIEWS_DIR)/logs/read_unresolved.log,constraints tests/cases/views_unresolved.sdc do not stand alone)
	@echo "==> read-back of shift constraints with the reference put below a clock gate, a planted fault"
	@$(VIEWS_ENV) VIEWS_STEP=constraints VIEWS_CORNER=ss VIEWS_MODE=shift VIEWS_GATED_REFERENCE=1 \
	  $(call router,flow/views.tcl,$(VIEWS_DIR)/logs/constraints_gated_reference.log)
	@$(call read_views_fails,$(VIEWS_ENV) READ_VIEWS=constraints VIEWS_CORNER=ss VIEWS_MODE=shift VIEWS_SDC=$(GATED_REFERENCE_SDC),$(VIEWS_DIR)/logs/read_gated_reference.log,constraints $(GATED_REFERENCE_SDC): reference register without a rising clock edge)

# Picture of each level's final layout for runs/, outside CI. The labels are convert options placed in
# pixels of the halved picture, so each outline has its own. IMAGE_FROM_DEF and IMAGE_OUT give another DEF
# and file to one level's target.
IMAGE_DIR := $(BUILD)/images
IMAGE_LEVELS := frx frx-cr1 frx-south

IMAGE_DEF_frx = $(FLOW_DIR)/6_final.def
IMAGE_OUT_frx = runs/frx_layout.png
IMAGE_LABELS_frx = -annotate +24+316 '< clock entry' -annotate +26+40 'lane 15' -annotate +26+596 'lane 0'

IMAGE_DEF_frx-cr1 = $(CR1_DIR)/flow/6_final.def
IMAGE_OUT_frx-cr1 = runs/frx_cr1_layout.png
IMAGE_LABELS_frx-cr1 = $(IMAGE_LABELS_frx)

IMAGE_DEF_frx-south = $(BUILD)/south/flow/6_final.def
IMAGE_OUT_frx-south = runs/frx_south_layout.png
IMAGE_LABELS_frx-south = -background black -gravity south -splice 0x16 -gravity northwest -annotate +304+485 '^ clock entry' \
  -annotate +22+485 'lane 0' -annotate +548+485 'lane 15'

# $(call image_rule,LEVEL)
define image_rule
.PHONY: image-$1
image-$1: $(or $(IMAGE_FROM_DEF),$(IMAGE_DEF_$1))
	@mkdir -p $(IMAGE_DIR)
	@echo "==> picture of $1 from $$< in $(or $(IMAGE_OUT),$(IMAGE_OUT_$1))"
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$$< IMAGE_PNG=$(IMAGE_DIR)/$1.png \
	  $(OPENROAD) -no_splash -exit flow/image.tcl > $(IMAGE_DIR)/$1.log 2>&1
	convert $(IMAGE_DIR)/$1.png -resize 50% -font DejaVu-Sans -fill yellow -pointsize 13 $(IMAGE_LABELS_$1) \
	  -colors 64 $(or $(IMAGE_OUT),$(IMAGE_OUT_$1))
endef
$(foreach level,$(IMAGE_LEVELS),$(eval $(call image_rule,$(level))))

# Every level from its own DEF. Given here, IMAGE_FROM_DEF or IMAGE_OUT would serve all levels, so make stops.
ifneq ($(filter image,$(MAKECMDGOALS)),)
ifneq ($(IMAGE_FROM_DEF)$(IMAGE_OUT),)
$(error IMAGE_FROM_DEF and IMAGE_OUT are for one level's target, such as image-frx)
endif
endif
image: $(addprefix image-,$(IMAGE_LEVELS))

# Map of the gcells over capacity in a placed congestion report over the RAMs, for runs/, outside CI
CONGESTION_MAP ?= $(BUILD)/images/congestion.png

congestion-map: $(FLOW_DIR)/reports/placed_congestion.rpt
	@mkdir -p $(dir $(CONGESTION_MAP))
	python3 scripts/congestion_map.py --def $(FLOW_DIR)/4_3_place.def --report $< --png $(CONGESTION_MAP)

# Synthesis of the patched copy, which frx-cr1 and frx-south lay out
CR1_RTL_FILES = $(addprefix $(CR1_SRC)/,$(RTL_FILES))
CR1_SYNTH_DIR := $(CR1_DIR)/synth

$(CR1_SYNTH_DIR)/inputs.sha: $(CR1_SRC)/.patched FORCE
	$(call content_stamp,$@,$(CR1_RTL_FILES) $(FUNC_SDC) tools/synth.tcl,$(SYNTH_LIBS) $(SYNTH_DONT_USE) $(SYNTH_FREED))

$(CR1_SYNTH_DIR)/$(TOP).v: $(CR1_SYNTH_DIR)/inputs.sha
	@echo "==> synthesis of the patched copy"
	@$(call synthesize,$(TOP),$(FUNC_SDC),$(CR1_SYNTH_DIR),$(CR1_RTL_FILES),,)

cr1-synth: $(CR1_SYNTH_DIR)/$(TOP).v

# The XOR and XNOR arcs at FF on the routed build, with the libraries read as the flow reads them (SS
# first), as sign-off and the views read them (FF alone) and in the other order, then a run without
# parasitics, which must fail
FF_ARCS_DIR := $(BUILD)/ff_arcs

ff-arcs: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef
	@mkdir -p $(FF_ARCS_DIR)
	@for corners in "ss ff" "ff" "ff ss"; do \
	  name=$$(echo $$corners | tr ' ' _); echo "==> XOR and XNOR arcs with the libraries of $$corners"; \
	  FF_ARCS_DB=$(FLOW_DIR)/6_final.odb FF_ARCS_SPEF=$(FLOW_DIR)/6_final.spef FF_ARCS_CORNERS="$$corners" \
	    FF_ARCS_OUT=$(FF_ARCS_DIR)/$$name $(call measure,scripts/ff_arcs.tcl,$(FF_ARCS_DIR)/$$name.log) || exit 1; \
	done
	python3 scripts/ff_arcs_compare.py $(FF_ARCS_DIR)/ss_ff.pins.tsv $(FF_ARCS_DIR)/ff.pins.tsv > $(FF_ARCS_DIR)/compare.txt
	@head -n 4 $(FF_ARCS_DIR)/compare.txt
	@echo "==> the same without parasitics, a planted fault"
	@if ( FF_ARCS_DB=$(FLOW_DIR)/6_final.odb FF_ARCS_SPEF=$(FF_ARCS_DIR)/missing.spef FF_ARCS_CORNERS=ff \
	  FF_ARCS_OUT=$(FF_ARCS_DIR)/planted $(call measure,scripts/ff_arcs.tcl,$(FF_ARCS_DIR)/planted.log) ) > /dev/null 2>&1; then \
	  echo "the arc report passed a planted fault"; exit 1; fi
	@grep -h -m 1 'no parasitics' $(FF_ARCS_DIR)/planted.log

# Layout measurements on a routed build: hold cells told by the stage that adds them, the cells that
# the layout adds by kind, and the path classes at SS and FF. MEASURED_FLOW names another build's
# stages, which are then read as they stand.
MEASURED_FLOW ?= $(FLOW_DIR)
MEASURE_ENV = RESULTS_DIR=$(MEASURED_FLOW) REPORTS_DIR=$(OWN_DIR) LOG_DIR=$(OWN_DIR)

hold-share: $(MEASURED_FLOW)/6_final.odb
	@echo "==> hold-cell share, SLVT share and utilization of $(MEASURED_FLOW)"
	python3 scripts/cell_shares.py --def $(MEASURED_FLOW)/6_final.def
	@echo "==> hold-cell check on stages with planted faults"
	python3 scripts/cell_shares.py --def tests/cases/hold_cells/6_final.def \
	  --expect-fail hold_share,hold_origin,slvt_share

cell-breakdown: $(MEASURED_FLOW)/6_final.odb
	@mkdir -p $(OWN_DIR)
	@echo "==> cells added by the layout in $(MEASURED_FLOW)"
	python3 scripts/cell_breakdown.py --flow $(MEASURED_FLOW) --report $(OWN_DIR)/cell_breakdown.txt

path-classes: $(MEASURED_FLOW)/6_final.odb
	@mkdir -p $(OWN_DIR)
	@echo "==> path classes of $(MEASURED_FLOW) at SS and FF"
	@$(MEASURE_ENV) PATH_CLASS_TABLE=$(OWN_DIR)/path_classes.rst \
	  $(call measure,scripts/path_classes.tcl,$(OWN_DIR)/path_classes.log)

# frx-cr1: the patched sources synthesized afresh (cr1-synth), laid out on frx's outline with frx's
# settings. Any target of this file runs for it as cr1-TARGET, in build/cr1.
CR1_MAKE = $(MAKE) --no-print-directory CONFIG=signoff/frx_cr1.toml SIGNOFF='$(SIGNOFF_CR1)' LEVEL_SETTINGS=flow/cr1.mk \
  LEVEL_DESIGN=$(CR1_DIR)/design.json FLOW_NETLIST_IN=$(CR1_SYNTH_DIR)/$(TOP).v FLOW_DIR=$(CR1_DIR)/flow \
  OWN_DIR=$(CR1_DIR)/own SCAN_DIR=$(CR1_DIR)/scan EARLY_DIR=$(CR1_DIR)/signoff-early VIEWS_DIR=$(CR1_DIR)/views \
  VIEWS_FROM=$(CR1_DIR)/flow OFFSET_RECORD_FILE=doc/clock_offsets_cr1.rst OFFSET_RECORD_TITLE='Clock offsets of frx-cr1'

cr1-%: cr1 FORCE
	@$(CR1_MAKE) $*

# Derivative frx-south: the same patched sources, laid out on their own outline with the PHY on the south
# edge. Any target of this file runs for it as south-TARGET, in build/south.
SOUTH_DIR := $(BUILD)/south
SOUTH_MAKE = $(MAKE) --no-print-directory CONFIG=signoff/frx_south.toml SIGNOFF='$(SIGNOFF_SOUTH)' LEVEL_SETTINGS=flow/south.mk \
  LEVEL_DESIGN=$(CR1_DIR)/design.json \
  FLOW_NETLIST_IN=$(CR1_SYNTH_DIR)/$(TOP).v FLOW_DIR=$(SOUTH_DIR)/flow OWN_DIR=$(SOUTH_DIR)/own \
  SCAN_DIR=$(SOUTH_DIR)/scan EARLY_DIR=$(SOUTH_DIR)/signoff-early VIEWS_DIR=$(SOUTH_DIR)/views \
  VIEWS_FROM=$(SOUTH_DIR)/flow OFFSET_RECORD_FILE=doc/clock_offsets_south.rst OFFSET_RECORD_TITLE='Clock offsets of frx-south'

south-%: cr1 FORCE
	@$(SOUTH_MAKE) $*

# Protocol models, outside CI
model:
	model/run.sh

# Continuous integration: bench and mutants run beside the layout steps, each on its own threads. Every step
# runs; a layout step after a failed placement of its level is counted as failed. The patched copies of the
# sources are made first, since the benches, the early sign-offs and frx-south's synthesis read them.
CI_LAYOUT_STEPS := place placed-fault eq-flow early check-floorplan check-spares scan-shift xprop unit \
  south-place south-early south-check-floorplan

ci:
	@mkdir -p $(BUILD)/ci
	@$(MAKE) --no-print-directory sources
	@echo "==> ci step bench-mutants and the same for frx-cr1's copy, beside the layout, logs in $(BUILD)/ci/"
	@$(MAKE) --no-print-directory bench-mutants > $(BUILD)/ci/bench-mutants.log 2>&1 & bench=$$!; \
	$(MAKE) --no-print-directory cr1-bench > $(BUILD)/ci/cr1-bench.log 2>&1 & patched=$$!; \
	passed=0; failed=0; layout=ok; south=ok; \
	for step in $(CI_LAYOUT_STEPS); do \
	  echo "==> ci step $$step"; \
	  case $$step in south-place) level=south ;; south-*) level=south-after ;; xprop|unit) level=none ;; *) level=frx ;; esac; \
	  if { [ $$level = frx ] && [ $$layout != ok ]; } || { [ $$level = south-after ] && [ $$south != ok ]; }; then \
	    echo "ci step $$step: not run, the placement failed"; failed=$$((failed + 1)); continue; \
	  fi; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else echo "ci step $$step: FAILED"; failed=$$((failed + 1)); \
	    if [ $$step = place ]; then layout=failed; fi; if [ $$step = south-place ]; then south=failed; fi; fi; \
	done; \
	echo "==> ci step bench-mutants, waiting"; \
	if wait $$bench; then passed=$$((passed + 1)); else echo "ci step bench-mutants: FAILED"; failed=$$((failed + 1)); fi; \
	cat $(BUILD)/ci/bench-mutants.log; \
	echo "==> ci step cr1-bench, waiting"; \
	if wait $$patched; then passed=$$((passed + 1)); else echo "ci step cr1-bench: FAILED"; failed=$$((failed + 1)); fi; \
	cat $(BUILD)/ci/cr1-bench.log; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

clean:
	rm -rf $(BUILD)/synth $(BUILD)/eq $(FLOW_DIR)

FORCE:
