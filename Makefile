# Further-HENC build

SHELL := /bin/bash

include tools/tools.mk

TOP := henc
BUILD := build/henc
KIT := build/flow/kit
THREADS ?= 8
PYTHON ?= python3

# Design
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
PRESORT_WIDTH ?=
SYNTH_PARAMETERS := $(if $(PRESORT_WIDTH),PRESORT_WIDTH=$(PRESORT_WIDTH))
SYNTH_KEEP := henc_intake henc_buffer henc_sequencer henc_engine henc_packer henc_control \
  henc_hist henc_cache henc_scorer henc_builder henc_expander henc_header \
  henc_presence henc_presort henc_buffer_select_stage henc_packer_table_select \
  henc_reset_sync henc_reset_gate

# Kit views
SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
PDK_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
PDK_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
MACRO_LEFS := $(KIT)/sram/lef/$(SRAM).lef
MACRO_LIBS := $(KIT)/sram/lib/$(SRAM)_TT_1p8V_25C.lib
MACRO_MODELS := $(KIT)/sram/verilog/$(SRAM).v
SLOW_CELL_LIB := $(PDK_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SLOW_LIBS := $(SLOW_CELL_LIB) $(MACRO_LIBS)
DONT_USE := sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* \
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__dlclkp*

# Constraints
# The layout is built against the 90 MHz grade's constraints, which
# scripts/grade_constraints.py writes from the product's by the period, and
# both grades sign off that one layout.
GRADE_PERIOD := 11.111
GRADE_LITERAL_BUDGET := 8.1
FLOW_SDC := constraints90/henc90_flow.sdc
# Synthesis maps against the product's layout constraints and the layout
# repairs to the grade's. Mapped against 11.111 ns, synthesis sped up paths
# that placement at 90 MHz met anyway, and the workload took 1.04 mW more
# at 80 MHz (record r118).
SYNTH_SDC ?= constraints/henc_flow.sdc
SDC_FILES := $(wildcard constraints/*.sdc constraints90/*.sdc)

# Grade of the project's timing reports: henc (80 MHz) or henc90
GRADE ?= henc
GRADE_SDC = $(if $(filter henc90,$(GRADE)),constraints90/henc90_func.sdc,constraints/henc_func.sdc)
GRADE_TAG = $(if $(filter henc90,$(GRADE)),_henc90,)

# Layout settings
FLOORPLAN_SETTINGS ?= flow/floorplan.toml
PLACE_DENSITY ?= 0.70
PLACE_PAD_SITES := 1
SCAN_CHAIN_CLOCKS := clk 8 hclk 1
SCAN_INNER_STAGES := *stage1* u_control.u_slave.u_ack_sync.q*
SCAN_BAND_UM := 40

export THREADS TOP PLATFORM_DIR TECH_LEF CELL_LEF MACRO_LEFS SLOW_LIBS DONT_USE FLOW_SDC
export PLACE_DENSITY PLACE_PAD_SITES SCAN_CHAIN_CLOCKS SCAN_INNER_STAGES SCAN_BAND_UM

STAMP := $(PYTHON) scripts/stamp.py
empty :=
space := $(empty) $(empty)
comma := ,
as_text = =$(subst $(space),$(comma),$(strip $(1)))
LOGS := $(BUILD)/logs

.PHONY: all kit synth floorplan place groute check equiv picture early FORCE
all: check equiv picture

# Stage stamps, rewritten only when an input's content changes
define stage_stamp
$(3)/stamps/$(1).sha: FORCE $(filter $(BUILD)/% $(KIT)/%,$(2))
	@$(STAMP) $$@ $(2)
endef

# Technology set-up
# The SRAM inputs are held to SRAM_INPUT_SLEW ns in the layout's Liberty copy
# (floorplan document, SRAM inputs).
SRAM_INPUT_SLEW := 0.3
KIT_INPUTS := scripts/memory_list.py $(wildcard $(PDK_SRAM)/lef/*.lef) $(call as_text,$(SRAM_INPUT_SLEW))
$(eval $(call stage_stamp,kit,$(KIT_INPUTS),$(KIT)))
kit: $(KIT)/sram/memory_list.txt
$(KIT)/sram/memory_list.txt: $(KIT)/stamps/kit.sha
	$(PYTHON) scripts/memory_list.py --kit $(PDK_SRAM) --out $(KIT)/sram --input-slew $(SRAM_INPUT_SLEW)

# Memories that synthesis knows, read from the list once it is written
MEMORIES = $(shell cat $(KIT)/sram/memory_list.txt)
MEMORY_LIBS = $(MEMORIES:%=$(KIT)/sram/lib/%_TT_1p8V_25C.lib)
MEMORY_LEFS = $(MEMORIES:%=$(KIT)/sram/lef/%.lef)
MEMORY_MODELS = $(MEMORIES:%=$(KIT)/sram/verilog/%.v)

# Synthesis
SYNTH_INPUTS := tools/synth.tcl $(RTL_FILES) $(SDC_FILES) $(call as_text,$(SYNTH_SDC)) $(KIT)/sram/views.sha256 $(call as_text,$(SYNTH_PARAMETERS)) $(call as_text,$(DONT_USE)) $(call as_text,$(SYNTH_KEEP))
$(eval $(call stage_stamp,synth,$(SYNTH_INPUTS),$(BUILD)))
synth: $(BUILD)/1_synth.v
$(KIT)/sram/views.sha256: $(KIT)/sram/memory_list.txt
$(BUILD)/1_synth.v: $(BUILD)/stamps/synth.sha
	@mkdir -p $(LOGS)
	SYNTH_OUT=$(BUILD)/synth SDC_FILE=$(SYNTH_SDC) RTL_FILES="$(RTL_FILES)" \
	SYNTH_LIBS="$(SLOW_CELL_LIB) $(MEMORY_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(MEMORY_LEFS)" \
	SYNTH_MACROS="$(MEMORIES)" SYNTH_MACRO_MODELS="$(MEMORY_MODELS)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_KEEP="$(SYNTH_KEEP)" \
	$(SYNTH_RUN) 2>&1 | tee $(LOGS)/1_synth.log; test $${PIPESTATUS[0]} -eq 0
	cp $(BUILD)/synth/henc.v $@

# Floorplan and scan swap
FLOORPLAN_SCRIPTS := flow/setup.tcl flow/survey.tcl flow/scan_cells.tcl scripts/floorplan.py $(FLOORPLAN_SETTINGS) \
  flow/floorplan.tcl flow/tracks.tcl flow/check_macros.tcl flow/pdn.tcl flow/check_supply.tcl flow/scan_swap.tcl
PIN_TABLE := flow/abstract_reference.txt
FLOORPLAN_INPUTS := $(BUILD)/1_synth.v $(FLOORPLAN_SCRIPTS) $(PIN_TABLE) $(SDC_FILES) $(KIT)/sram/views.sha256 $(call as_text,$(PLACE_DENSITY) $(PLACE_PAD_SITES))
$(eval $(call stage_stamp,floorplan,$(FLOORPLAN_INPUTS),$(BUILD)))
floorplan: $(BUILD)/2_scan.odb
$(BUILD)/2_scan.odb: $(BUILD)/stamps/floorplan.sha
	@mkdir -p $(LOGS)
	NETLIST=$(BUILD)/1_synth.v SURVEY=$(BUILD)/survey.json $(PNR_RUN) flow/survey.tcl 2>&1 | tee $(LOGS)/2_0_survey.log; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON) scripts/floorplan.py --survey $(BUILD)/survey.json --settings $(FLOORPLAN_SETTINGS) \
	  --lef $(MACRO_LEFS) --plan $(BUILD)/plan.json --tcl $(BUILD)/plan.tcl \
	  --place-density $(PLACE_DENSITY) --pad-sites $(PLACE_PAD_SITES)
	NETLIST=$(BUILD)/1_synth.v FLOORPLAN_PLAN=$(BUILD)/plan.tcl PIN_TABLE=$(PIN_TABLE) OUT_ODB=$(BUILD)/2_floorplan.odb OUT_DEF=$(BUILD)/2_floorplan.def \
	$(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_1_floorplan.log; test $${PIPESTATUS[0]} -eq 0
	IN_ODB=$(BUILD)/2_floorplan.odb OUT_ODB=$@ $(PNR_RUN) flow/scan_swap.tcl 2>&1 | tee $(LOGS)/2_2_scan.log; test $${PIPESTATUS[0]} -eq 0
	$(LOG_CHECK) $(LOGS)/2_1_floorplan.log $(LOGS)/2_2_scan.log

# Global placement, scan chains, repair and detailed placement
PLACE_INPUTS := $(BUILD)/2_scan.odb flow/setup.tcl flow/place.tcl flow/spare_cells.tcl flow/pin_drivers.tcl flow/reset_tree.tcl flow/scan_stitch.tcl flow/rc.tcl flow/check_setup.tcl $(SDC_FILES) $(call as_text,$(PLACE_DENSITY) $(PLACE_PAD_SITES) $(SCAN_CHAIN_CLOCKS) $(SCAN_BAND_UM) $(SCAN_INNER_STAGES))
$(eval $(call stage_stamp,place,$(PLACE_INPUTS),$(BUILD)))
place: $(BUILD)/3_place.def
$(BUILD)/3_place.def: $(BUILD)/stamps/place.sha
	@mkdir -p $(LOGS)
	IN_ODB=$(BUILD)/2_scan.odb OUT_DIR=$(BUILD) SCAN_REPORT=$(BUILD)/chains.tsv \
	$(PNR_RUN) flow/place.tcl 2>&1 | tee $(LOGS)/3_place.log; test $${PIPESTATUS[0]} -eq 0
	$(LOG_CHECK) $(LOGS)/3_place.log

# Global route for the congestion map
GROUTE_INPUTS := $(BUILD)/3_place.def flow/setup.tcl flow/groute.tcl flow/rc.tcl $(SDC_FILES)
$(eval $(call stage_stamp,groute,$(GROUTE_INPUTS),$(BUILD)))
groute: $(BUILD)/4_groute.odb
$(BUILD)/4_groute.odb: $(BUILD)/stamps/groute.sha
	@mkdir -p $(LOGS)
	IN_ODB=$(BUILD)/3_place.odb OUT_DIR=$(BUILD) \
	$(PNR_RUN) flow/groute.tcl 2>&1 | tee $(LOGS)/4_groute.log; test $${PIPESTATUS[0]} -eq 0
	$(LOG_CHECK) $(LOGS)/4_groute.log

# Congestion map
groute: $(BUILD)/congestion.png
$(BUILD)/congestion.png: $(BUILD)/4_groute.odb scripts/congestion_map.py
	$(PYTHON) scripts/congestion_map.py --report $(BUILD)/4_congestion.rpt --plan $(BUILD)/plan.json \
	  --png $@ --summary $(BUILD)/congestion.json

SCAN_NETLIST ?= $(BUILD)/3_place.v
SCAN_CHAINS ?= $(BUILD)/chains.tsv

# Layout picture
picture: $(BUILD)/henc_place.png
$(BUILD)/henc_place.png: $(BUILD)/3_place.def flow/picture.tcl
	IN_DEF=$(BUILD)/3_place.def OUT_PNG=$@ $(PICTURE_RUN) flow/picture.tcl 2>&1 | tee $(LOGS)/picture.log; test $${PIPESTATUS[0]} -eq 0

# Floorplan and scan targets
check: $(BUILD)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --plan $(BUILD)/plan.json --settings $(FLOORPLAN_SETTINGS) \
	  --def $(BUILD)/3_place.def --chains $(BUILD)/chains.tsv --limits signoff/henc.limits.toml --pdn flow/pdn.tcl \
	  --lef $(CELL_LEF) $(MACRO_LEFS) --flow-scripts flow/place.tcl flow/groute.tcl --inner-stages $(foreach pattern,$(SCAN_INNER_STAGES),'$(pattern)')

# Equivalence of the placed netlist with the RTL
equiv: $(BUILD)/3_place.def
	$(PYTHON) scripts/drop_ports.py $(BUILD)/3_place.v $(BUILD)/equiv_netlist.v scan_out
	EQUIV_DIR=$(BUILD)/equiv NETLIST=$(BUILD)/equiv_netlist.v RTL_FILES="$(RTL_FILES)" \
	MACRO_MODELS="$(MACRO_MODELS)" MACROS="$(SRAM)" LIBS="$(SLOW_LIBS)" STAGES=$(BUILD)/synth/stages \
	PARAMETERS="$(SYNTH_PARAMETERS)" $(EQUIV_RUN)

# Early sign-off on the placed design, at each grade
early: $(BUILD)/3_place.def
	signoff run signoff/henc.toml --early $(BUILD)/3_place.def --out build/signoff/early_henc
	signoff run signoff/henc90.toml --early $(BUILD)/3_place.def --out build/signoff/early_henc90

# Grade constraints, written from the product's and compared with them
.PHONY: grade-constraints grade-constraints-check
grade-constraints:
	$(PYTHON) scripts/grade_constraints.py --out constraints90 --grade henc90 --period $(GRADE_PERIOD) \
	  --literal-budget $(GRADE_LITERAL_BUDGET)

grade-constraints-check:
	$(PYTHON) scripts/grade_constraints.py --out constraints90 --grade henc90 --period $(GRADE_PERIOD) \
	  --literal-budget $(GRADE_LITERAL_BUDGET) --check

include flow/backend.mk

# Function checks
SIGNOFF_CONFIG := signoff/henc.toml
SIGNOFF_JOBS ?= 4

.PHONY: model units bench signoff-function signoff-early ci
model:
	bash model/run_tests.sh

units:
	bash scripts/run_unit_engine.sh
	bash tb/unit/run_stream_units.sh
	bash tb/unit/run_henc_control_tb.sh
	bash tb/unit/run_henc_control_skew.sh
	bash tb/unit/run_henc_control_held.sh
	bash tb/unit/run_henc_control_tear.sh
	bash tb/unit/run_presort_compare.sh
	bash tb/unit/run_henc_tree_reset.sh
	bash tb/unit/run_henc_sram_tb.sh

bench:
	bash scripts/run_bench.sh
	BENCH_PERIOD=$(GRADE_PERIOD) bash scripts/run_bench.sh

# Read data of every SRAM port taken only in the cycle after its access, on
# every run of the testbench, and the accesses of each port in the workload
.PHONY: sram-reads sram-access
sram-reads:
	bash tb/unit/run_sram_read_check.sh

sram-access:
	bash tb/unit/run_sram_access_count.sh

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function
	signoff run signoff/henc90.toml --only design,bench -j $(SIGNOFF_JOBS) --out build/signoff/function_henc90

signoff-early: $(BUILD)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def -j $(SIGNOFF_JOBS) --out build/signoff/early
	signoff run signoff/henc90.toml --early $(BUILD)/3_place.def -j $(SIGNOFF_JOBS) --out build/signoff/early_henc90

# Latency runs of the testbench on the RTL and a gate-level netlist, each
# with the kit's cell and SRAM models
# LATENCY_DESIGN and LATENCY_BENCH name the RTL's description and the bench
# folder, the patched copies for an ECO.
LATENCY_NETLIST ?= $(CHECK_BUILD)/7_final.v
LATENCY_DESIGN ?= design.json
LATENCY_BENCH ?= tb

.PHONY: latency-netlist
latency-netlist:
	DESIGN_JSON=$(LATENCY_DESIGN) BENCH_DIR=$(LATENCY_BENCH) \
	bash scripts/run_latency.sh $(LATENCY_NETLIST) build/latency/$(basename $(notdir $(LATENCY_NETLIST)))

# Withdrawn memory in the design
# Synthesis must stop on the case, naming the withdrawn shape, while the
# design itself synthesizes against the same memory list.
WITHDRAWN_SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
MEMORY_CASE := tests/cases/withdrawn_memory.sv
MEMORY_CASE_BUILD := build/memory_case

.PHONY: memory-case
memory-case: $(BUILD)/1_synth.v
	@test -n "$(SYNTH_UNKNOWN_MODULE)" || { echo "memory case: no synthesis message to expect"; exit 1; }
	@rm -rf $(MEMORY_CASE_BUILD)
	@mkdir -p $(MEMORY_CASE_BUILD)
	@echo "memory case: synthesis of $(MEMORY_CASE) against $(KIT)/sram/memory_list.txt"
	@status=0; $(MAKE) --no-print-directory synth BUILD=$(MEMORY_CASE_BUILD) TOP=withdrawn_memory \
	  RTL_FILES=$(MEMORY_CASE) SYNTH_KEEP=withdrawn_memory > $(MEMORY_CASE_BUILD)/synth.log 2>&1 || status=$$?; \
	if [[ $$status -eq 0 ]]; then \
	  echo "memory case: FAIL, synthesis accepted $(WITHDRAWN_SRAM)"; exit 1; \
	fi; \
	if ! grep -qF "$(SYNTH_UNKNOWN_MODULE) '$(WITHDRAWN_SRAM)'" $(MEMORY_CASE_BUILD)/synth.log; then \
	  echo "memory case: FAIL, synthesis stopped (exit $$status) without naming $(WITHDRAWN_SRAM), see $(MEMORY_CASE_BUILD)/synth.log"; exit 1; \
	fi
	@echo "memory case: synthesis stopped on $(WITHDRAWN_SRAM) as an unknown module"
	@echo "memory case: PASS, the design synthesizes and the case stops on $(WITHDRAWN_SRAM)"

# Landing checks, in the order of their cost
ci: grade-constraints-check model units signoff-function memory-case check reset-trees-placed reset-hold-refusal equiv signoff-early

# Four-state reset of the RTL and scan shift of the placed netlist
.PHONY: reset-sim scan-sim
RESET_SIM_RTL ?=
reset-sim:
	RTL_FILES="$(RESET_SIM_RTL)" bash scripts/run_reset_sim.sh

scan-sim:
	SCAN_NETLIST=$(SCAN_NETLIST) SCAN_CHAINS=$(SCAN_CHAINS) $(if $(wildcard $(USED_SPARES)),USED_SPARES=$(USED_SPARES)) bash scripts/run_scan_sim.sh

# Proof that one merge slot's gate, clocked on the inverted core clock,
# changes no output of the merge (formal/), kept out of make ci
MERGE_CHANGE ?= slot-clock
MERGE_RUN ?= 2
MERGE_SLOT ?= 1
MERGE_PROOF_DIR ?= build/formal/merge

.PHONY: merge-proof
merge-proof:
	MERGE_CHANGE=$(MERGE_CHANGE) MERGE_RUN=$(MERGE_RUN) MERGE_SLOT=$(MERGE_SLOT) \
	MERGE_PROOF_DIR=$(MERGE_PROOF_DIR) bash formal/merge_proof.sh

# Proof that merge node 15, firing on after its end key, changes no output of
# the merge (formal/), kept out of make ci
MERGE_NODE_PROOF_DIR ?= build/formal/merge_node

.PHONY: merge-node-proof
merge-node-proof:
	MERGE_NODE_PROOF_DIR=$(MERGE_NODE_PROOF_DIR) bash formal/merge_node_proof.sh

# Proofs that release 1.4's intake and canonical code unit equal release
# 1.3's, read from its commit, each also run on a copy with one planted
# change that must fail (formal/), kept out of make ci
INTAKE_PROOF_DIR ?= build/formal/intake
CANON_PROOF_DIR ?= build/formal/canon

.PHONY: intake-proof canon-proof
intake-proof:
	INTAKE_PROOF_DIR=$(INTAKE_PROOF_DIR) bash formal/intake_proof.sh

canon-proof:
	CANON_PROOF_DIR=$(CANON_PROOF_DIR) bash formal/canon_proof.sh

# Equivalence of release 1.4's intake with release 1.3's from reset at every
# output but smp_count, under resets of any length, by the equivalence
# checker on the intake synthesized alone, kept out of make ci
INTAKE_EQUIV_DIR ?= build/formal/intake_equiv
INTAKE_EQUIV_THREADS ?= 4

.PHONY: intake-equiv
intake-equiv:
	UNIT_EQUIV_DIR=$(INTAKE_EQUIV_DIR) LIBS="$(SLOW_CELL_LIB)" TECH_LEF=$(TECH_LEF) \
	THREADS=$(INTAKE_EQUIV_THREADS) $(UNIT_EQUIV_RUN)

# Proof that the canonical code unit's walk index is never 3 outside the
# walk, which leaves mutant 106 equivalent, with a copy that breaks it
# (formal/), kept out of make ci
CANON_INDEX_PROOF_DIR ?= build/formal/canon_index

.PHONY: canon-index-proof
canon-index-proof:
	CANON_INDEX_PROOF_DIR=$(CANON_INDEX_PROOF_DIR) bash formal/canon_index_proof.sh
