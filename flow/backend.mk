# Clock tree, routing, ECO, final views and sign-off

FAST_LIBS := $(PDK_CELLS)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(MACRO_LIBS)
ROUTE_MINUTES ?= 30
export FAST_LIBS ROUTE_MINUTES

BACKEND_SCRIPTS := flow/setup.tcl flow/corners.tcl flow/rc.tcl $(SDC_FILES)

# Slew inside the clock trees at the slow corner (floorplan document, clocks)
CTS_MAX_SLEW ?= 0.18

# Tree nets that drive this many clock buffers or more are held to a share
# of CTS_MAX_SLEW
CTS_WIDE_NET ?= 8
CTS_WIDE_SHARE ?= 0.95

# Each SRAM clock pin is tuned this many ns inside the registers' range
CTS_SRAM_GUARD ?= 0.05
export CTS_MAX_SLEW CTS_WIDE_NET CTS_WIDE_SHARE CTS_SRAM_GUARD

# Registers behind one clock gate copy and their span, and the span of the
# sinks of one leaf buffer of the trees, in um
CTS_GATE_SINKS ?= 8
CTS_GATE_SPAN ?= 60
CTS_LEAF_SPAN ?= 60

# Longest way between two cells of the trees, in um, and the cell of the
# levels above the leaf buffers (empty: the builder's choice)
CTS_BUFFER_DISTANCE ?= 450
CTS_TRUNK_CELL ?= sky130_fd_sc_hd__clkbuf_16

# Slew limit at the registers and bound on the skew that the tree builder
# takes, in ns
CTS_SINK_SLEW ?= 0.18
CTS_SKEW ?= 0.4

# Cells of the leaf buffers and their sinks (empty: the builder's choice)
CTS_LEAF_CELLS ?=
CTS_LEAF_SINKS ?= 10

# Share of the registers whose arrival bounds the leaves made smaller to
# balance the trees (empty: none); the 95% point saved 0.16 mW of the
# clock group and no skew (record r114)
CTS_BALANCE_QUANTILE ?= 0.95
export CTS_BALANCE_QUANTILE CTS_LEAF_CELLS CTS_LEAF_SINKS CTS_GATE_SINKS CTS_GATE_SPAN CTS_LEAF_SPAN CTS_BUFFER_DISTANCE CTS_TRUNK_CELL CTS_SINK_SLEW CTS_SKEW

# Layout that is handed off
VIEW_BUILD ?= $(BUILD)

.PHONY: cts route eco finish gds route-picture slave-picture signoff

# Row use of the unit regions, the pin cells' region and the rest of the
# centre strip, after a stage
region_report = IN_ODB=$(BUILD)/$(1).odb PLAN=$(BUILD)/plan.tcl STAGE=$(1) REPORT=$(BUILD)/$(1)_regions.tsv \
  $(PNR_RUN) flow/region_report.tcl 2>&1 | tee $(LOGS)/$(1)_regions.log; test $${PIPESTATUS[0]} -eq 0

# Clock trees, then setup and hold repair
CTS_INPUTS := $(BUILD)/3_place.def $(BACKEND_SCRIPTS) $(PNR_STEPS) $(call as_text,$(CTS_MAX_SLEW) $(CTS_WIDE_NET) $(CTS_WIDE_SHARE) $(CTS_GATE_SINKS) $(CTS_GATE_SPAN) $(CTS_LEAF_SPAN) $(CTS_BUFFER_DISTANCE) $(CTS_TRUNK_CELL) $(CTS_SINK_SLEW) $(CTS_SKEW) $(CTS_LEAF_CELLS) $(CTS_LEAF_SINKS) $(CTS_BALANCE_QUANTILE) $(CTS_SRAM_GUARD)) flow/cts.tcl flow/sram_clock.tcl flow/clock_gates.tcl flow/pin_drivers.tcl flow/clock_report.tcl scripts/clock_tree_report.py flow/region_report.tcl
$(eval $(call stage_stamp,cts,$(CTS_INPUTS),$(BUILD)))
cts: $(BUILD)/5_cts.odb
$(BUILD)/5_cts.odb: $(BUILD)/stamps/cts.sha
	@mkdir -p $(LOGS)
	IN_ODB=$(BUILD)/3_place.odb OUT_DIR=$(BUILD) \
	$(PNR_RUN) flow/cts.tcl 2>&1 | tee $(LOGS)/5_cts.log; test $${PIPESTATUS[0]} -eq 0
	$(LOG_CHECK) $(LOGS)/5_cts.log
	IN_ODB=$@ ARRIVALS=$(BUILD)/5_cts_arrivals.tsv $(PNR_RUN) flow/clock_report.tcl 2>&1 | tee $(LOGS)/5_cts_clocks.log; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON) scripts/clock_tree_report.py $(BUILD)/5_cts_arrivals.tsv --clocks clk hclk | tee $(BUILD)/5_cts_clocks.txt; test $${PIPESTATUS[0]} -eq 0
	$(call region_report,5_cts)

