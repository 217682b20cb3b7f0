# MLSD implementation flow
#
# A stage runs again when the content of its inputs changes: each stage has a
# .hash file that is rewritten only when the hash of its inputs differs.

include flow/config.mk

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
export TMPDIR := /tmp

RTL_FILES = $(shell $(PYTHON) flow/design_files.py design.json)
CONFIG := flow/config.tcl flow/config.mk

.PHONY: base-signoff all synth floorplan pdn bumps place scan cts grt route repair final views ci-flow check-floorplan check-floorplan-negative early ci ci-function ci-implementation picture route-picture unit-picture signoff fourstate scan-shift scan-shift-negative slvt-share region-utilization clock-tree-report idle-power own-checks-negative slvt-share-negative region-utilization-negative clock-tree-report-negative idle-power-negative route-check-negative view-figures-negative view-ports view-port-compare-negative repair-misses-negative clean FORCE

all: place

# stamp: hash the named files into the target, keeping its date when nothing changed
define stamp
	@mkdir -p $(@D)
	@test -n "$(strip $(1))"
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# run NAME COMMAND: one tool run with its log and time
define run
	@mkdir -p $(LOGS)
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	if ! $(2) > $(LOGS)/$(1).log 2>&1; then tail -30 $(LOGS)/$(1).log; exit 1; fi; \
	echo "$(1) took $$(( $$(date +%s) - start )) s" | tee $(LOGS)/$(1).time
endef

# Synthesis
synth: $(BUILD)/synth.v

$(BUILD)/synth.hash: FORCE
	@test -n "$(RTL_FILES)"
	$(call stamp,design.json $(RTL_FILES) $(CONFIG) flow/synth.tcl flow/design_files.py flow/unit_report.py)

