# ECO revision at 941 ps: rounds on a copy of the base's final database

ECO_BUILD := build/mlsd_eco
ECO_LOGS := $(ECO_BUILD)/logs
ECO_BASE ?= $(BUILD)/final
ECO_FINAL := $(ECO_BUILD)/final
ECO_OPENROAD := openroad -no_init -threads 4 -exit
ECO_CONFIG = $(CONFIG) flow/corners.tcl eco/session.tcl constraints/mlsd_eco_func.sdc
ECO_OWN_DIR := $(ECO_BUILD)/own_checks

# Rounds in order; a round reads the database and parasitics of the one before.
# Round 2 (eco/round2.tcl: long nets split, routed by flow/eco_route.tcl)
# is not run on this base: its estimate read worse than round 1, and the
# detailed router on the whole database stopped on DRT-1231 and left
# violations against the power grid (runs/eco-15). It runs at commit
# f2256f9.
ECO_ROUNDS := round1 round3
ECO_LAST := $(ECO_BUILD)/$(lastword $(ECO_ROUNDS))

.PHONY: eco $(addprefix eco-,$(ECO_ROUNDS)) eco-final eco-count eco-count-negative \
  eco-root-gates eco-root-gates-negative eco-scan-shift eco-signoff

eco: $(ECO_FINAL).gds

# The run macro logs under LOGS. Private keeps that setting from the base's
# stages, which these targets may remake.
$(ECO_BUILD)/%: private LOGS := $(ECO_LOGS)

# Round 1: Vt swaps (repair_timing's, then faster launch and capture flops),
# timed on the base and then made on a copy of it
eco-round1: $(ECO_BUILD)/round1.odb

$(ECO_BUILD)/round1.hash: $(ECO_BASE).odb FORCE
	$(call stamp,$(ECO_BASE).odb $(ECO_BASE).spef $(ECO_CONFIG) eco/round1.tcl flow/vt_swaps.tcl flow/apply_swaps.tcl)

$(ECO_BUILD)/round1.odb: $(ECO_BUILD)/round1.hash
	$(call run,eco_round1,env MLSD_ECO_INPUT=$(ECO_BASE).odb MLSD_ECO_SPEF=$(ECO_BASE).spef MLSD_ECO_OUTPUT=$(ECO_BUILD) $(ECO_OPENROAD) eco/round1.tcl)
	$(call run,eco_round1_apply,env MLSD_SWAP_INPUT=$(ECO_BASE).odb MLSD_SWAP_LIST=$(ECO_BUILD)/round1_swaps.txt MLSD_SWAP_OUTPUT=$@ $(ECO_OPENROAD) flow/apply_swaps.tcl)

# A round that adds cells writes its database with the changed nets
# unrouted. They are routed in boxes of the die, every other wire held,
# with the router's own rule check before and after in each box
# (flow/eco_box_route.sh, flow/box_route.py, the clock-pin stage's strip
# router and marker check); scripts/eco_wires.py then fails on any net
# outside the routed list whose wires changed and on any routed net left
# without wires.
ECO_ROUTE_THREADS := 6
ECO_ROUTE_JOBS := 2
ECO_ROUTING := flow/eco_box_route.sh flow/box_route.py flow/strip_route.py flow/strip_route.tcl scripts/splice_routes.py \
  flow/clock_markers.tcl scripts/new_markers.py scripts/eco_wires.py scripts/layout_db.py scripts/hold_nets.py eco/extract.tcl

# Round 3: useful skew at the failing capture flops by delay buffers on
# their leaf clock nets, launch flops clocked one level up, with pads on
# the scan inputs that lose hold
eco-round3: $(ECO_BUILD)/round3.odb

# The round's session and its route are stamped apart, so that a change to
# the routing scripts restarts from the round's placed database.
$(ECO_BUILD)/round3_placed.hash: $(ECO_BUILD)/round1.odb FORCE
	$(call stamp,$(ECO_BUILD)/round1.odb $(ECO_BUILD)/round1.spef $(ECO_CONFIG) eco/round3.tcl)

$(ECO_BUILD)/round3_placed.odb: $(ECO_BUILD)/round3_placed.hash
	@rm -f $@
	$(call run,eco_round3,env MLSD_ECO_INPUT=$(ECO_BUILD)/round1.odb MLSD_ECO_SPEF=$(ECO_BUILD)/round1.spef MLSD_ECO_OUTPUT=$(ECO_BUILD) $(ECO_OPENROAD) eco/round3.tcl)