# Clock group's power at the clock tree stage, an estimate at the typical
# corner on placement wires: every tree net toggles twice a period, and each
# clock gate and its copies take the gate's enable activity from the
# workload run of the sign-off in CLOCK_ACTIVITY. CLOCK_POWER_REFERENCE names
# a sign-off folder to set beside it. clock-power-split gives the same split
# from a sign-off's own power report and extracted wires.
CLOCK_POWER_ODB ?= $(BUILD)/5_cts.odb
CLOCK_ACTIVITY ?= $(CHECK_SIGNOFF_DIR)/activity/activity.tcl
CLOCK_POWER_REFERENCE ?=
CLOCK_POWER_SIGNOFF ?= $(CHECK_SIGNOFF_DIR)
CLOCK_POWER_LIBS = $(PDK_CELLS)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $(MACRO_LIBS)
CLOCK_POWER_TABLE = $(BUILD)/$(notdir $(basename $(CLOCK_POWER_ODB)))_clock_power
.PHONY: clock-power clock-power-split
clock-power: $(CLOCK_POWER_ODB) $(KIT)/sram/memory_list.txt
	@mkdir -p $(LOGS)
	IN_ODB=$(CLOCK_POWER_ODB) POWER_LIBS="$(CLOCK_POWER_LIBS)" GATE_ACTIVITY=$(CLOCK_ACTIVITY) REPORT=$(CLOCK_POWER_TABLE).tsv \
	$(PNR_RUN) flow/clock_power.tcl 2>&1 | tee $(LOGS)/$(notdir $(CLOCK_POWER_TABLE)).log; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON) scripts/clock_power.py --estimate $(CLOCK_POWER_TABLE).tsv $(if $(CLOCK_POWER_REFERENCE),--reference $(CLOCK_POWER_REFERENCE)) \
	  | tee $(CLOCK_POWER_TABLE).txt; test $${PIPESTATUS[0]} -eq 0

clock-power-split: $(KIT)/sram/memory_list.txt
	@mkdir -p $(BUILD)
	$(PYTHON) scripts/clock_power.py $(CLOCK_POWER_SIGNOFF) --spef $(CLOCK_POWER_SIGNOFF)/parasitics/tt_025C_1v80.spef \
	  --liberty $(CLOCK_POWER_LIBS) | tee $(BUILD)/clock_power_split.txt; test $${PIPESTATUS[0]} -eq 0

# Global route, antenna repair, detailed route and fill
ROUTE_INPUTS := $(BUILD)/5_cts.odb $(BACKEND_SCRIPTS) $(PNR_STEPS) flow/route.tcl flow/fill.tcl $(call as_text,$(ROUTE_MINUTES))
$(eval $(call stage_stamp,route,$(ROUTE_INPUTS),$(BUILD)))
route: $(BUILD)/6_route.odb
$(BUILD)/6_route.odb: $(BUILD)/stamps/route.sha
	@mkdir -p $(LOGS)
	IN_ODB=$(BUILD)/5_cts.odb OUT_DIR=$(BUILD) \
	$(PNR_RUN) flow/route.tcl 2>&1 | tee $(LOGS)/6_route.log; test $${PIPESTATUS[0]} -eq 0
	$(LOG_CHECK) $(LOGS)/6_route.log

# Wiring demand against tracks at the crowded places, on the global routes
.PHONY: account
account: $(BUILD)/6_account.txt
$(BUILD)/6_account.txt: $(BUILD)/6_route.odb flow/guides.tcl scripts/demand_account.py
	IN_ODB=$(BUILD)/6_1_groute.odb OUT=$(BUILD)/6_1_guides.tsv $(PNR_RUN) flow/guides.tcl > $(LOGS)/6_account.log 2>&1
	$(PYTHON) scripts/demand_account.py $(BUILD)/6_1_guides.tsv --plan $(BUILD)/plan.json \
	  --out $(BUILD)/6_account.json | tee $@; test $${PIPESTATUS[0]} -eq 0

# ECO on the routed database: markers, timing on extracted wires, antennas
RC_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
RC_RULES_SLOW := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
ECO_MINUTES ?= 12
ECO_MARKER_LIMIT ?= 2000
export RC_RULES RC_RULES_SLOW ECO_MINUTES ECO_MARKER_LIMIT
ECO_INPUTS := $(BUILD)/6_route.odb $(BACKEND_SCRIPTS) $(PNR_STEPS) flow/eco.tcl flow/fill.tcl flow/region_report.tcl $(call as_text,$(ECO_MINUTES) $(ECO_MARKER_LIMIT))
$(eval $(call stage_stamp,eco,$(ECO_INPUTS),$(BUILD)))
eco: $(BUILD)/6_eco.odb
$(BUILD)/6_eco.odb: $(BUILD)/stamps/eco.sha
	@mkdir -p $(LOGS)
	IN_ODB=$(BUILD)/6_route.odb OUT_DIR=$(BUILD) \
	$(PNR_RUN) flow/eco.tcl 2>&1 | tee $(LOGS)/6_eco.log; test $${PIPESTATUS[0]} -eq 0
	$(LOG_CHECK) $(LOGS)/6_eco.log
	$(call region_report,6_eco)

# Final database, DEF, netlist and constraints
FINISH_FROM ?= $(BUILD)/6_eco.odb
FINISH_INPUTS := $(FINISH_FROM) $(BACKEND_SCRIPTS) flow/finish.tcl
$(eval $(call stage_stamp,finish,$(FINISH_INPUTS),$(BUILD)))
finish: $(BUILD)/7_final.def
$(BUILD)/7_final.def: $(BUILD)/stamps/finish.sha
	@mkdir -p $(LOGS)
	IN_ODB=$(FINISH_FROM) OUT_DIR=$(BUILD) \
	$(PNR_RUN) flow/finish.tcl 2>&1 | tee $(LOGS)/7_final.log; test $${PIPESTATUS[0]} -eq 0
	$(LOG_CHECK) $(LOGS)/7_final.log
	IN_ODB=$(BUILD)/7_final.odb ARRIVALS=$(BUILD)/7_final_arrivals.tsv \
	$(PNR_RUN) flow/clock_report.tcl 2>&1 | tee $(LOGS)/7_final_clocks.log; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON) scripts/clock_tree_report.py $(BUILD)/7_final_arrivals.tsv --clocks clk hclk | tee $(BUILD)/7_final_clocks.txt; test $${PIPESTATUS[0]} -eq 0