$(BUILD)/synth.v: $(BUILD)/synth.hash
	$(call run,synth,env MLSD_RTL_FILES="$(RTL_FILES)" $(YOSYS) -c flow/synth.tcl)
	$(PYTHON) flow/unit_report.py $@ $(BUILD)/synth_units.txt build/flow/lib/*.lib $(MACRO_LIB)

# Floorplan
floorplan: $(BUILD)/floorplan.odb

$(BUILD)/floorplan.hash: $(BUILD)/synth.v FORCE
	$(call stamp,$(BUILD)/synth.v $(CONFIG) flow/floorplan.tcl constraints/mlsd_func.sdc)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.hash
	$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl)

# Power grid
pdn: $(BUILD)/pdn.odb

$(BUILD)/pdn.hash: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$(BUILD)/floorplan.odb $(CONFIG) flow/pdn.tcl)

$(BUILD)/pdn.odb: $(BUILD)/pdn.hash
	$(call run,pdn,$(OPENROAD) flow/pdn.tcl)

# Placement
place: $(BUILD)/place.odb

$(BUILD)/place.hash: $(BUILD)/pdn.odb FORCE
	$(call stamp,$(BUILD)/pdn.odb $(CONFIG) flow/place.tcl constraints/mlsd_func.sdc)

$(BUILD)/place.odb: $(BUILD)/place.hash
	$(call run,place,$(OPENROAD) flow/place.tcl)

$(BUILD)/global_place.odb: $(BUILD)/place.hash
	$(call run,global_place,env MLSD_STOP=global $(OPENROAD) flow/place.tcl)

# Port buffers and scan chains
scan: $(BUILD)/scan.odb

$(BUILD)/scan.hash: $(BUILD)/place.odb FORCE
	$(call stamp,$(BUILD)/place.odb $(CONFIG) flow/scan.tcl constraints/mlsd_func.sdc)

$(BUILD)/scan.odb: $(BUILD)/scan.hash
	$(call run,scan,$(OPENROAD) flow/scan.tcl)

# Clock tree
cts: $(BUILD)/cts.odb

$(BUILD)/cts.hash: $(BUILD)/scan.odb FORCE
	$(call stamp,$(BUILD)/scan.odb $(CONFIG) flow/corners.tcl flow/cts.tcl flow/balance_gates.tcl constraints/mlsd_func.sdc)

$(BUILD)/cts.odb: $(BUILD)/cts.hash
	$(call run,cts,$(OPENROAD) flow/cts.tcl)

# Global and detailed routing
grt: $(BUILD)/grt.odb

$(BUILD)/grt.hash: $(BUILD)/cts.odb FORCE
	$(call stamp,$(BUILD)/cts.odb $(CONFIG) flow/corners.tcl flow/grt.tcl constraints/mlsd_func.sdc)

# Two sessions: the repairs on the first route's estimate, then a fresh
# route of the repaired placement and the judgement before detailed routing
$(BUILD)/grt.odb: $(BUILD)/grt.hash
	@rm -f $(BUILD)/grt_repaired.odb
	$(call run,grt_repair,env MLSD_GRT_STEP=repair $(OPENROAD) flow/grt.tcl)
	$(call run,grt,env MLSD_GRT_STEP=route $(OPENROAD) flow/grt.tcl)

route: $(BUILD)/route.odb

$(BUILD)/route.hash: $(BUILD)/grt.odb FORCE
	$(call stamp,$(BUILD)/grt.odb $(CONFIG) flow/drt.tcl)

$(BUILD)/route.odb: $(BUILD)/route.hash
	$(call run,drt,$(OPENROAD) flow/drt.tcl)

# Clock pins at TT: register clock pins over the target move to a nearer
# leaf of their gated clock (flow/clock_pins.tcl), the changed nets are
# routed again in a strip of the die across its full width, every other
# wire there held (flow/strip_route.py, flow/strip_route.tcl, runs/repair-06),
# and the stage fails if any register clock pin is left over the 60 ps TT
# limit. With no pin over the target the routed database goes on unchanged.
clock: $(BUILD)/clock.odb

CLOCK_ROUTING := flow/clock_pins.tcl flow/strip_route.py flow/strip_route.tcl flow/extract.tcl scripts/splice_routes.py \
  flow/clock_markers.tcl scripts/new_markers.py scripts/eco_wires.py scripts/layout_db.py scripts/hold_nets.py
CLOCK_ROUTE_THREADS := 12

$(BUILD)/clock.hash: $(BUILD)/route.odb FORCE
	$(call stamp,$(BUILD)/route.odb $(CONFIG) flow/corners.tcl $(CLOCK_ROUTING) constraints/mlsd_func.sdc)

$(BUILD)/clock.odb: $(BUILD)/clock.hash
	@rm -f $(BUILD)/clock_placed.odb $(BUILD)/clock_routed.odb $(BUILD)/clock_placed_nets.txt $(BUILD)/clock_placed_moves.txt \
	  $(BUILD)/clock_strip.def $(BUILD)/clock_strip_routed.def $(BUILD)/clock_nets.txt $(BUILD)/clock_release.txt
	$(call run,clock_extract,env MLSD_EXTRACT_DB=$(BUILD)/route.odb MLSD_EXTRACT_SPEF=$(BUILD)/route.spef $(OPENROAD) flow/extract.tcl)
	$(call run,clock_mend,env MLSD_CLOCK_STEP=mend MLSD_CLOCK_INPUT=$(BUILD)/route.odb MLSD_CLOCK_SPEF=$(BUILD)/route.spef \
	  MLSD_CLOCK_OUTPUT=$(BUILD)/clock_placed.odb $(OPENROAD) flow/clock_pins.tcl)
	@moves=$$(cat $(BUILD)/clock_placed_moves.txt); \
	if [ "$$moves" = 0 ]; then \
	  echo "clock: no register clock pin over the target; the routed database goes on unchanged"; \
	  cp $(BUILD)/route.odb $(BUILD)/clock_routed.odb; cp $(BUILD)/route.spef $(BUILD)/clock.spef; \
	else $(MAKE) --no-print-directory clock-route; fi
	$(call run,clock_check,env MLSD_CLOCK_STEP=check MLSD_CLOCK_INPUT=$(BUILD)/clock_routed.odb MLSD_CLOCK_SPEF=$(BUILD)/clock.spef \
	  MLSD_CLOCK_OUTPUT=$(BUILD)/clock_check.txt $(OPENROAD) flow/clock_pins.tcl)
	mv $(BUILD)/clock_routed.odb $@

# The moved pins' nets routed in a strip, copied into the database, and
# the router's own rule check run around them before and after
# (flow/clock_markers.tcl): a new marker's other net is routed again with
# them in the next pass, up to three passes. Then the wires are compared
# with the routed database (every net not listed must keep its wires) and
# parasitics extracted. The detailed router on the whole database
# (flow/eco_route.tcl) stopped twice on DRT-1231 at pins far from these
# nets, after about an hour each (runs/route-08).
.PHONY: clock clock-route clock-pins-negative new-markers-negative
CLOCK_PASSES := 1 2 3
clock-route:
	@mkdir -p $(LOGS)
	@cp $(BUILD)/clock_placed_nets.txt $(BUILD)/clock_nets.txt
	@for pass in $(CLOCK_PASSES); do \
	  echo "clock-route: pass $$pass, $$(wc -l < $(BUILD)/clock_nets.txt) nets"; \
	  start=$$(date +%s); \
	  $(OWN_PYTHON) flow/strip_route.py $(BUILD)/clock_placed.odb $(BUILD)/clock_nets.txt $(BUILD)/clock_strip.def --margin 2 \
	    > $(LOGS)/clock_strip_$$pass.log 2>&1 || { tail -20 $(LOGS)/clock_strip_$$pass.log; exit 1; }; \
	  env MLSD_STRIP_DEF=$(BUILD)/clock_strip.def MLSD_STRIP_OUTPUT=$(BUILD)/clock_strip_routed.def \
	    MLSD_STRIP_THREADS=$(CLOCK_ROUTE_THREADS) openroad -no_init -threads $(CLOCK_ROUTE_THREADS) -exit flow/strip_route.tcl \
	    > $(LOGS)/clock_route_$$pass.log 2>&1 || { tail -20 $(LOGS)/clock_route_$$pass.log; exit 1; }; \
	  $(OWN_PYTHON) scripts/splice_routes.py $(BUILD)/clock_placed.odb $(BUILD)/clock_nets.txt $(BUILD)/clock_strip_routed.def \
	    $(BUILD)/clock_routed.odb > $(LOGS)/clock_splice_$$pass.log 2>&1 || { tail -20 $(LOGS)/clock_splice_$$pass.log; exit 1; }; \
	  env MLSD_MARK_STEP=after MLSD_MARK_DB=$(BUILD)/clock_routed.odb MLSD_MARK_NETS=$(BUILD)/clock_nets.txt \
	    MLSD_MARK_OUTPUT=$(BUILD)/clock_markers_after.rpt $(OPENROAD) flow/clock_markers.tcl \
	    > $(LOGS)/clock_markers_after_$$pass.log 2>&1 || { tail -20 $(LOGS)/clock_markers_after_$$pass.log; exit 1; }; \
	  env MLSD_MARK_STEP=before MLSD_MARK_DB=$(BUILD)/route.odb MLSD_MARK_BOX=$(BUILD)/clock_markers_after.box \
	    MLSD_MARK_OUTPUT=$(BUILD)/clock_markers_before.rpt $(OPENROAD) flow/clock_markers.tcl \
	    > $(LOGS)/clock_markers_before_$$pass.log 2>&1 || { tail -20 $(LOGS)/clock_markers_before_$$pass.log; exit 1; }; \
	  status=0; $(PYTHON) scripts/new_markers.py $(BUILD)/clock_markers_before.rpt $(BUILD)/clock_markers_after.rpt \
	    $(BUILD)/clock_nets.txt --release $(BUILD)/clock_release.txt | tee $(LOGS)/clock_new_markers_$$pass.log || status=$$?; \
	  echo "clock-route: pass $$pass took $$(( $$(date +%s) - start )) s"; \
	  if [ $$status = 0 ]; then break; fi; \
	  if [ $$status != 2 ] || [ $$pass = $(lastword $(CLOCK_PASSES)) ]; then \
	    echo "clock-route: new router-rule markers remain after pass $$pass"; exit 1; fi; \
	  cat $(BUILD)/clock_release.txt >> $(BUILD)/clock_nets.txt; \
	done
	$(call run,clock_wires,$(OWN_PYTHON) scripts/eco_wires.py $(BUILD)/route.odb $(BUILD)/clock_routed.odb $(BUILD)/clock_nets.txt)
	$(call run,clock_routed_extract,env MLSD_EXTRACT_DB=$(BUILD)/clock_routed.odb MLSD_EXTRACT_SPEF=$(BUILD)/clock.spef $(OPENROAD) flow/extract.tcl)

# The marker comparison must fail on a report with one marker more than
# its own, and name the other net of that marker.
new-markers-negative:
	@mkdir -p $(OWN_DIR)/negative/markers
	@printf '%s\n' 'violation type: Short' '	srcs: net:net_a net:net_b' '	bbox = (1.0000, 1.0000) - (1.0200, 1.0200) on Layer M3' \
	  > $(OWN_DIR)/negative/markers/before.rpt
	@cat $(OWN_DIR)/negative/markers/before.rpt > $(OWN_DIR)/negative/markers/after.rpt
	@printf '%s\n' 'violation type: Corner Spacing' '	srcs: net:net_a net:net_c' '	bbox = (2.0000, 2.0000) - (2.0200, 2.0200) on Layer M3' \
	  >> $(OWN_DIR)/negative/markers/after.rpt
	@echo net_a > $(OWN_DIR)/negative/markers/nets.txt
	@status=0; $(PYTHON) scripts/new_markers.py $(OWN_DIR)/negative/markers/before.rpt $(OWN_DIR)/negative/markers/after.rpt \
	  $(OWN_DIR)/negative/markers/nets.txt --release $(OWN_DIR)/negative/markers/release.txt \
	  > $(OWN_DIR)/negative/markers/new_markers.log 2>&1 || status=$$?; \
	  if [ $$status != 2 ]; then echo "new_markers did not find the added marker (status $$status)"; exit 1; fi
	@grep -qx net_c $(OWN_DIR)/negative/markers/release.txt
	@echo "new_markers finds a marker that the route added and names its other net, as it must"

# weak_clock_buffer IN OUT: OUT is the routed database IN with the clock
# buffer that has the most sinks swapped to the weakest buffer, which
# delays its registers' clock and slows its net's edges
define weak_clock_buffer
	@mkdir -p $(dir $(2))
	@printf '%s\n' 'read_db $(1)' 'set most 0' \
	  'foreach inst [[ord::get_db_block] getInsts] { if {![string match BUF* [[$$inst getMaster] getName]]} { continue }; set net [[$$inst findITerm Y] getNet]; if {$$net ne "NULL" && [$$net getSigType] eq "CLOCK" && [llength [$$net getITerms]] > $$most} { set most [llength [$$net getITerms]]; set slowest $$inst } }' \
	  '$$slowest swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]' \
	  'write_db $(2)' > $(basename $(2)).tcl
	$(OPENROAD) $(basename $(2)).tcl > $(basename $(2)).log 2>&1
endef

# The check must fail on a routed database whose leaf clock buffer with the
# most sinks is swapped to the weakest buffer.
clock-pins-negative: $(BUILD)/clock.odb
	$(call weak_clock_buffer,$(BUILD)/clock.odb,$(OWN_DIR)/negative/clock/clock_bad.odb)
	@if env MLSD_CLOCK_STEP=check MLSD_CLOCK_INPUT=$(OWN_DIR)/negative/clock/clock_bad.odb MLSD_CLOCK_SPEF=$(BUILD)/clock.spef \
	  MLSD_CLOCK_OUTPUT=$(OWN_DIR)/negative/clock/clock_check.txt $(OPENROAD) flow/clock_pins.tcl > $(OWN_DIR)/negative/clock/check.log 2>&1; then \
	  echo "the clock-pin check passed a database with a weak leaf clock buffer"; exit 1; fi
	@grep -q 'clock_pins: [0-9]* register clock pins over 60 ps at TT' $(OWN_DIR)/negative/clock/check.log
	@echo "the clock-pin check fails on register clock pins over the TT limit, as it must"

# Repair on extracted parasitics: Vt swaps only, made on the database of
# the clock-pin stage (faster cells for setup, slower ones on hold misses); the stage
# fails on any routed slew or capacitance miss, and on hold misses that the
# swaps leave.
repair: $(BUILD)/repair.odb

$(BUILD)/repair.hash: $(BUILD)/clock.odb FORCE
	$(call stamp,$(BUILD)/clock.odb $(BUILD)/clock.spef $(CONFIG) flow/corners.tcl flow/repair.tcl flow/vt_swaps.tcl flow/apply_swaps.tcl constraints/mlsd_func.sdc)

$(BUILD)/repair.odb: $(BUILD)/repair.hash
	@rm -f $(BUILD)/repair_swaps.txt $(BUILD)/repair_misses.txt $(BUILD)/repair_misses_before.txt
	$(call run,repair,env MLSD_REPAIR_INPUT=$(BUILD)/clock.odb MLSD_REPAIR_SPEF=$(BUILD)/clock.spef $(OPENROAD) flow/repair.tcl)
	$(call run,repair_swaps,env MLSD_SWAP_LIST=$(BUILD)/repair_swaps.txt MLSD_SWAP_OUTPUT=$@ \
	  MLSD_SWAP_INPUT=$(BUILD)/clock.odb $(OPENROAD) flow/apply_swaps.tcl)

# The routed repair must fail on a routed database with hold and slew
# misses: the clock buffer with the most sinks swapped to the weakest
# buffer delays its registers' clock and slows its net's edges.
repair-misses-negative: $(BUILD)/repair.odb
	$(call weak_clock_buffer,$(BUILD)/clock.odb,$(OWN_DIR)/negative/repair/route_bad.odb)
	@if env MLSD_REPAIR_INPUT=$(OWN_DIR)/negative/repair/route_bad.odb MLSD_REPAIR_OUTPUT=$(OWN_DIR)/negative/repair \
	  MLSD_REPAIR_SPEF=$(BUILD)/clock.spef $(OPENROAD) flow/repair.tcl > $(OWN_DIR)/negative/repair/repair.log 2>&1; then \
	  echo "the routed repair passed a database with a weak clock buffer"; exit 1; fi
	@grep -q 'repair: [0-9]* hold, slew or capacitance misses on the routed parasitics after the Vt swaps' $(OWN_DIR)/negative/repair/repair.log
	@echo "the routed repair fails on routed hold and slew misses, as it must"

# Fill, final database, netlist, parasitics and GDS
final: $(BUILD)/final.gds

$(BUILD)/final.hash: $(BUILD)/repair.odb FORCE
	$(call stamp,$(BUILD)/repair.odb $(CONFIG) flow/corners.tcl flow/final.tcl constraints/mlsd_func.sdc)

$(BUILD)/final.odb: $(BUILD)/final.hash
	$(call run,final,$(OPENROAD) flow/final.tcl)

KIT := $(FLOW_HOME)/platforms/asap7
MACRO_LEF := $(KIT)/lef/fakeregfile_64x64.lef
PYTHON_EXE ?= python3
$(BUILD)/gds.hash: $(BUILD)/final.odb FORCE
	$(call stamp,$(BUILD)/final.def flow/stream_gds.py)

$(BUILD)/final.gds: $(BUILD)/gds.hash
	$(call run,gds,$(PYTHON_EXE) flow/stream_gds.py $(BUILD)/final.def $@ --lyt $(KIT)/KLayout/asap7.lyt \
	  --lef $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEF) \
	  --gds $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) --allow-empty 'fakeregfile*')

# Bump feed points of the IR check, generated from the power grid and committed
bumps: $(BUILD)/pdn.odb
	$(OPENROAD_PYTHON) scripts/bump_sources.py $< signoff/mlsd.bumps.toml

# Hand-off views of both revisions: GDS, LEF, Liberty at SS, TT and FF,
# netlist, parasitics and the constraints of each mode
.PHONY: eco-views
VIEWS_OPENROAD := openroad -no_init -threads 4 -exit
VIEWS_ENV = MLSD_VIEWS_NAME=$(VIEWS_NAME) MLSD_VIEWS_DB=$(VIEWS_FINAL).odb MLSD_VIEWS_SPEF=$(VIEWS_FINAL).spef \
  MLSD_VIEWS_SDC=$(VIEWS_SDC) MLSD_VIEWS_DIR=$(VIEWS_DIR)
VIEWS_FILES = $(VIEWS_NAME).gds $(VIEWS_NAME).lef $(VIEWS_NAME)_SS.lib $(VIEWS_NAME)_TT.lib $(VIEWS_NAME)_FF.lib \
  $(VIEWS_NAME).v $(VIEWS_NAME)_all_corners.spef $(VIEWS_NAME)_func.sdc $(VIEWS_NAME)_shift.sdc

# The kit's extraction rules have one RC corner, so one SPEF serves SS, TT
# and FF, and its name says so.
define revision_views
	@rm -rf $(VIEWS_DIR)
	@mkdir -p $(VIEWS_DIR)
	$(call run,views_SS,env MLSD_CORNER=SS $(VIEWS_ENV) $(VIEWS_OPENROAD) flow/views.tcl)
	$(call run,views_TT,env MLSD_CORNER=TT $(VIEWS_ENV) $(VIEWS_OPENROAD) flow/views.tcl)
	$(call run,views_FF,env MLSD_CORNER=FF $(VIEWS_ENV) $(VIEWS_OPENROAD) flow/views.tcl)
	cp $(VIEWS_FINAL).gds $(VIEWS_DIR)/$(VIEWS_NAME).gds
	cp $(VIEWS_FINAL).v $(VIEWS_DIR)/$(VIEWS_NAME).v
	cp $(VIEWS_FINAL).spef $(VIEWS_DIR)/$(VIEWS_NAME)_all_corners.spef
	cp $(VIEWS_SDC) $(VIEWS_DIR)/$(VIEWS_NAME)_func.sdc
	cp constraints/mlsd_shift.sdc $(VIEWS_DIR)/$(VIEWS_NAME)_shift.sdc
	@cd $(VIEWS_DIR) && for view in $(VIEWS_FILES); do \
	  if [ ! -s $$view ]; then echo "views: $$view is missing or empty"; exit 1; fi; done
	@ls -l $(VIEWS_DIR)
	$(PYTHON) scripts/view_figures.py $(foreach corner,SS TT FF,$(VIEWS_DIR)/$(VIEWS_NAME)_$(corner).lib) | tee $(VIEWS_DIR)/$(VIEWS_NAME)_figures.txt
endef

# The Liberty check must fail on a view without one hold arc and on the
# corners given in the wrong order.
view-figures-negative:
	@mkdir -p $(OWN_DIR)/negative
	@test -s $(BUILD)/views/mlsd_SS.lib || { echo "view-figures-negative: make views first"; exit 1; }
	sed '0,/hold_rising/s//hold_falling/' $(BUILD)/views/mlsd_SS.lib > $(OWN_DIR)/negative/views_SS.lib
	@if $(PYTHON) scripts/view_figures.py $(OWN_DIR)/negative/views_SS.lib $(BUILD)/views/mlsd_TT.lib $(BUILD)/views/mlsd_FF.lib \
	  > $(OWN_DIR)/negative/views_hold.log 2>&1; then echo "view_figures passed a view without a hold arc"; exit 1; fi
	@grep -q 'view_figures FAIL: SS: input .* has no hold arc' $(OWN_DIR)/negative/views_hold.log
	@if $(PYTHON) scripts/view_figures.py $(BUILD)/views/mlsd_FF.lib $(BUILD)/views/mlsd_TT.lib $(BUILD)/views/mlsd_SS.lib \
	  > $(OWN_DIR)/negative/views_order.log 2>&1; then echo "view_figures passed the corners in the wrong order"; exit 1; fi
	@grep -q 'clock-to-output not ordered SS > TT > FF' $(OWN_DIR)/negative/views_order.log
	@echo "view_figures fails on a missing hold arc and on corners out of order, as it must"

# Port timing of each revision's Liberty view against its netlist and
# parasitics, under the same port constraints, at SS and FF
# (scripts/view_port_timing.tcl, scripts/view_port_compare.py). A report
# for the integration notes: it fails only when a run or a log fails.
.PHONY: view-ports view-port-compare-negative
define view_ports
	@mkdir -p $(2)/ports
	@for corner in SS FF; do for form in model netlist; do \
	  echo "view_port_timing $(1) $$corner $$form"; \
	  env MLSD_VIEWS_DIR=$(2) MLSD_VIEWS_NAME=$(1) MLSD_CORNER=$$corner MLSD_FORM=$$form MLSD_WORK=$(2)/ports \
	    sta -no_init -exit scripts/view_port_timing.tcl > $(2)/ports/$${corner}_$$form.log 2>&1 \
	    || { tail -20 $(2)/ports/$${corner}_$$form.log; exit 1; }; \
	done; done
	@for corner in SS FF; do \
	  $(PYTHON) scripts/view_port_compare.py $$corner $(2)/ports/$${corner}_model.log $(2)/ports/$${corner}_netlist.log \
	    || exit 1; done > $(2)/$(1)_ports.txt
	@cat $(2)/$(1)_ports.txt
endef

view-ports:
	@test -s $(BUILD)/views/mlsd_SS.lib || { echo "view-ports: make views first"; exit 1; }
	$(call view_ports,mlsd,$(BUILD)/views)
	$(call view_ports,mlsd_eco,$(ECO_BUILD)/views)

# The comparison must fail on a log that has lost a port.
view-port-compare-negative:
	@test -s $(BUILD)/views/ports/SS_model.log || { echo "view-port-compare-negative: make view-ports first"; exit 1; }
	@mkdir -p $(OWN_DIR)/negative
	grep -v '^port out_valid ' $(BUILD)/views/ports/SS_netlist.log > $(OWN_DIR)/negative/SS_netlist.log
	@if $(PYTHON) scripts/view_port_compare.py SS $(BUILD)/views/ports/SS_model.log $(OWN_DIR)/negative/SS_netlist.log \
	  > $(OWN_DIR)/negative/view_ports.log 2>&1; then echo "view_port_compare passed a log without a port"; exit 1; fi
	@grep -q 'view_port_compare FAIL: the logs differ in ports: out_valid' $(OWN_DIR)/negative/view_ports.log
	@echo "view_port_compare fails on a log that has lost a port, as it must"

views: private VIEWS_NAME := mlsd
views: private VIEWS_FINAL := $(BUILD)/final
views: private VIEWS_SDC := constraints/mlsd_func.sdc
views: private VIEWS_DIR := $(BUILD)/views
views: $(BUILD)/final.gds
	$(revision_views)
	$(MAKE) --no-print-directory eco-views

# eco.mk comes later, so its names are expanded when the recipe runs.
eco-views: private VIEWS_NAME := mlsd_eco
eco-views: private VIEWS_FINAL = $(ECO_FINAL)
eco-views: private VIEWS_SDC := constraints/mlsd_eco_func.sdc
eco-views: private VIEWS_DIR = $(ECO_BUILD)/views
eco-views: private LOGS = $(ECO_LOGS)
eco-views: eco-final
	$(revision_views)

# Checks
check-floorplan: $(BUILD)/floorplan.odb $(BUILD)/place.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $^

# The check must fail on a floorplan with a rotated bank and a pin on the wrong edge.
check-floorplan-negative: $(BUILD)/floorplan.odb
	@mkdir -p build/flow
	@printf '%s\n' 'read_db $<' \
	  'foreach inst [[ord::get_db_block] getInsts] { if {[[$$inst getMaster] isBlock]} { $$inst setPlacementStatus PLACED; $$inst setOrient R180; $$inst setPlacementStatus FIRM; break } }' \
	  'place_pin -pin_name in_valid -layer M5 -location {20 0} -pin_size {0.024 0.192} -force_to_die_boundary' \
	  'write_db build/flow/floorplan_bad.odb' > build/flow/floorplan_bad.tcl
	$(OPENROAD) build/flow/floorplan_bad.tcl > build/flow/floorplan_bad.log 2>&1
	@if $(OPENROAD_PYTHON) scripts/check_floorplan.py build/flow/floorplan_bad.odb > build/flow/check_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@grep -q 'is R180' build/flow/check_bad.log
	@grep -q 'port in_valid is on' build/flow/check_bad.log
	@echo "check_floorplan fails on a bad floorplan, as it must"

ci-flow: $(BUILD)/global_place.odb check-floorplan-negative
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(BUILD)/floorplan.odb $(BUILD)/global_place.odb

early: $(BUILD)/place.odb
	$(SIGNOFF) run signoff/mlsd.toml --early $(BUILD)/place.odb

# CI: the cases and the model first, then the sign-off function checks and
# the flow through global placement side by side
ci:
	$(PYTHON) tests/gen_cases.py --check
	$(PYTHON) -m pytest -q tests
	$(MAKE) -j2 ci-function ci-implementation

ci-function:
	$(SIGNOFF) run signoff/mlsd.toml -j 6 --only lock,design,bench,coverage,mutants --out build/signoff/function

ci-implementation: ci-flow
	$(SIGNOFF) run signoff/mlsd.toml -j 3 --early $(BUILD)/global_place.odb

# Picture of the placed layout for runs/
picture: $(BUILD)/place.odb
	MLSD_PICTURE_DB=$< MLSD_PICTURE=$(BUILD)/place.png $(OPENROAD_PYTHON) flow/layout_picture.py

# Sign-off: the signoff command on the final database and GDS, then the
# project's own checks for what it does not measure. The base and the ECO
# revision are judged side by side, every part runs, and the target fails
# if any of them failed.
SIGNOFF_CORES := 6
# Both revisions are built first, so that the two sign-offs run side by
# side with nothing else. An ECO revision that does not build fails its
# sign-off below, and the base is still judged.
signoff: $(BUILD)/final.gds
	@$(MAKE) --no-print-directory eco || echo "make signoff: the ECO revision did not build; its sign-off fails below"
	@$(MAKE) --no-print-directory -j2 -k base-signoff eco-signoff

base-signoff: $(BUILD)/final.gds
	@failed=""; \
	$(SIGNOFF) run signoff/mlsd.toml -j $(SIGNOFF_CORES) --record || failed="$$failed signoff"; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "make base-signoff: failed:$$failed"; exit 1; fi

OWN_CHECKS := fourstate scan-shift slvt-share region-utilization clock-tree-report idle-power

fourstate:
	bash tests/fourstate/run.sh

# Scan shift simulation of a placed or routed database
DB ?= $(BUILD)/final.odb
scan-shift: $(DB)
	$(PYTHON) scripts/scan_shift.py --work build/scan_sim/$(basename $(notdir $(DB))) $(DB)

# The scan shift check must fail on broken copies of the stitched netlist.
scan-shift-negative: $(BUILD)/scan.odb
	PYTHON=$(PYTHON) tests/scan/negative.sh $<

# Own checks on the final database: Vt mix, region use, clock tree and idle
# power. Each has a negative case that must fail.
OWN_DIR := build/own_checks
OWN_PYTHON := openroad -python -threads 2 -no_init -exit
FINAL := $(BUILD)/final

slvt-share: $(FINAL).odb
	@mkdir -p $(OWN_DIR)
	$(OWN_PYTHON) scripts/slvt_share.py $< | tee $(OWN_DIR)/slvt_share.log

region-utilization: $(FINAL).odb
	@mkdir -p $(OWN_DIR)
	$(OWN_PYTHON) scripts/region_utilization.py $< | tee $(OWN_DIR)/region_utilization.log

clock-tree-report: $(FINAL).odb
	@mkdir -p $(OWN_DIR)
	$(OWN_PYTHON) scripts/clock_tree_report.py $< $(FINAL).spef | tee $(OWN_DIR)/clock_tree_report.log

idle-power: $(FINAL).odb
	@mkdir -p $(OWN_DIR)
	$(PYTHON) scripts/idle_power.py --database $< --netlist $(FINAL).v --spef $(FINAL).spef \
	  --work $(OWN_DIR)/power | tee $(OWN_DIR)/idle_power.log

own-checks-negative: repair-misses-negative clock-pins-negative new-markers-negative slvt-share-negative region-utilization-negative clock-tree-report-negative idle-power-negative eco-count-negative eco-root-gates-negative route-check-negative

# The wire check of the ECO rounds (scripts/eco_wires.py) on a copy whose
# first routed signal net has lost its wires and that lists no net as
# routed again
route-check-negative: $(FINAL).odb
	@mkdir -p $(OWN_DIR)/negative
	@printf '%s\n' 'read_db $<' \
	  'foreach net [[ord::get_db_block] getNets] { if {![$$net isSpecial] && [$$net getWire] ne "NULL"} { odb::dbWire_destroy [$$net getWire]; puts "destroyed [$$net getName]"; break } }' \
	  'write_db $(OWN_DIR)/negative/wires.odb' > $(OWN_DIR)/negative/wires.tcl
	$(OPENROAD) $(OWN_DIR)/negative/wires.tcl > $(OWN_DIR)/negative/wires.log 2>&1
	@: > $(OWN_DIR)/negative/wires_nets.txt
	@if $(OWN_PYTHON) scripts/eco_wires.py $< $(OWN_DIR)/negative/wires.odb $(OWN_DIR)/negative/wires_nets.txt > $(OWN_DIR)/negative/wires_check.log 2>&1; then \
	  echo "eco_wires passed a database with a net that lost its wires"; exit 1; fi
	@grep -q 'eco_wires FAIL: 1 unchanged nets lost their wires' $(OWN_DIR)/negative/wires_check.log
	@echo "eco_wires fails on a database where an unchanged net lost its wires, as it must"

# Every LVT cell swapped to its SLVT twin
slvt-share-negative: $(FINAL).odb
	@mkdir -p $(OWN_DIR)/negative
	@printf '%s\n' 'read_db $<' \
	  'foreach inst [[ord::get_db_block] getInsts] { if {[regsub {_ASAP7_75t_L$$} [[$$inst getMaster] getName] _ASAP7_75t_SL twin]} { $$inst swapMaster [[ord::get_db] findMaster $$twin] } }' \
	  'write_db $(OWN_DIR)/negative/slvt.odb' > $(OWN_DIR)/negative/slvt.tcl
	$(OPENROAD) $(OWN_DIR)/negative/slvt.tcl > $(OWN_DIR)/negative/slvt.log 2>&1
	@if $(OWN_PYTHON) scripts/slvt_share.py $(OWN_DIR)/negative/slvt.odb > $(OWN_DIR)/negative/slvt_check.log 2>&1; then \
	  echo "slvt_share passed an all-SLVT design"; exit 1; fi
	@grep -q 'slvt_share FAIL: SLVT' $(OWN_DIR)/negative/slvt_check.log
	@echo "slvt_share fails on an all-SLVT design, as it must"

# The middle region's movable cells shifted into the east region
region-utilization-negative: $(FINAL).odb
	@mkdir -p $(OWN_DIR)/negative
	@printf '%s\n' 'read_db $<' 'set block [ord::get_db_block]' \
	  'foreach region [$$block getRegions] { set box([$$region getName]) [lindex [$$region getBoundaries] 0] }' \
	  'set shift [expr {[$$box(east) xMin] - [$$box(middle) xMin]}]' \
	  'foreach inst [$$block getInsts] { lassign [$$inst getLocation] x y; if {[$$inst getPlacementStatus] eq "PLACED" && $$x >= [$$box(middle) xMin] && $$x < [$$box(middle) xMax]} { $$inst setLocation [expr {$$x + $$shift}] $$y } }' \
	  'write_db $(OWN_DIR)/negative/regions.odb' > $(OWN_DIR)/negative/regions.tcl
	$(OPENROAD) $(OWN_DIR)/negative/regions.tcl > $(OWN_DIR)/negative/regions.log 2>&1
	@if $(OWN_PYTHON) scripts/region_utilization.py $(OWN_DIR)/negative/regions.odb > $(OWN_DIR)/negative/regions_check.log 2>&1; then \
	  echo "region_utilization passed an overfull east region"; exit 1; fi
	@grep -q 'region_utilization FAIL:' $(OWN_DIR)/negative/regions_check.log
	@echo "region_utilization fails on an overfull east region, as it must"

# The clock buffer with the most sinks swapped to the weakest buffer, which delays its whole subtree
clock-tree-report-negative: $(FINAL).odb
	@mkdir -p $(OWN_DIR)/negative
	@printf '%s\n' 'read_db $<' 'set most 0' \
	  'foreach inst [[ord::get_db_block] getInsts] { if {![string match BUF* [[$$inst getMaster] getName]]} { continue }; set net [[$$inst findITerm Y] getNet]; if {$$net ne "NULL" && [$$net getSigType] eq "CLOCK" && [llength [$$net getITerms]] > $$most} { set most [llength [$$net getITerms]]; set slowest $$inst } }' \
	  '$$slowest swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]' \
	  'write_db $(OWN_DIR)/negative/clock_tree.odb' > $(OWN_DIR)/negative/clock_tree.tcl
	$(OPENROAD) $(OWN_DIR)/negative/clock_tree.tcl > $(OWN_DIR)/negative/clock_tree.log 2>&1
	@if $(OWN_PYTHON) scripts/clock_tree_report.py $(OWN_DIR)/negative/clock_tree.odb $(FINAL).spef > $(OWN_DIR)/negative/clock_tree_check.log 2>&1; then \
	  echo "clock_tree_report passed a tree with a slow branch"; exit 1; fi
	@grep -q 'clock_tree clk FAIL' $(OWN_DIR)/negative/clock_tree_check.log
	@echo "clock_tree_report fails on a tree with a slow branch, as it must"

# Every clock gate held open by its test enable
idle-power-negative: $(FINAL).odb
	@mkdir -p $(OWN_DIR)/negative
	sed -E -f tests/power/open_clock_gates.sed $(FINAL).v > $(OWN_DIR)/negative/gates_open.v
	@test $$(grep -c "SE(1'b1)" $(OWN_DIR)/negative/gates_open.v) -gt 0
	@if $(PYTHON) scripts/idle_power.py --database $< --netlist $(OWN_DIR)/negative/gates_open.v --spef $(FINAL).spef \
	  --work $(OWN_DIR)/negative/power > $(OWN_DIR)/negative/idle_power.log 2>&1; then \
	  echo "idle_power passed with the clock gates held open"; exit 1; fi
	@grep -q 'idle_power FAIL: idle' $(OWN_DIR)/negative/idle_power.log
	@echo "idle_power fails with the clock gates held open, as it must"

# Pictures of the routed layout and of its routing use by tile
route-picture: $(BUILD)/final.gds
	MLSD_PICTURE_GDS=$< MLSD_LAYER_PROPERTIES=$(KIT)/KLayout/asap7.lyp MLSD_PICTURE=$(BUILD)/final.png \
	  MLSD_USE_PICTURE=$(BUILD)/final_use.png $(PYTHON_EXE) flow/route_picture.py

# The README's picture of the final database: cells by unit, banks and
# engines named, signal wires pale, M7 power straps as outlines
unit-picture: $(BUILD)/final.odb
	$(PYTHON_EXE) flow/unit_picture.py $(BUILD)/final.def $(BUILD)/final_units.png \
	  --lef $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEF)

clean:
	rm -rf $(BUILD) build/flow

# ECO revision at 941 ps
include eco.mk