$(ECO_BUILD)/round3.hash: $(ECO_BUILD)/round3_placed.odb FORCE
	$(call stamp,$(ECO_BUILD)/round3_placed.odb $(ECO_BUILD)/round3_nets.txt $(ECO_BUILD)/round3_changes.txt $(ECO_BUILD)/round1.odb $(ECO_ROUTING))

$(ECO_BUILD)/round3.odb: $(ECO_BUILD)/round3.hash
	@rm -f $@ $(ECO_BUILD)/round3_routed.odb
	$(call run,eco_round3_route,flow/eco_box_route.sh $(ECO_BUILD)/round3_placed.odb $(ECO_BUILD)/round1.odb $(ECO_BUILD)/round3_nets.txt $(ECO_BUILD)/round3_changes.txt \
	  $(ECO_BUILD)/round3_routed.odb $(ECO_BUILD)/round3_boxes $(ECO_ROUTE_THREADS) $(ECO_ROUTE_JOBS))
	$(call run,eco_round3_wires,$(OWN_PYTHON) scripts/eco_wires.py $(ECO_BUILD)/round1.odb $(ECO_BUILD)/round3_routed.odb $(ECO_BUILD)/round3_boxes/routed.nets)
	$(call run,eco_round3_extract,env MLSD_ECO_ROUND=round3 MLSD_ECO_INPUT=$(ECO_BUILD)/round3_routed.odb MLSD_ECO_SPEF=$(ECO_BUILD)/round3.spef $(ECO_OPENROAD) eco/extract.tcl)
	mv $(ECO_BUILD)/round3_routed.odb $@

# Final database, DEF, netlist, parasitics and GDS from the last round
eco-final: $(ECO_FINAL).gds

$(ECO_FINAL).hash: $(ECO_LAST).odb FORCE
	$(call stamp,$(ECO_LAST).odb $(ECO_LAST).spef flow/config.tcl eco/final.tcl)

$(ECO_FINAL).odb: $(ECO_FINAL).hash
	$(call run,eco_final,env MLSD_ECO_INPUT=$(ECO_LAST).odb MLSD_ECO_OUTPUT=$(ECO_BUILD) $(ECO_OPENROAD) eco/final.tcl)

$(ECO_BUILD)/gds.hash: $(ECO_FINAL).odb FORCE
	$(call stamp,$(ECO_FINAL).def flow/stream_gds.py)

$(ECO_FINAL).gds: $(ECO_BUILD)/gds.hash
	$(call run,eco_gds,$(PYTHON_EXE) flow/stream_gds.py $(ECO_FINAL).def $@ --lyt $(KIT)/KLayout/asap7.lyt \
	  --lef $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEF) \
	  --gds $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) --allow-empty 'fakeregfile*')

# Changed instances and flops over all rounds, against the base
eco-count: $(ECO_BASE).odb $(ECO_FINAL).odb
	@mkdir -p $(ECO_OWN_DIR)
	$(OWN_PYTHON) scripts/eco_count.py $^ --list $(ECO_OWN_DIR)/eco_changes.txt | tee $(ECO_OWN_DIR)/eco_count.log

# Every LVT cell of the base swapped to SLVT, one flop added, and one
# flop's clock pin moved to the clk port's net
eco-count-negative: $(ECO_BASE).odb
	@mkdir -p $(ECO_OWN_DIR)/negative
	@printf '%s\n' 'read_db $<' 'set block [ord::get_db_block]' \
	  'foreach inst [$$block getInsts] { if {[regsub {_ASAP7_75t_L$$} [[$$inst getMaster] getName] _ASAP7_75t_SL twin]} { $$inst swapMaster [[ord::get_db] findMaster $$twin] } }' \
	  'set flop [odb::dbInst_create $$block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] eco_negative_flop]' \
	  '$$flop setLocation 20000 20000' '$$flop setPlacementStatus PLACED' \
	  'set root [[$$block findBTerm clk] getNet]' \
	  'foreach inst [$$block getInsts] { set pin [$$inst findITerm CLK]; if {[[$$inst getMaster] isSequential] && $$pin ne "NULL" && [$$pin getNet] ne "NULL" && [$$pin getNet] ne $$root} { $$pin disconnect; $$pin connect $$root; break } }' \
	  'write_db $(ECO_OWN_DIR)/negative/eco_bad.odb' > $(ECO_OWN_DIR)/negative/eco_bad.tcl
	$(ECO_OPENROAD) $(ECO_OWN_DIR)/negative/eco_bad.tcl > $(ECO_OWN_DIR)/negative/eco_bad.log 2>&1
	@if $(OWN_PYTHON) scripts/eco_count.py $< $(ECO_OWN_DIR)/negative/eco_bad.odb > $(ECO_OWN_DIR)/negative/eco_count.log 2>&1; then \
	  echo "eco_count passed a database with every LVT cell swapped and a new flop"; exit 1; fi
	@grep -q 'eco_count FAIL: .* instances changed, over the limit' $(ECO_OWN_DIR)/negative/eco_count.log
	@grep -q 'eco_count FAIL: 1 flops added' $(ECO_OWN_DIR)/negative/eco_count.log
	@grep -q 'reconnected 1$$' $(ECO_OWN_DIR)/negative/eco_count.log
	@echo "eco_count fails on a database over the limit and with a new flop, and counts a flop clocked from another net, as it must"