# GDS with the cells' and SRAMs' own layouts
CELL_GDS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds
MACRO_GDS := $(KIT)/sram/gds/$(SRAM).gds
gds: $(BUILD)/7_final.gds
$(BUILD)/7_final.gds: $(BUILD)/7_final.def scripts/merge_gds.py
	$(PYTHON) scripts/merge_gds.py --def $(BUILD)/7_final.def --tech $(PLATFORM_DIR)/sky130hd.lyt \
	  --lef $(abspath $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)) --gds $(abspath $(CELL_GDS) $(MACRO_GDS)) --top $(TOP) --out $@

# Reset trees of the final layout on the sign-off's parasitics at ss and ff,
# each corner in a session of its own
# The reset, clock tree and SRAM pin reports read the layout in CHECK_BUILD
# and the parasitics of its sign-off in CHECK_SIGNOFF_DIR.
# The floorplan and scan check and the spare report also read the placement
# stage's plan, scan chains and spare plan in PLAN_BUILD.
CHECK_BUILD ?= $(BUILD)
PLAN_BUILD ?= $(BUILD)
SPARE_PLAN ?= $(PLAN_BUILD)/spares.tsv
RESET_SYNCHRONIZERS := u_core_reset u_control.u_bus_reset
HOLD_SYNCHRONIZERS := u_control.u_bus_reset
HOLD_GATES := u_control.u_slave.u_start_gate.* u_control.u_slave.u_launch_gate.*
SAMPLE_FLOPS := u_control.u_core_state.stage1*
.PHONY: reset-trees
reset-trees: $(CHECK_BUILD)/7_final.def
	@mkdir -p $(CHECK_BUILD)/logs
	rm -f $(CHECK_BUILD)/7_final_resets$(GRADE_TAG).tsv $(CHECK_BUILD)/7_final_resets$(GRADE_TAG).txt $(CHECK_BUILD)/7_final_resets$(GRADE_TAG)_hold.txt $(CHECK_BUILD)/logs/7_final_resets$(GRADE_TAG).log
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  IN_ODB=$(CHECK_BUILD)/7_final.odb CORNER=$$corner CORNER_LIBS="$(call CORNER_LIBS,$$corner)" \
	  SPEF=$(CHECK_SIGNOFF_DIR)/parasitics/$$corner.spef SDC=$(GRADE_SDC) SYNCHRONIZERS="$(RESET_SYNCHRONIZERS)" \
	  HOLD_SYNCHRONIZERS="$(HOLD_SYNCHRONIZERS)" HOLD_GATES="$(HOLD_GATES)" SAMPLE_FLOPS="$(SAMPLE_FLOPS)" \
	  TABLE=$(CHECK_BUILD)/7_final_resets$(GRADE_TAG).tsv REPORT=$(CHECK_BUILD)/7_final_resets$(GRADE_TAG).txt \
	  $(PNR_RUN) flow/reset_report.tcl 2>&1 | tee -a $(CHECK_BUILD)/logs/7_final_resets$(GRADE_TAG).log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

# Reset trees of the placed design on the placement stage's estimates, each
# corner in a session of its own
.PHONY: reset-trees-placed
reset-trees-placed: $(BUILD)/3_place.def
	@mkdir -p $(LOGS)
	rm -f $(BUILD)/3_place_resets.tsv $(BUILD)/3_place_resets.txt $(BUILD)/3_place_resets_hold.txt $(LOGS)/3_place_resets.log
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  IN_ODB=$(BUILD)/3_place.odb WIRES=placement CORNER=$$corner CORNER_LIBS="$(call CORNER_LIBS,$$corner)" \
	  SDC=constraints/henc_func.sdc SYNCHRONIZERS="$(RESET_SYNCHRONIZERS)" \
	  HOLD_SYNCHRONIZERS="$(HOLD_SYNCHRONIZERS)" HOLD_GATES="$(HOLD_GATES)" SAMPLE_FLOPS="$(SAMPLE_FLOPS)" \
	  TABLE=$(BUILD)/3_place_resets.tsv REPORT=$(BUILD)/3_place_resets.txt \
	  $(PNR_RUN) flow/reset_report.tcl 2>&1 | tee -a $(LOGS)/3_place_resets.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

# The reset tree report on three bad inputs, each of which it must refuse:
# a copy of the placed design whose held-off gates hang on a last-level
# buffer of the bus reset tree, the placed design with one of the two gates
# missing from the expected patterns, and the placed design with no flop named
# to sample a reset level
HOLD_REFUSAL_DIR := $(BUILD)/hold_refusal
HOLD_REFUSAL_REPORT = IN_ODB=$(1) WIRES=placement CORNER=ff_n40C_1v95 \
	  CORNER_LIBS="$(call CORNER_LIBS,ff_n40C_1v95)" SDC=constraints/henc_func.sdc \
	  SYNCHRONIZERS="$(RESET_SYNCHRONIZERS)" HOLD_SYNCHRONIZERS="$(HOLD_SYNCHRONIZERS)" \
	  TABLE=$(HOLD_REFUSAL_DIR)/$(2).tsv REPORT=$(HOLD_REFUSAL_DIR)/$(2).txt \
	  $(PNR_RUN) flow/reset_report.tcl > $(HOLD_REFUSAL_DIR)/$(2).log 2>&1 \
	  && { echo "reset hold refusal: the report passed the $(2) case"; exit 1; } || true
