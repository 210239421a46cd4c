# Release 1.2.1: REVISION register by a metal-only ECO on release 1.2

# Release 1.2's layout, rebuilt from its own commit
# The layout repeats exactly only at the thread count of its release run
# (r106), so the rebuild pins it, and its final DEF must be that run's.
BASE_COMMIT := 815837d480e234d0caca7a855bb1e29d5a84eca0
BASE_DEF_SHA1 := b913585cdcd4ed5be141ba807d56a848af2ffe80
BASE_THREADS := 8
BASE_DIR := build/base
BASE_BUILD := $(BASE_DIR)/build/henc

ECO_BUILD := build/henc_eco
ECO_PATCH := eco/revision.tcl
ECO_SIGNOFF_DIR := build/signoff/henc_eco

# Spares within reach of a patch gate, with vertical distance counted twice
# (the patch's own comments and the floorplan document, Used spares)
SPARE_REACH_UM := 600
SPARE_VERTICAL_WEIGHT := 2
PIN_MARGIN_UM := 0.05
ANTENNA_ROUNDS := 3

# The layout that is handed off: its sign-off, its project checks, views
# and pictures, with the placement stage's plan, chains and spares of
# release 1.2
RELEASE_CONFIG := signoff/henc_eco.toml
CHECK_BUILD := $(ECO_BUILD)
CHECK_SIGNOFF_DIR := $(ECO_SIGNOFF_DIR)
PLAN_BUILD := $(BASE_BUILD)
VIEW_BUILD := $(ECO_BUILD)

.PHONY: base-source base base-identity eco-layout eco-gds eco-refusals

# Source of release 1.2, taken from the repository's history
base-source:
	@if [[ "$$(cat $(BASE_DIR)/source/COMMIT 2>/dev/null)" != "$(BASE_COMMIT)" ]]; then \
	  git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null \
	    || { echo "base: STOP, commit $(BASE_COMMIT) of release 1.2 is not in this checkout's history"; exit 1; }; \
	  echo "base: release 1.2's source from commit $(BASE_COMMIT)"; \
	  rm -rf $(BASE_DIR)/source; \
	  mkdir -p $(BASE_DIR)/source $(BASE_DIR)/build; \
	  git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR)/source; \
	  ln -s ../build $(BASE_DIR)/source/build; \
	  echo $(BASE_COMMIT) > $(BASE_DIR)/source/COMMIT; \
	fi

# Release 1.2's layout by its own make, which redoes only the stages whose
# inputs changed
base: base-source
	env -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS $(MAKE) -C $(BASE_DIR)/source finish THREADS=$(BASE_THREADS)

# Stop unless the rebuilt final DEF is release 1.2's, byte for byte
base-identity: base
	@actual=$$(sha1sum < $(BASE_BUILD)/7_final.def | cut -d' ' -f1); \
	if [[ "$$actual" != "$(BASE_DEF_SHA1)" ]]; then \
	  echo "base: STOP, the rebuilt final DEF has SHA-1 $$actual, not $(BASE_DEF_SHA1) of release 1.2 (release run r106)"; \
	  exit 1; \
	fi; \
	echo "base: the rebuilt final DEF is release 1.2's (SHA-1 $(BASE_DEF_SHA1))"

# Registers of the bus slave and its outputs whose logic differs between the
# synthesized netlists of release 1.2 and of the RTL with the change, on the
# same random values of ports and register outputs, with addresses, sizes and
# transfers drawn so that most address phases are legal
CHANGE_BIASES := 'ahb_haddr\[([6-9]|1[01])\]=0.1' 'ahb_haddr\[[01]\]=0.1' 'ahb_hsize\[[02]\]=0.1' \
  'ahb_hsize\[1\]=0.9' 'ahb_(hsel|hready|htrans\[1\])=0.9' '.*state\[[0-2]\].*=0.3'
.PHONY: eco-changes
eco-changes: base $(BUILD)/1_synth.v
	@mkdir -p $(ECO_BUILD)
	$(PYTHON) scripts/changed_registers.py --old $(BASE_BUILD)/1_synth.v --new $(BUILD)/1_synth.v \
	  --liberty $(PDK_CELLS)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib --scope u_control.u_slave. \
	  --outputs ahb_hreadyout ahb_hresp --bias $(CHANGE_BIASES) | tee $(ECO_BUILD)/changed_registers.txt; \
	test $${PIPESTATUS[0]} -eq 0

# Edit, route the changed nets alone, splice them in and write the final
# database, netlist and constraints
ECO_INPUTS := $(BASE_BUILD)/7_final.def $(ECO_PATCH) eco/edit.tcl eco/route.tcl eco/splice_routes.py eco/finish.tcl \
  flow/setup.tcl $(PNR_STEPS) $(FLOW_SDC) $(KIT)/sram/views.sha256 \
  $(call as_text,$(SPARE_REACH_UM) $(SPARE_VERTICAL_WEIGHT) $(PIN_MARGIN_UM) $(ANTENNA_ROUNDS))
