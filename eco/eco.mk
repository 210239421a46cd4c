# Release 1.1.1: read-port clock ECO on the routed layout of release 1.1

ECO_DIR := build/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(RTL_FILES))
ECO_SIGNOFF_DIR := build/signoff/henc_eco

# Banks whose read port is tied off, and the longest way from a tie output to
# the clock pin that it may take
ECO_BANKS := u_buffer.buf_bank0 u_buffer.buf_bank1 u_buffer.buf_bank2 u_buffer.buf_bank3
TIE_REACH_UM := 500
export ECO_BANKS TIE_REACH_UM

.PHONY: eco-rtl eco-synth eco-layout eco-check eco-equiv eco-latency eco-refusals

# Patched copy of the RTL and a design description that names it
ECO_RTL_INPUTS := $(RTL_FILES) $(ECO_PATCHES) design.json scripts/eco_design.py
$(eval $(call stage_stamp,eco_rtl,$(ECO_RTL_INPUTS),$(ECO_DIR)))
eco-rtl: $(ECO_DIR)/design.json
$(ECO_DIR)/design.json: $(ECO_DIR)/stamps/eco_rtl.sha
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)/rtl
	cp $(RTL_FILES) $(ECO_DIR)/rtl/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_DIR) -p1 --forward --batch < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py design.json $(ECO_DIR)/rtl $@

# Synthesis of the patched RTL, the reference of the equivalence checks
eco-synth: eco-rtl
	$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)"

# Edit, route the changed nets alone, splice and write the final views
ECO_LAYOUT_INPUTS := $(BUILD)/7_final.def flow/setup.tcl flow/eco_read_clock.tcl flow/eco_route.tcl flow/eco_finish.tcl \
  scripts/splice_routes.py $(PNR_STEPS) $(FLOW_SDC) $(call as_text,$(ECO_BANKS) $(TIE_REACH_UM))
$(eval $(call stage_stamp,eco_layout,$(ECO_LAYOUT_INPUTS),$(ECO_BUILD)))
eco-layout: $(ECO_BUILD)/7_final.def
$(ECO_BUILD)/7_final.def: $(ECO_BUILD)/stamps/eco_layout.sha
	@mkdir -p $(ECO_BUILD)/logs
	IN_ODB=$(BUILD)/7_final.odb ROUTE_NETS=$(ECO_BUILD)/eco_route_nets.txt REMOVED_NETS=$(ECO_BUILD)/eco_removed_nets.txt \
	OUT_DEF=$(ECO_BUILD)/eco_edit.def $(PNR_RUN) flow/eco_read_clock.tcl 2>&1 | tee $(ECO_BUILD)/logs/8_1_edit.log; test $${PIPESTATUS[0]} -eq 0
	IN_DEF=$(ECO_BUILD)/eco_edit.def ROUTE_NETS=$(ECO_BUILD)/eco_route_nets.txt DRC_REPORT=$(ECO_BUILD)/eco_route_drc.rpt \
	OUT_DEF=$(ECO_BUILD)/eco_route.def $(PNR_RUN) flow/eco_route.tcl 2>&1 | tee $(ECO_BUILD)/logs/8_2_route.log; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON) scripts/splice_routes.py --base $(BUILD)/7_final.def --edited $(ECO_BUILD)/eco_edit.def \
	  --routed $(ECO_BUILD)/eco_route.def --nets $(ECO_BUILD)/eco_route_nets.txt --removed $(ECO_BUILD)/eco_removed_nets.txt \
	  --out $(ECO_BUILD)/eco_spliced.def | tee $(ECO_BUILD)/logs/8_3_splice.log; test $${PIPESTATUS[0]} -eq 0
	IN_DEF=$(ECO_BUILD)/eco_spliced.def ROUTE_NETS=$(ECO_BUILD)/eco_route_nets.txt OUT_DIR=$(ECO_BUILD) \
	$(PNR_RUN) flow/eco_finish.tcl 2>&1 | tee $(ECO_BUILD)/logs/8_4_finish.log; test $${PIPESTATUS[0]} -eq 0
	$(LOG_CHECK) $(ECO_BUILD)/logs/8_1_edit.log $(ECO_BUILD)/logs/8_2_route.log $(ECO_BUILD)/logs/8_4_finish.log
	cp $(ECO_BUILD)/eco_spliced.def $@