# The eleven root clock gates against the base: cell, place, pins, the
# cells that drive them from clk and the registers that they clock
eco-root-gates: $(ECO_BASE).odb $(ECO_FINAL).odb
	@mkdir -p $(ECO_OWN_DIR)
	$(OWN_PYTHON) scripts/root_gates.py $^ | tee $(ECO_OWN_DIR)/root_gates.log

# Every clock gate moved one site east, and the buffers on the clk
# port's net resized to BUFx2
eco-root-gates-negative: $(ECO_BASE).odb
	@mkdir -p $(ECO_OWN_DIR)/negative
	@printf '%s\n' 'read_db $<' 'set block [ord::get_db_block]' \
	  'foreach inst [$$block getInsts] { if {[string match ICG* [[$$inst getMaster] getName]]} { lassign [$$inst getLocation] x y; $$inst setPlacementStatus PLACED; $$inst setLocation [expr {$$x + 54}] $$y } }' \
	  'foreach iterm [[[$$block findBTerm clk] getNet] getITerms] { set cell [[$$iterm getInst] getMaster]; if {[regsub {^BUFx[0-9]+f?_} [$$cell getName] BUFx2_ twin] && $$twin ne [$$cell getName]} { [$$iterm getInst] swapMaster [[ord::get_db] findMaster $$twin] } }' \
	  'write_db $(ECO_OWN_DIR)/negative/root_gates_bad.odb' > $(ECO_OWN_DIR)/negative/root_gates_bad.tcl
	$(ECO_OPENROAD) $(ECO_OWN_DIR)/negative/root_gates_bad.tcl > $(ECO_OWN_DIR)/negative/root_gates_bad.log 2>&1
	@if $(OWN_PYTHON) scripts/root_gates.py $< $(ECO_OWN_DIR)/negative/root_gates_bad.odb > $(ECO_OWN_DIR)/negative/root_gates.log 2>&1; then \
	  echo "root_gates passed a database with every root clock gate moved and its drive from clk resized"; exit 1; fi
	@test $$(grep -c 'root_gates FAIL: .*: gate differs' $(ECO_OWN_DIR)/negative/root_gates.log) -eq 11
	@grep -q 'root_gates FAIL: .*: drive differs' $(ECO_OWN_DIR)/negative/root_gates.log
	@echo "root_gates fails on moved root clock gates and a resized drive from clk, as it must"

# Scan shift through every chain of the ECO database, in a folder of its own
eco-scan-shift: $(ECO_FINAL).odb
	$(PYTHON) scripts/scan_shift.py --work $(ECO_BUILD)/scan_sim $<

# Sign-off of the ECO revision, then the own checks on its final database.
# The four-state simulation reads only the frozen RTL, so the base's run
# stands for both revisions.
ECO_OWN_CHECKS := eco-count eco-root-gates eco-scan-shift slvt-share region-utilization clock-tree-report idle-power
eco-signoff: $(ECO_FINAL).gds
	@failed=""; \
	$(SIGNOFF) run signoff/mlsd_eco.toml -j $(SIGNOFF_CORES) --record || failed="$$failed signoff"; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check FINAL=$(ECO_FINAL) OWN_DIR=$(ECO_OWN_DIR) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make eco-signoff: failed:$$failed"; exit 1; fi