$(eval $(call stage_stamp,eco_layout,$(ECO_INPUTS),$(ECO_BUILD)))
$(ECO_BUILD)/stamps/eco_layout.sha: | base-identity
eco-layout: $(ECO_BUILD)/7_final.def
$(ECO_BUILD)/7_final.def: $(ECO_BUILD)/stamps/eco_layout.sha
	@mkdir -p $(ECO_BUILD)/logs
	IN_ODB=$(BASE_BUILD)/7_final.odb PATCH=$(ECO_PATCH) SPARE_REACH_UM=$(SPARE_REACH_UM) \
	SPARE_VERTICAL_WEIGHT=$(SPARE_VERTICAL_WEIGHT) ROUTE_NETS=$(ECO_BUILD)/route_nets.txt \
	USED_SPARES=$(ECO_BUILD)/spares_used.tsv SPARE_MAP=$(ECO_BUILD)/spare_map.tsv OUT_DEF=$(ECO_BUILD)/eco_edit.def \
	$(PNR_RUN) eco/edit.tcl 2>&1 | tee $(ECO_BUILD)/logs/8_1_edit.log; test $${PIPESTATUS[0]} -eq 0
	IN_DEF=$(ECO_BUILD)/eco_edit.def ROUTE_NETS=$(ECO_BUILD)/route_nets.txt ROUTED_NETS=$(ECO_BUILD)/routed_nets.txt \
	PIN_MARGIN_UM=$(PIN_MARGIN_UM) ANTENNA_ROUNDS=$(ANTENNA_ROUNDS) DRC_REPORT=$(ECO_BUILD)/eco_route_drc.rpt \
	OUT_DEF=$(ECO_BUILD)/eco_route.def $(PNR_RUN) eco/route.tcl 2>&1 | tee $(ECO_BUILD)/logs/8_2_route.log; test $${PIPESTATUS[0]} -eq 0
	: > $(ECO_BUILD)/removed_nets.txt
	$(PYTHON) eco/splice_routes.py --base $(BASE_BUILD)/7_final.def --edited $(ECO_BUILD)/eco_edit.def \
	  --routed $(ECO_BUILD)/eco_route.def --nets $(ECO_BUILD)/routed_nets.txt --removed $(ECO_BUILD)/removed_nets.txt \
	  --out $(ECO_BUILD)/eco_spliced.def | tee $(ECO_BUILD)/logs/8_3_splice.log; test $${PIPESTATUS[0]} -eq 0
	IN_DEF=$(ECO_BUILD)/eco_spliced.def OUT_DIR=$(ECO_BUILD) \
	$(PNR_RUN) eco/finish.tcl 2>&1 | tee $(ECO_BUILD)/logs/8_4_finish.log; test $${PIPESTATUS[0]} -eq 0
	$(LOG_CHECK) $(ECO_BUILD)/logs/8_1_edit.log $(ECO_BUILD)/logs/8_2_route.log $(ECO_BUILD)/logs/8_4_finish.log
	cp $(ECO_BUILD)/eco_spliced.def $@

# GDS of the changed layout
eco-gds: $(ECO_BUILD)/7_final.gds
$(ECO_BUILD)/7_final.gds: $(ECO_BUILD)/7_final.def scripts/merge_gds.py
	$(PYTHON) scripts/merge_gds.py --def $(ECO_BUILD)/7_final.def --tech $(PLATFORM_DIR)/sky130hd.lyt \
	  --lef $(abspath $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)) --gds $(abspath $(CELL_GDS) $(MACRO_GDS)) --top $(TOP) --out $@