.PHONY: reset-hold-refusal
reset-hold-refusal: $(BUILD)/3_place.def
	@mkdir -p $(HOLD_REFUSAL_DIR)
	rm -f $(HOLD_REFUSAL_DIR)/*
	IN_ODB=$(BUILD)/3_place.odb OUT_ODB=$(HOLD_REFUSAL_DIR)/3_place.odb SYNCHRONIZER=u_control.u_bus_reset \
	  $(PNR_RUN) flow/reset_hold_refusal.tcl
	HOLD_GATES="$(HOLD_GATES)" SAMPLE_FLOPS="$(SAMPLE_FLOPS)" \
	  $(call HOLD_REFUSAL_REPORT,$(HOLD_REFUSAL_DIR)/3_place.odb,leaf)
	grep "LATE" $(HOLD_REFUSAL_DIR)/leaf_hold.txt \
	  || { echo "reset hold refusal: the leaf case failed for another reason"; tail -3 $(HOLD_REFUSAL_DIR)/leaf.log; exit 1; }
	HOLD_GATES="$(firstword $(HOLD_GATES))" SAMPLE_FLOPS="$(SAMPLE_FLOPS)" \
	  $(call HOLD_REFUSAL_REPORT,$(BUILD)/3_place.odb,gates)
	grep "which matches 0 of the gates" $(HOLD_REFUSAL_DIR)/gates.log \
	  || { echo "reset hold refusal: the gates case failed for another reason"; tail -3 $(HOLD_REFUSAL_DIR)/gates.log; exit 1; }
	HOLD_GATES="$(HOLD_GATES)" SAMPLE_FLOPS="" \
	  $(call HOLD_REFUSAL_REPORT,$(BUILD)/3_place.odb,sample)
	grep "not named to sample" $(HOLD_REFUSAL_DIR)/sample.log \
	  || { echo "reset hold refusal: the sample case failed for another reason"; tail -3 $(HOLD_REFUSAL_DIR)/sample.log; exit 1; }
	@echo "reset hold refusal: the report refuses all three bad inputs"

# Pictures of the routed layout that is handed off: the whole die, and a
# close-up of the gap east of buf_bank2 in the south row
# The whole die is written in a palette of 128 colours, because the viewer's
# smoothed lines and text leave it near 2.5 MB.
PICTURE_RESOLUTION ?= 0.55
PICTURE_COLOURS ?= 128
GAP_MACRO ?= *.buf_bank2.u_macro
GAP_SIDE ?= east
PICTURE_INPUTS := $(VIEW_BUILD)/7_final.def flow/picture_marks.tcl
route-picture: doc/images/henc_route.png doc/images/henc_gap.png
doc/images/henc_route.png: $(PICTURE_INPUTS) flow/route_picture.tcl scripts/picture_palette.py
	@mkdir -p doc/images $(VIEW_BUILD)/logs $(VIEW_BUILD)/pictures
	IN_DEF=$(VIEW_BUILD)/7_final.def OUT_PNG=$(VIEW_BUILD)/pictures/henc_route_full.png \
	PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) LABEL_SIZE=64 \
	$(PICTURE_RUN) flow/route_picture.tcl 2>&1 | tee $(VIEW_BUILD)/logs/route_picture.log; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON) scripts/picture_palette.py $(VIEW_BUILD)/pictures/henc_route_full.png $@ --colours $(PICTURE_COLOURS)

# Close-up of the bus slave's read data registers with the spares and the
# REVISION patch ties around them
slave-picture: doc/images/henc_slave.png
doc/images/henc_slave.png: $(PICTURE_INPUTS) flow/slave_picture.tcl
	@mkdir -p doc/images $(VIEW_BUILD)/logs
	IN_DEF=$(VIEW_BUILD)/7_final.def OUT_PNG=$@ SLAVE_MARGIN=70 SLAVE_RESOLUTION=0.12 LABEL_SIZE=22 \
	$(PICTURE_RUN) flow/slave_picture.tcl 2>&1 | tee $(VIEW_BUILD)/logs/slave_picture.log; test $${PIPESTATUS[0]} -eq 0

doc/images/henc_gap.png: $(PICTURE_INPUTS) flow/gap_picture.tcl
	@mkdir -p doc/images $(VIEW_BUILD)/logs
	IN_DEF=$(VIEW_BUILD)/7_final.def OUT_PNG=$@ GAP_MACRO='$(GAP_MACRO)' GAP_SIDE=$(GAP_SIDE) \
	GAP_HEIGHT=80 GAP_MARGIN=16 GAP_RESOLUTION=0.06 LABEL_SIZE=14 \
	$(PICTURE_RUN) flow/gap_picture.tcl 2>&1 | tee $(VIEW_BUILD)/logs/gap_picture.log; test $${PIPESTATUS[0]} -eq 0

# Table of the spares that an ECO wired into the design, read by the spare
# checks when it exists
USED_SPARES ?= $(CHECK_BUILD)/spares_used.tsv
used_spares_option = $(if $(wildcard $(USED_SPARES)),--used-spares $(USED_SPARES))

# Floorplan and scan targets on the final layout, its fill and decoupling
# cells aside
.PHONY: final-check final-equiv
final-check: $(CHECK_BUILD)/7_final.def $(PLAN_BUILD)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --final --plan $(PLAN_BUILD)/plan.json --settings $(FLOORPLAN_SETTINGS) \
	  --def $(CHECK_BUILD)/7_final.def --chains $(PLAN_BUILD)/chains.tsv --spares $(SPARE_PLAN) \
	  --limits signoff/henc.limits.toml --pdn flow/pdn.tcl \
	  --lef $(CELL_LEF) $(MACRO_LEFS) --flow-scripts flow/place.tcl flow/groute.tcl $(used_spares_option) \
	  --inner-stages $(foreach pattern,$(SCAN_INNER_STAGES),'$(pattern)')

# Spare cells used and left in the layout in CHECK_BUILD, against the plan
# of the placement stage
.PHONY: spare-report
spare-report: $(CHECK_BUILD)/7_final.def
	@mkdir -p $(CHECK_BUILD)/logs
	$(PYTHON) scripts/spare_report.py --def $(CHECK_BUILD)/7_final.def --spares $(SPARE_PLAN) $(used_spares_option) \
	  --lef $(CELL_LEF) --out $(CHECK_BUILD)/7_spares.tsv | tee $(CHECK_BUILD)/logs/7_spares.log; test $${PIPESTATUS[0]} -eq 0

# Free spares within reach of the read data registers and of the registers
# at the output ports, each unit's share of spare gates, release 1.2.1's
# patch replayed on them, and the REVISION patch ties against the value that
# SPARE_REACH_REVISION defines
# Set SPARE_REACH_DEF to the placed DEF to judge a spare plan before routing.
SPARE_REACH_DEF ?= $(CHECK_BUILD)/7_final.def
SPARE_REACH_REVISION ?= tb/henc_revision.svh
spare_reach = $(PYTHON) scripts/spare_reach.py --def $(1) --spares $(SPARE_PLAN) $(2) --revision $(3) \
  --lef $(CELL_LEF) $(MACRO_LEFS) --place-script flow/place.tcl --replay flow/patch_replay_1_2_1.tsv --out $(4)
.PHONY: spare-reach spare-reach-refusal
spare-reach: $(SPARE_REACH_DEF) $(SPARE_REACH_REVISION) $(KIT)/sram/memory_list.txt
	@mkdir -p $(CHECK_BUILD)/logs
	$(call spare_reach,$(SPARE_REACH_DEF),$(used_spares_option),$(SPARE_REACH_REVISION),$(CHECK_BUILD)/7_spare_reach.tsv) \
	  | tee $(CHECK_BUILD)/logs/7_spare_reach.log; test $${PIPESTATUS[0]} -eq 0

# The same check on a layout whose patch ties were never moved (release
# 1.4's, in PLAN_BUILD) against the patched REVISION must fail on the tie of
# bit 0 and on nothing else
# That layout carries no ECO, so it is read without a table of used spares.
SPARE_REFUSAL_DEF ?= $(PLAN_BUILD)/7_final.def
SPARE_REFUSAL_REVISION ?= $(SPARE_REACH_REVISION)
SPARE_REFUSAL_REPORT = $(CHECK_BUILD)/7_spare_reach_refusal.tsv
SPARE_REFUSAL_LOG = $(CHECK_BUILD)/logs/7_spare_reach_refusal.log
spare-reach-refusal: $(SPARE_REFUSAL_DEF) $(SPARE_REFUSAL_REVISION) $(KIT)/sram/memory_list.txt
	@mkdir -p $(CHECK_BUILD)/logs
	rm -f $(SPARE_REFUSAL_REPORT) $(SPARE_REFUSAL_LOG)
	status=0; \
	$(call spare_reach,$(SPARE_REFUSAL_DEF),,$(SPARE_REFUSAL_REVISION),$(SPARE_REFUSAL_REPORT)) > $(SPARE_REFUSAL_LOG) 2>&1 || status=$$?; \
	cat $(SPARE_REFUSAL_LOG); \
	refuse() { echo "spare-reach-refusal: FAIL ($$1)"; exit 1; }; \
	test $$status -eq 1 || refuse "the check exited $$status, not 1"; \
	test -s $(SPARE_REFUSAL_REPORT) || refuse "the check stopped before it judged the ties"; \
	last=$$(tail -n 1 $(SPARE_REFUSAL_LOG)); \
	[[ $$last =~ ^'spare-reach: FAIL (patch tie of bit 0: '(high|low)' output drives '[^,]+(', '(high|low)' output drives '[^,]+)?\)$$ ]] || refuse "the check did not fail on the tie of bit 0 alone: $$last"; \
	misses=$$(awk -F '\t' 'NR > 1 && $$NF == "MISS" { print $$1 " " $$2 }' $(SPARE_REFUSAL_REPORT)); \
	test "$$misses" = "patch tie u_control.u_slave.g_patch[0].u_tie" || refuse "the report misses $${misses:-nothing}"; \
	echo "spare-reach-refusal: PASS (the check refuses $(SPARE_REFUSAL_DEF) against $(SPARE_REFUSAL_REVISION) on the tie of bit 0 alone)"

# Spacing of every net's wires and vias to the wires of the nets with a
# non-default rule, in the layout in CHECK_BUILD
# The router and the sign-off hold those nets to the layer's own spacing
# alone, so the clock rule's wider spacing is measured here.
.PHONY: rule-spacing
rule-spacing: $(CHECK_BUILD)/7_final.def
	@mkdir -p $(CHECK_BUILD)/logs
	$(PYTHON) scripts/rule_spacing.py --def $(CHECK_BUILD)/7_final.def --tech-lef $(TECH_LEF) \
	  --out $(CHECK_BUILD)/7_rule_spacing.tsv | tee $(CHECK_BUILD)/logs/7_rule_spacing.log; test $${PIPESTATUS[0]} -eq 0

# Equivalence of the final netlist with the RTL, with the clock gate copies
# of the clock tree stage folded into their gates
# RELEASE_RTL and RELEASE_SYNTH_BUILD name the RTL that the layout must
# equal and its synthesis, the patched copy for an ECO.
RELEASE_RTL ?= $(RTL_FILES)
RELEASE_SYNTH_BUILD ?= $(BUILD)
final-equiv: $(CHECK_BUILD)/7_final.def $(RELEASE_SYNTH_BUILD)/1_synth.v
	IN_ODB=$(CHECK_BUILD)/7_final.odb OUT_NETLIST=$(CHECK_BUILD)/7_final_folded.v \
	$(PNR_RUN) flow/fold_gate_copies.tcl 2>&1 | tee $(CHECK_BUILD)/logs/7_fold.log; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON) scripts/drop_ports.py $(CHECK_BUILD)/7_final_folded.v $(CHECK_BUILD)/equiv_final_netlist.v scan_out
	EQUIV_DIR=$(CHECK_BUILD)/equiv_final NETLIST=$(CHECK_BUILD)/equiv_final_netlist.v RTL_FILES="$(RELEASE_RTL)" \
	MACRO_MODELS="$(MACRO_MODELS)" MACROS="$(SRAM)" LIBS="$(SLOW_LIBS)" STAGES=$(RELEASE_SYNTH_BUILD)/synth/stages \
	PARAMETERS="$(SYNTH_PARAMETERS)" $(EQUIV_RUN)

# Whole sign-off of the layout that is handed off (eco/eco.mk), in both
# grades (80 MHz product and 90 MHz grade), one after the other, then the
# project's own checks on it: the floorplan and scan check, the scan shift
# through every chain of the final netlist, the four-state reset simulation
# of the RTL, the reset trees, the slew on the clock trees, the slew at the
# SRAM inputs and load on their read pins, the equivalence of the final
# netlist with the RTL, the spares left, the reach of the spares, the clock
# rule's spacing, and the abstract against the frozen one. All of them run
# whatever the sign-off says, and any failure fails the target.
RELEASE_CONFIGS ?= signoff/henc.toml signoff/henc90.toml
SIGNOFF_JOBS ?= 4
# --record renews runs/signoff.csv from this run
SIGNOFF_FLAGS ?=
signoff: $(CHECK_BUILD)/7_final.gds $(RELEASE_SYNTH_BUILD)/1_synth.v
	status=0; \
	for config in $(RELEASE_CONFIGS); do \
	  signoff run $$config -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) final-check || status=1; \
	$(MAKE) scan-sim SCAN_NETLIST=$(CHECK_BUILD)/7_final.v SCAN_CHAINS=$(PLAN_BUILD)/chains.tsv || status=1; \
	$(MAKE) reset-sim RESET_SIM_RTL="$(RELEASE_RTL)" || status=1; \
	$(MAKE) reset-trees GRADE=henc || status=1; \
	$(MAKE) reset-trees GRADE=henc90 || status=1; \
	$(MAKE) clock-tree || status=1; \
	$(MAKE) sram-pins GRADE=henc || status=1; \
	$(MAKE) sram-pins GRADE=henc90 || status=1; \
	$(MAKE) final-equiv || status=1; \
	$(MAKE) spare-report || status=1; \
	$(MAKE) rule-spacing || status=1; \
	$(MAKE) spare-reach || status=1; \
	if [[ -n "$(RELEASE_REFUSALS)" ]]; then $(MAKE) $(RELEASE_REFUSALS) || status=1; fi; \
	$(MAKE) abstract-check || status=1; \
	exit $$status

# The layout's own margins under the sign-off's limits (floorplan document,
# clocks and SRAM pins): 135 ps at the clock pins at the typical corner
# against 150, and 24.8 fF on a read data pin against 27.6. Every other pin
# of the clock trees is held to the specification's 150 ps.
CHECK_SIGNOFF_DIR ?= build/signoff/henc
CLOCK_SLEW_LIMIT := 0.135
CLOCK_TREE_SLEW_LIMIT := 0.150
READ_PIN_LOAD := 24.8
CORNER_LIBS = $(PDK_CELLS)/lib/sky130_fd_sc_hd__$(1).lib $(MACRO_LIBS)

# Clock tree report on the sign-off's extracted wires: arrivals and skew of
# each clock at ss and ff, and the slew at every pin of the trees at each
# corner, each corner in a session of its own
.PHONY: clock-tree
clock-tree:
	@mkdir -p $(CHECK_BUILD)/logs
	rm -f $(CHECK_BUILD)/7_signoff_arrivals.tsv $(CHECK_BUILD)/7_clock_slew.tsv $(CHECK_BUILD)/logs/7_signoff_clocks.log $(CHECK_BUILD)/logs/7_clock_slew.log
	for corner in slow:ss_100C_1v60 fast:ff_n40C_1v95; do \
	  IN_ODB=$(CHECK_BUILD)/7_final.odb ARRIVALS=$(CHECK_BUILD)/7_signoff_arrivals.tsv ARRIVAL_CORNER=$${corner%%:*} \
	  CORNER=$${corner#*:} CORNER_LIBS="$(call CORNER_LIBS,$${corner#*:})" SPEF=$(CHECK_SIGNOFF_DIR)/parasitics/$${corner#*:}.spef \
	  SDC=constraints/henc_func.sdc $(PNR_RUN) flow/clock_report.tcl 2>&1 | tee -a $(CHECK_BUILD)/logs/7_signoff_clocks.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done
	$(PYTHON) scripts/clock_tree_report.py $(CHECK_BUILD)/7_signoff_arrivals.tsv --clocks clk hclk | tee $(CHECK_BUILD)/7_signoff_clocks.txt; test $${PIPESTATUS[0]} -eq 0
	for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	  IN_ODB=$(CHECK_BUILD)/7_final.odb CORNER=$$corner CORNER_LIBS="$(call CORNER_LIBS,$$corner)" \
	  SPEF=$(CHECK_SIGNOFF_DIR)/parasitics/$$corner.spef SDC=constraints/henc_func.sdc \
	  CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) CLOCK_TREE_SLEW_LIMIT=$(CLOCK_TREE_SLEW_LIMIT) CLOCK_SLEW_CORNER=tt_025C_1v80 \
	  REPORT=$(CHECK_BUILD)/7_clock_slew.tsv $(PNR_RUN) flow/clock_slew.tcl 2>&1 | tee -a $(CHECK_BUILD)/logs/7_clock_slew.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

# Slew at the SRAM inputs, load on the read pins and slack at the port gates'
# enables on the sign-off's extracted wires in the functional mode, each
# corner in a session of its own, the loads at ss
.PHONY: sram-pins
sram-pins:
	@mkdir -p $(CHECK_BUILD)/logs
	rm -f $(CHECK_BUILD)/7_sram_inputs$(GRADE_TAG).tsv $(CHECK_BUILD)/7_sram_read_pins$(GRADE_TAG).tsv $(CHECK_BUILD)/7_sram_gates$(GRADE_TAG).tsv $(CHECK_BUILD)/logs/7_sram_pins$(GRADE_TAG).log
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  loads=; [[ $$corner == ss_100C_1v60 ]] && loads=LOAD_REPORT=$(CHECK_BUILD)/7_sram_read_pins$(GRADE_TAG).tsv; \
	  env $$loads IN_ODB=$(CHECK_BUILD)/7_final.odb CORNER=$$corner CORNER_LIBS="$(call CORNER_LIBS,$$corner)" \
	  SPEF=$(CHECK_SIGNOFF_DIR)/parasitics/$$corner.spef SDC=$(GRADE_SDC) SRAM_INPUT_SLEW=$(SRAM_INPUT_SLEW) \
	  READ_PIN_LOAD=$(READ_PIN_LOAD) REPORT=$(CHECK_BUILD)/7_sram_inputs$(GRADE_TAG).tsv GATE_REPORT=$(CHECK_BUILD)/7_sram_gates$(GRADE_TAG).tsv \
	  $(PNR_RUN) flow/sram_pins.tcl 2>&1 | tee -a $(CHECK_BUILD)/logs/7_sram_pins$(GRADE_TAG).log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

# Hand-off views: GDS, abstract, netlist and SPEF of the one layout, and for
# each grade its constraints by mode and corner and a Liberty view of each
# corner, each corner in a session of its own
VIEW_DIR := $(VIEW_BUILD)/views
VIEW_WORK := $(VIEW_BUILD)/views_work
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES := func shift

# Grades and their constraints folders
# A grade's constraints and views are named after the grade, so the
# product's (henc) keep the names of earlier releases.
VIEW_GRADES := henc henc90
VIEW_CONSTRAINTS_henc := constraints
VIEW_CONSTRAINTS_henc90 := constraints90
$(foreach grade,$(VIEW_GRADES),$(if $(VIEW_CONSTRAINTS_$(grade)),,$(error views: no constraints folder for grade $(grade))))
view_source = $(VIEW_CONSTRAINTS_$(1))/$(1)_$(2).sdc
view_sdcs = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(1)_$(mode)_$(corner).sdc))
view_libs = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(1)_$(corner).lib)
VIEW_SHARED := $(VIEW_DIR)/henc.gds $(VIEW_DIR)/henc.lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/henc_$(corner).spef)
VIEW_SDCS := $(foreach grade,$(VIEW_GRADES),$(call view_sdcs,$(grade)))
VIEW_LIBS := $(foreach grade,$(VIEW_GRADES),$(call view_libs,$(grade)))

# Extraction and timing as in the sign-off
# The router's own extraction gave 0.2 ns less setup at ss than the sign-off
# on the same layout, so the timer that the sign-off uses extracts the views
# from the final DEF, with the sign-off's rules, cut resistances in ohms,
# merge resistance and coupling threshold, and times them with the kit's own
# SRAM Liberty view.
VIEW_TIMER := openroad -exit -no_splash -threads $(THREADS)
RC_RULES_ss_100C_1v60 := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RC_RULES_tt_025C_1v80 := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
RC_RULES_ff_n40C_1v95 := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
VIEW_CUT_OHMS := mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38
VIEW_MERGE_OHMS := 50
VIEW_COUPLING_FF := 0.1
VIEW_MACRO_LIBS := $(PDK_SRAM)/lib/$(SRAM)_TT_1p8V_25C.lib
view_cell_lib = $(PDK_CELLS)/lib/sky130_fd_sc_hd__$(1).lib

# Remove the mode constraints of earlier builds, which sourced the sign-off's
# procedures and must not be handed off
.PHONY: views
views: $(VIEW_SHARED) $(VIEW_SDCS) $(VIEW_LIBS)
	rm -f $(VIEW_DIR)/henc_func.sdc $(VIEW_DIR)/henc_shift.sdc $(VIEW_DIR)/henc_model.sdc

$(VIEW_DIR)/henc.gds: $(VIEW_BUILD)/7_final.gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/henc.lef: $(VIEW_BUILD)/7_final.def flow/abstract.tcl
	@mkdir -p $(VIEW_DIR)
	IN_ODB=$(VIEW_BUILD)/7_final.odb VIEW_DIR=$(VIEW_DIR) $(PNR_RUN) flow/abstract.tcl 2>&1 | tee $(VIEW_BUILD)/logs/views_abstract.log; test $${PIPESTATUS[0]} -eq 0
	$(LOG_CHECK) $(VIEW_BUILD)/logs/views_abstract.log

# Abstract against that of release 1.1.1 (release run r103): outline, pins
# and their shapes, and obstructions
.PHONY: abstract-check
abstract-check: $(VIEW_DIR)/henc.lef scripts/compare_abstracts.py flow/abstract_reference.txt
	$(PYTHON) scripts/compare_abstracts.py $(VIEW_DIR)/henc.lef --reference flow/abstract_reference.txt \
	  | tee $(VIEW_DIR)/abstract_check.txt; test $${PIPESTATUS[0]} -eq 0

# Parasitics of each corner
$(VIEW_DIR)/henc_%.spef: $(VIEW_BUILD)/7_final.def flow/views_extract.tcl
	@mkdir -p $(VIEW_DIR)
	IN_DEF=$(VIEW_BUILD)/7_final.def VIEW_CORNER=$* VIEW_SPEF=$@ VIEW_RC_RULES=$(RC_RULES_$*) \
	VIEW_CUT_OHMS="$(VIEW_CUT_OHMS)" VIEW_MERGE_OHMS=$(VIEW_MERGE_OHMS) VIEW_COUPLING_FF=$(VIEW_COUPLING_FF) \
	$(VIEW_TIMER) flow/views_extract.tcl 2>&1 | tee $(VIEW_BUILD)/logs/views_extract_$*.log; test $${PIPESTATUS[0]} -eq 0
	$(LOG_CHECK) $(VIEW_BUILD)/logs/views_extract_$*.log

# Constraints for the chip top, by grade, mode and corner
# The clock arrivals that the grade's constraints take from the sign-off's
# SDC procedures are printed in a timer session on the final layout and its
# parasitics, and written into each SDC as numbers.
define view_constraints
$(VIEW_WORK)/$(1)_$(2)_$(3).arrivals: $(VIEW_BUILD)/7_final.def $(VIEW_DIR)/henc_$(3).spef $(call view_source,$(1),$(2)) flow/view_arrivals.tcl
	@mkdir -p $(VIEW_WORK)
	IN_DEF=$(VIEW_BUILD)/7_final.def VIEW_CORNER=$(3) VIEW_SPEF=$(VIEW_DIR)/henc_$(3).spef VIEW_SDC=$(call view_source,$(1),$(2)) \
	VIEW_LIBS="$(call view_cell_lib,$(3)) $(VIEW_MACRO_LIBS)" VIEW_ARRIVALS=$$@ \
	$(VIEW_TIMER) flow/view_arrivals.tcl 2>&1 | tee $(VIEW_BUILD)/logs/views_arrivals_$(1)_$(2)_$(3).log; test $$$${PIPESTATUS[0]} -eq 0
	$(LOG_CHECK) $(VIEW_BUILD)/logs/views_arrivals_$(1)_$(2)_$(3).log

$(VIEW_DIR)/$(1)_$(2)_$(3).sdc: $(VIEW_WORK)/$(1)_$(2)_$(3).arrivals $(call view_source,$(1),$(2)) scripts/view_sdc.py
	$(PYTHON) scripts/view_sdc.py $(call view_source,$(1),$(2)) $$< $(3) $$@
endef
$(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_constraints,$(grade),$(mode),$(corner))))))

# Timing views by grade and corner
# The timing views are written without the port drivers, which the chip top
# supplies, so that no arc carries a driver's delay twice.
define view_timing
$(VIEW_WORK)/$(1)_model_$(2).sdc: $(VIEW_DIR)/$(1)_func_$(2).sdc
	@mkdir -p $(VIEW_WORK)
	sed '/set_driving_cell/d' $$< > $$@

$(VIEW_DIR)/$(1)_$(2).lib: $(VIEW_BUILD)/7_final.def $(VIEW_DIR)/henc_$(2).spef $(VIEW_WORK)/$(1)_model_$(2).sdc flow/views.tcl
	IN_ODB=$(VIEW_BUILD)/7_final.odb VIEW_DIR=$(VIEW_DIR) VIEW_GRADE=$(1) VIEW_CORNER=$(2) VIEW_SPEF=$(VIEW_DIR)/henc_$(2).spef \
	VIEW_SDC=$(VIEW_WORK)/$(1)_model_$(2).sdc VIEW_LIBS="$(call view_cell_lib,$(2)) $(VIEW_MACRO_LIBS)" \
	$(PNR_RUN) flow/views.tcl 2>&1 | tee $(VIEW_BUILD)/logs/views_$(1)_$(2).log; test $$$${PIPESTATUS[0]} -eq 0
	$(LOG_CHECK) $(VIEW_BUILD)/logs/views_$(1)_$(2).log
endef
$(foreach grade,$(VIEW_GRADES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_timing,$(grade),$(corner)))))

# Read each grade's views back in a clean session of the timer: the
# constraints as text and the Liberty views side by side, the abstract with
# the kit's technology LEF and the grade's Liberty view, then the netlist
# with the cells' Liberty, the block's SPEF and each mode's SDC, at each
# corner
define view_check
.PHONY: views-check-$(1)
views-check-$(1): $(VIEW_SHARED) $(call view_sdcs,$(1)) $(call view_libs,$(1))
	$(PYTHON) scripts/check_views.py --sdc $(call view_sdcs,$(1)) --libs $(call view_libs,$(1)) 2>&1 | tee $(VIEW_DIR)/readback_$(1).txt; \
	test $$$${PIPESTATUS[0]} -eq 0
	for corner in $(VIEW_CORNERS); do \
	  VIEW_DIR=$(VIEW_DIR) VIEW_GRADE=$(1) VIEW_CORNER=$$$$corner TECH_LEF=$(TECH_LEF) \
	  openroad -exit -no_splash -threads 1 flow/read_views.tcl 2>&1 | tee $(VIEW_DIR)/readback_$(1)_$$$$corner.txt; \
	  test $$$${PIPESTATUS[0]} -eq 0 || exit 1; \
	  for mode in $(VIEW_MODES); do \
	    VIEW_DIR=$(VIEW_DIR) VIEW_GRADE=$(1) VIEW_CORNER=$$$$corner VIEW_MODE=$$$$mode \
	    VIEW_LIBS="$(PDK_CELLS)/lib/sky130_fd_sc_hd__$$$$corner.lib $(VIEW_MACRO_LIBS)" \
	    sta -exit -no_splash flow/time_views.tcl 2>&1 | tee -a $(VIEW_DIR)/readback_$(1)_$$$$corner.txt; \
	    test $$$${PIPESTATUS[0]} -eq 0 || exit 1; \
	  done; \
	done
endef
$(foreach grade,$(VIEW_GRADES),$(eval $(call view_check,$(grade))))

# Remove the readbacks of earlier builds, which held the product's alone
.PHONY: views-check
views-check: views $(VIEW_GRADES:%=views-check-%)
	rm -f $(VIEW_DIR)/readback.txt $(VIEW_CORNERS:%=$(VIEW_DIR)/readback_%.txt)