# GDS of the changed layout
$(ECO_BUILD)/7_final.gds: $(ECO_BUILD)/7_final.def scripts/merge_gds.py
	$(PYTHON) scripts/merge_gds.py --def $(ECO_BUILD)/7_final.def --tech $(PLATFORM_DIR)/sky130hd.lyt \
	  --lef $(abspath $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)) --gds $(abspath $(CELL_GDS) $(MACRO_GDS)) --top $(TOP) --out $@

# Floorplan and scan targets on the changed layout, its fill and decoupling
# cells aside
eco-check: $(ECO_BUILD)/7_final.def $(BUILD)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --final --plan $(BUILD)/plan.json --settings $(FLOORPLAN_SETTINGS) \
	  --def $(ECO_BUILD)/7_final.def --chains $(BUILD)/chains.tsv --limits signoff/henc.limits.toml --pdn flow/pdn.tcl \
	  --lef $(CELL_LEF) $(MACRO_LEFS) --flow-scripts flow/place.tcl flow/groute.tcl

# Equivalence of the changed layout's netlist with the patched RTL, with the
# clock gate copies of the clock tree stage folded into their gates
eco-equiv: eco-synth $(ECO_BUILD)/7_final.def
	IN_ODB=$(ECO_BUILD)/7_final.odb OUT_NETLIST=$(ECO_BUILD)/7_final_folded.v \
	$(PNR_RUN) flow/fold_gate_copies.tcl 2>&1 | tee $(ECO_BUILD)/logs/8_5_fold.log; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON) scripts/drop_ports.py $(ECO_BUILD)/7_final_folded.v $(ECO_BUILD)/equiv_netlist.v scan_out
	EQUIV_DIR=$(ECO_BUILD)/equiv NETLIST=$(ECO_BUILD)/equiv_netlist.v RTL_FILES="$(ECO_RTL_FILES)" \
	MACRO_MODELS="$(MACRO_MODELS)" MACROS="$(SRAM)" LIBS="$(SLOW_LIBS)" STAGES=$(ECO_BUILD)/synth/stages \
	PARAMETERS="$(SYNTH_PARAMETERS)" $(EQUIV_RUN)

# Latency runs of the testbench on the patched RTL and the changed netlist
eco-latency: eco-rtl $(ECO_BUILD)/7_final.def
	DESIGN_JSON=$(ECO_DIR)/design.json bash scripts/run_latency.sh $(ECO_BUILD)/7_final.v build/latency/henc_eco

# Inputs on which the edit must stop: a bank whose read port is in use, a
# tie output out of reach, and a bank that the layout lacks
ECO_REFUSALS := u_packer.u_lookup.code_table0:$(TIE_REACH_UM):"not driven by a tie-high output" \
  u_buffer.buf_bank0:100:"a placement ECO with a new tie cell is needed" \
  u_buffer.buf_bank9:$(TIE_REACH_UM):"no SRAM instance"
eco-refusals: $(BUILD)/7_final.def
	@mkdir -p $(ECO_BUILD)/refusals
	@status=0; for refusal in $(ECO_REFUSALS); do \
	  IFS=: read -r bank reach expected <<< "$$refusal"; \
	  echo "eco refusal: $$bank with a reach of $$reach um must stop with '$$expected'"; \
	  log=$(ECO_BUILD)/refusals/$$bank.log; \
	  if ECO_BANKS=$$bank TIE_REACH_UM=$$reach IN_ODB=$(BUILD)/7_final.odb ROUTE_NETS=$(ECO_BUILD)/refusals/nets.txt \
	    REMOVED_NETS=$(ECO_BUILD)/refusals/removed.txt OUT_DEF=$(ECO_BUILD)/refusals/edit.def \
	    $(PNR_RUN) flow/eco_read_clock.tcl > $$log 2>&1; then \
	    echo "eco refusal: FAIL, the edit went on, see $$log"; status=1; \
	  elif ! grep "eco: STOP" $$log | grep -qF "$$expected"; then \
	    echo "eco refusal: FAIL, the edit stopped without the message, see $$log"; status=1; \
	  else \
	    grep "eco: STOP" $$log; \
	  fi; \
	done; exit $$status