# Inputs on which the edit must stop, each with the words it must print: a
# spare that the layout lacks, a spare already used (the edit's own map run
# again on the changed layout), a kind that no spare has, and a design cell
# named as a spare. The identity check must stop on a DEF that is not
# release 1.2's.
ECO_REFUSAL_DIR := $(ECO_BUILD)/refusals
eco-refusals: $(ECO_BUILD)/7_final.def
	@mkdir -p $(ECO_REFUSAL_DIR)
	@printf 'gate\tcell\n' > $(ECO_REFUSAL_DIR)/missing.tsv
	@tail -n +2 $(ECO_BUILD)/spare_map.tsv | sed '1s/\tspare_[a-z]*[0-9]*_/\tspare_control9_/' >> $(ECO_REFUSAL_DIR)/missing.tsv
	@sed '0,/ nand2 /s// and2 /' $(ECO_PATCH) > $(ECO_REFUSAL_DIR)/new_kind.tcl
	@printf 'gate\tcell\n' > $(ECO_REFUSAL_DIR)/design_cell.tsv
	@tail -n +2 $(ECO_BUILD)/spare_map.tsv | sed '1s/\t.*/\tu_control._1097_/' >> $(ECO_REFUSAL_DIR)/design_cell.tsv
	@status=0; for refusal in \
	  "missing:$(BASE_BUILD)/7_final.odb:$(ECO_PATCH):$(ECO_REFUSAL_DIR)/missing.tsv:is missing from the layout" \
	  "used:$(ECO_BUILD)/7_final.odb:$(ECO_PATCH):$(ECO_BUILD)/spare_map.tsv:is already used" \
	  "new_kind:$(BASE_BUILD)/7_final.odb:$(ECO_REFUSAL_DIR)/new_kind.tcl::a cell would be added" \
	  "design_cell:$(BASE_BUILD)/7_final.odb:$(ECO_PATCH):$(ECO_REFUSAL_DIR)/design_cell.tsv:the cell would change"; do \
	  IFS=: read -r name odb patch map expected <<< "$$refusal"; \
	  log=$(ECO_REFUSAL_DIR)/$$name.log; \
	  echo "eco refusal: $$name must stop with '$$expected'"; \
	  if IN_ODB=$$odb PATCH=$$patch PINNED_MAP=$$map SPARE_REACH_UM=$(SPARE_REACH_UM) SPARE_VERTICAL_WEIGHT=$(SPARE_VERTICAL_WEIGHT) \
	    ROUTE_NETS=$(ECO_REFUSAL_DIR)/nets.txt USED_SPARES=$(ECO_REFUSAL_DIR)/used.tsv SPARE_MAP=$(ECO_REFUSAL_DIR)/map.tsv \
	    OUT_DEF=$(ECO_REFUSAL_DIR)/edit.def $(PNR_RUN) eco/edit.tcl > $$log 2>&1; then \
	    echo "eco refusal: FAIL, the edit went on, see $$log"; status=1; \
	  elif ! grep "eco: STOP" $$log | grep -qF "$$expected"; then \
	    echo "eco refusal: FAIL, the edit stopped without the message, see $$log"; status=1; \
	  else \
	    grep "eco: STOP" $$log; \
	  fi; \
	done; \
	log=$(ECO_REFUSAL_DIR)/identity.log; \
	echo "eco refusal: a base whose final DEF is not release 1.2's must stop with 'base: STOP'"; \
	if $(MAKE) --no-print-directory base-identity BASE_DEF_SHA1=0000000000000000000000000000000000000000 > $$log 2>&1; then \
	  echo "eco refusal: FAIL, the identity check passed, see $$log"; status=1; \
	elif ! grep -q "base: STOP" $$log; then \
	  echo "eco refusal: FAIL, the identity check stopped without the message, see $$log"; status=1; \
	else \
	  grep "base: STOP" $$log; \
	fi; \
	exit $$status

# Close-up of the changed area: used spares, new nets and the nets routed
# again, in a palette of 64 colours
.PHONY: eco-picture
eco-picture: doc/images/henc_eco.png
doc/images/henc_eco.png: $(ECO_BUILD)/7_final.def flow/eco_picture.tcl flow/picture_marks.tcl scripts/picture_palette.py
	@mkdir -p doc/images $(ECO_BUILD)/pictures
	IN_DEF=$(ECO_BUILD)/7_final.def USED_SPARES=$(ECO_BUILD)/spares_used.tsv ROUTED_NETS=$(ECO_BUILD)/routed_nets.txt \
	ECO_MARGIN=8 ECO_RESOLUTION=0.2 ECO_WIDTH_PX=1800 LABEL_SIZE=14 OUT_PNG=$(ECO_BUILD)/pictures/henc_eco_full.png \
	$(PICTURE_RUN) flow/eco_picture.tcl 2>&1 | tee $(ECO_BUILD)/logs/eco_picture.log; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON) scripts/picture_palette.py $(ECO_BUILD)/pictures/henc_eco_full.png $@ --colours 64

# Timing of each used spare, of the changed paths of the bus slave and the
# five worst paths of each check, on the sign-off's extracted wires, in each
# mode
.PHONY: eco-report
eco-report: $(ECO_BUILD)/7_final.def
	@mkdir -p $(ECO_BUILD)/logs
	for mode in func shift; do \
	  IN_ODB=$(ECO_BUILD)/7_final.odb SDC=constraints/henc_$$mode.sdc MODE=$$mode USED_SPARES=$(ECO_BUILD)/spares_used.tsv \
	  LIBS_ss="$(call CORNER_LIBS,ss_100C_1v60)" LIBS_ff="$(call CORNER_LIBS,ff_n40C_1v95)" \
	  SPEF_ss=$(ECO_SIGNOFF_DIR)/parasitics/ss_100C_1v60.spef SPEF_ff=$(ECO_SIGNOFF_DIR)/parasitics/ff_n40C_1v95.spef \
	  REPORT=$(ECO_BUILD)/eco_report_$$mode.txt $(PNR_RUN) flow/eco_report.tcl 2>&1 | tee $(ECO_BUILD)/logs/eco_report_$$mode.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done
