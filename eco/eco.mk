# Release 1.4.1: STATUS register by a metal-only ECO on release 1.4
# The Makefile of commit 83ee020 includes this file. Release 1.5 is laid out
# anew from RTL that holds STATUS, and no longer builds the ECO.

# Patched copies of the RTL and the benches
# Release 1.4's rtl/ and tb/ stay as they are. Each patch applies with
# patch -p1 to a copy of both folders under ECO_SRC, and the ECO's RTL,
# benches and synthesis read that copy.
ECO_SRC := build/eco/src
ECO_PATCHES := eco/status_rtl.patch $(wildcard eco/status_bench.patch)
ECO_SOURCE_INPUTS := $(ECO_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/unit/*))
$(eval $(call stage_stamp,eco_source,$(ECO_SOURCE_INPUTS),build/eco))
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco-source eco-bench eco-units eco-synth
eco-source: $(ECO_SRC)/PATCHED
$(ECO_SRC)/PATCHED: build/eco/stamps/eco_source.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco source: $$patch"; \
	  patch -p1 --no-backup-if-mismatch --batch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	find $(ECO_SRC) -name '*.rej' | grep -q . && { echo "eco source: a patch left rejects"; exit 1; } || true
	printf '%s\n' $(ECO_PATCHES) > $@

# Patched bench on the patched RTL at both periods, and the patched control
# unit bench
eco-bench: eco-source
	RTL_FILES="$(ECO_RTL_FILES)" BENCH_DIR=$(ECO_SRC)/tb BENCH_OUT=build/eco/tb_12.5 bash scripts/run_bench.sh
	RTL_FILES="$(ECO_RTL_FILES)" BENCH_DIR=$(ECO_SRC)/tb BENCH_OUT=build/eco/tb_$(GRADE_PERIOD) BENCH_PERIOD=$(GRADE_PERIOD) bash scripts/run_bench.sh

eco-units: eco-source
	BUILD_DIR=$(CURDIR)/build/eco/control_tb bash $(ECO_SRC)/tb/unit/run_henc_control_tb.sh

# Synthesis of the patched RTL, the netlist that the ECO's sign-off proves
# the changed layout against
ECO_SYNTH_BUILD := build/eco/synth
eco-synth: eco-source $(KIT)/sram/memory_list.txt
	$(MAKE) --no-print-directory synth BUILD=$(ECO_SYNTH_BUILD) RTL_FILES="$(ECO_RTL_FILES)"

# Release 1.4's layout, rebuilt from its own commit
# The layout repeats exactly only at the thread count of its release run
# (r119), so the rebuild pins it, and its final DEF must be that run's.
BASE_COMMIT := d7f2a016bdbcd28769950315f4124e75f700a10e
BASE_DEF_SHA1 := 56fbee606095f1dab698fe946204432f91a935ba
BASE_THREADS := 8
BASE_DIR := build/base
BASE_BUILD := $(BASE_DIR)/build/henc

.PHONY: base-source base base-identity

# Source of release 1.4, taken from the repository's history
base-source:
	@if [[ "$$(cat $(BASE_DIR)/source/COMMIT 2>/dev/null)" != "$(BASE_COMMIT)" ]]; then \
	  git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null \
	    || { echo "base: STOP, commit $(BASE_COMMIT) of release 1.4 is not in this checkout's history"; exit 1; }; \
	  echo "base: release 1.4's source from commit $(BASE_COMMIT)"; \
	  rm -rf $(BASE_DIR)/source; \
	  mkdir -p $(BASE_DIR)/source $(BASE_DIR)/build; \
	  git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR)/source; \
	  ln -s ../build $(BASE_DIR)/source/build; \
	  echo $(BASE_COMMIT) > $(BASE_DIR)/source/COMMIT; \
	fi

# Release 1.4's layout by its own make, which redoes only the stages whose
# inputs changed
base: base-source
	env -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS $(MAKE) -C $(BASE_DIR)/source finish THREADS=$(BASE_THREADS)

# Stop unless the rebuilt final DEF is release 1.4's, byte for byte
base-identity: base
	@actual=$$(sha1sum < $(BASE_BUILD)/7_final.def | cut -d' ' -f1); \
	if [[ "$$actual" != "$(BASE_DEF_SHA1)" ]]; then \
	  echo "base: STOP, the rebuilt final DEF has SHA-1 $$actual, not $(BASE_DEF_SHA1) of release 1.4 (release run r119)"; \
	  exit 1; \
	fi; \
	echo "base: the rebuilt final DEF is release 1.4's (SHA-1 $(BASE_DEF_SHA1))"

# Registers of the bus slave and its outputs whose logic differs between the
# synthesized netlists of release 1.4 and of the patched RTL, on the same
# random values of ports and register outputs, with addresses, sizes and
# transfers drawn so that most address phases are legal
ECO_BUILD := build/henc_eco
CHANGE_BIASES := 'ahb_haddr\[([6-9]|1[01])\]=0.1' 'ahb_haddr\[[01]\]=0.1' 'ahb_hsize\[[02]\]=0.1' \
  'ahb_hsize\[1\]=0.9' 'ahb_(hsel|hready|htrans\[1\])=0.9' '.*state\[[0-2]\].*=0.3'
.PHONY: eco-changes
eco-changes: base eco-synth
	@mkdir -p $(ECO_BUILD)
	$(PYTHON) scripts/changed_registers.py --old $(BASE_BUILD)/1_synth.v --new $(ECO_SYNTH_BUILD)/1_synth.v \
	  --liberty $(PDK_CELLS)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib --scope u_control.u_slave. \
	  --outputs ahb_hreadyout ahb_hresp --bias $(CHANGE_BIASES) | tee $(ECO_BUILD)/changed_registers.txt; \
	test $${PIPESTATUS[0]} -eq 0

# Edit, route the changed nets alone, splice them in and write the final
# database, netlist and constraints
# A spare may stand at most SPARE_REACH_UM from every pin that it joins;
# the nearest is weighed with vertical distance counted SPARE_VERTICAL_WEIGHT
# times (floorplan document, Used spares). The router keeps the changed
# nets at or below ECO_TOP_LAYER.
ECO_PATCH := eco/status.tcl
SPARE_REACH_UM := 150
SPARE_VERTICAL_WEIGHT := 2
PIN_MARGIN_UM := 0.05
ANTENNA_ROUNDS := 3
ECO_TOP_LAYER := met4
FREE_MARGIN_UM := 3
ECO_LAYOUT_INPUTS := $(BASE_BUILD)/7_final.def $(ECO_PATCH) eco/edit.tcl eco/route.tcl eco/splice_routes.py eco/finish.tcl \
  flow/setup.tcl $(PNR_STEPS) $(FLOW_SDC) $(KIT)/sram/views.sha256 \
  $(call as_text,$(SPARE_REACH_UM) $(SPARE_VERTICAL_WEIGHT) $(PIN_MARGIN_UM) $(ANTENNA_ROUNDS) $(ECO_TOP_LAYER) $(FREE_MARGIN_UM))
$(eval $(call stage_stamp,eco_layout,$(ECO_LAYOUT_INPUTS),$(ECO_BUILD)))
$(ECO_BUILD)/stamps/eco_layout.sha: | base-identity
.PHONY: eco-layout
eco-layout: $(ECO_BUILD)/7_final.def
$(ECO_BUILD)/7_final.def: $(ECO_BUILD)/stamps/eco_layout.sha
	@mkdir -p $(ECO_BUILD)/logs
	IN_ODB=$(BASE_BUILD)/7_final.odb PATCH=$(ECO_PATCH) SPARE_REACH_UM=$(SPARE_REACH_UM) \
	SPARE_VERTICAL_WEIGHT=$(SPARE_VERTICAL_WEIGHT) ROUTE_NETS=$(ECO_BUILD)/route_nets.txt \
	USED_SPARES=$(ECO_BUILD)/spares_used.tsv SPARE_MAP=$(ECO_BUILD)/spare_map.tsv REWIRED_NETS=$(ECO_BUILD)/rewired_nets.txt PIN_MARGIN_UM=$(PIN_MARGIN_UM) \
	OUT_DEF=$(ECO_BUILD)/eco_edit.def $(PNR_RUN) eco/edit.tcl 2>&1 | tee $(ECO_BUILD)/logs/8_1_edit.log; test $${PIPESTATUS[0]} -eq 0
	rm -f $(ECO_BUILD)/eco_route_drc.rpt $(ECO_BUILD)/eco_route_drc_first.rpt $(ECO_BUILD)/logs/8_2_route_again.log
	IN_DEF=$(ECO_BUILD)/eco_edit.def ROUTE_NETS=$(ECO_BUILD)/route_nets.txt ROUTED_NETS=$(ECO_BUILD)/routed_nets.txt \
	PIN_MARGIN_UM=$(PIN_MARGIN_UM) ANTENNA_ROUNDS=$(ANTENNA_ROUNDS) ECO_TOP_LAYER=$(ECO_TOP_LAYER) \
	DRC_REPORT=$(ECO_BUILD)/eco_route_drc.rpt OUT_DEF=$(ECO_BUILD)/eco_route.def \
	$(PNR_RUN) eco/route.tcl 2>&1 | tee $(ECO_BUILD)/logs/8_2_route.log; status=$${PIPESTATUS[0]}; \
	if [[ $$status -ne 0 ]] && grep -q 'route markers left' $(ECO_BUILD)/logs/8_2_route.log; then \
	  echo "eco: a second attempt frees the nets round the first attempt's markers"; \
	  mv $(ECO_BUILD)/eco_route_drc.rpt $(ECO_BUILD)/eco_route_drc_first.rpt; \
	  IN_DEF=$(ECO_BUILD)/eco_edit.def ROUTE_NETS=$(ECO_BUILD)/route_nets.txt ROUTED_NETS=$(ECO_BUILD)/routed_nets.txt \
	  PIN_MARGIN_UM=$(PIN_MARGIN_UM) ANTENNA_ROUNDS=$(ANTENNA_ROUNDS) ECO_TOP_LAYER=$(ECO_TOP_LAYER) \
	  FREE_AROUND=$(ECO_BUILD)/eco_route_drc_first.rpt FREE_MARGIN_UM=$(FREE_MARGIN_UM) \
	  DRC_REPORT=$(ECO_BUILD)/eco_route_drc.rpt OUT_DEF=$(ECO_BUILD)/eco_route.def \
	  $(PNR_RUN) eco/route.tcl 2>&1 | tee $(ECO_BUILD)/logs/8_2_route_again.log; status=$${PIPESTATUS[0]}; \
	fi; \
	test $$status -eq 0
	: > $(ECO_BUILD)/removed_nets.txt
	$(PYTHON) eco/splice_routes.py --base $(BASE_BUILD)/7_final.def --edited $(ECO_BUILD)/eco_edit.def \
	  --routed $(ECO_BUILD)/eco_route.def --nets $(ECO_BUILD)/routed_nets.txt --removed $(ECO_BUILD)/removed_nets.txt \
	  --rewired $(ECO_BUILD)/rewired_nets.txt --out $(ECO_BUILD)/eco_spliced.def | tee $(ECO_BUILD)/logs/8_3_splice.log; test $${PIPESTATUS[0]} -eq 0
	IN_DEF=$(ECO_BUILD)/eco_spliced.def OUT_DIR=$(ECO_BUILD) \
	$(PNR_RUN) eco/finish.tcl 2>&1 | tee $(ECO_BUILD)/logs/8_4_finish.log; test $${PIPESTATUS[0]} -eq 0
	$(LOG_CHECK) $(ECO_BUILD)/logs/8_1_edit.log $(ECO_BUILD)/logs/8_4_finish.log \
	  $$(ls $(ECO_BUILD)/logs/8_2_route_again.log 2>/dev/null || echo $(ECO_BUILD)/logs/8_2_route.log)
	cp $(ECO_BUILD)/eco_spliced.def $@

# GDS of the changed layout
.PHONY: eco-gds
eco-gds: $(ECO_BUILD)/7_final.gds
$(ECO_BUILD)/7_final.gds: $(ECO_BUILD)/7_final.def scripts/merge_gds.py
	$(PYTHON) scripts/merge_gds.py --def $(ECO_BUILD)/7_final.def --tech $(PLATFORM_DIR)/sky130hd.lyt \
	  --lef $(abspath $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)) --gds $(abspath $(CELL_GDS) $(MACRO_GDS)) --top $(TOP) --out $@

# Inputs on which the edit must stop, each with the words it must print: a
# spare that the layout lacks, a spare already used (the edit's own map run
# again on the changed layout), a kind that no spare has, a design cell
# named as a spare, a spare beyond SPARE_REACH_UM, and a patch tie moved
# already. The identity check must stop on a DEF that is not release 1.4's.
ECO_REFUSAL_DIR := $(ECO_BUILD)/refusals
ECO_FAR_CLUSTER := intake1
ECO_DESIGN_CELL := u_control._2167_
.PHONY: eco-refusals
eco-refusals: $(ECO_BUILD)/7_final.def
	@mkdir -p $(ECO_REFUSAL_DIR)
	@printf 'gate\tcell\n' > $(ECO_REFUSAL_DIR)/missing.tsv
	@tail -n +2 $(ECO_BUILD)/spare_map.tsv | sed '1s/\tspare_[a-z]*[0-9]*_/\tspare_control9_/' >> $(ECO_REFUSAL_DIR)/missing.tsv
	@printf 'gate\tcell\n' > $(ECO_REFUSAL_DIR)/design_cell.tsv
	@tail -n +2 $(ECO_BUILD)/spare_map.tsv | sed '1s/\t.*/\t$(ECO_DESIGN_CELL)/' >> $(ECO_REFUSAL_DIR)/design_cell.tsv
	@kind=$$(tail -n +2 $(ECO_BUILD)/spare_map.tsv | head -n 1 | sed 's/.*\tspare_[a-z]*[0-9]*_\([a-z0-9]*\)_.*/\1/'); \
	far=$$(awk -F '\t' -v kind="$$kind" '$$2 == "$(ECO_FAR_CLUSTER)" && $$1 ~ "_" kind "_" { print $$1; exit }' $(SPARE_PLAN)); \
	test -n "$$far" || { echo "eco refusal: no $$kind in cluster $(ECO_FAR_CLUSTER)"; exit 1; }; \
	printf 'gate\tcell\n' > $(ECO_REFUSAL_DIR)/far.tsv; \
	tail -n +2 $(ECO_BUILD)/spare_map.tsv | sed "1s/\t.*/\t$$far/" >> $(ECO_REFUSAL_DIR)/far.tsv
	@sed '0,/ nor2 /s// and2 /' $(ECO_PATCH) > $(ECO_REFUSAL_DIR)/new_kind.tcl
	@grep -v '^tie_move' $(ECO_PATCH) > $(ECO_REFUSAL_DIR)/no_tie_move.tcl
	@grep '^tie_move' $(ECO_PATCH) > $(ECO_REFUSAL_DIR)/tie_move.tcl
	@status=0; for refusal in \
	  "missing:$(BASE_BUILD)/7_final.odb:$(ECO_PATCH):$(ECO_REFUSAL_DIR)/missing.tsv:is missing from the layout" \
	  "used:$(ECO_BUILD)/7_final.odb:$(ECO_REFUSAL_DIR)/no_tie_move.tcl:$(ECO_BUILD)/spare_map.tsv:is already used" \
	  "new_kind:$(BASE_BUILD)/7_final.odb:$(ECO_REFUSAL_DIR)/new_kind.tcl::a cell would be added" \
	  "design_cell:$(BASE_BUILD)/7_final.odb:$(ECO_PATCH):$(ECO_REFUSAL_DIR)/design_cell.tsv:the cell would change" \
	  "far:$(BASE_BUILD)/7_final.odb:$(ECO_PATCH):$(ECO_REFUSAL_DIR)/far.tsv:beyond $(SPARE_REACH_UM) um" \
	  "tie_moved:$(ECO_BUILD)/7_final.odb:$(ECO_REFUSAL_DIR)/tie_move.tcl::already drives"; do \
	  IFS=: read -r name odb patch map expected <<< "$$refusal"; \
	  log=$(ECO_REFUSAL_DIR)/$$name.log; \
	  echo "eco refusal: $$name must stop with '$$expected'"; \
	  if IN_ODB=$$odb PATCH=$$patch PINNED_MAP=$$map SPARE_REACH_UM=$(SPARE_REACH_UM) SPARE_VERTICAL_WEIGHT=$(SPARE_VERTICAL_WEIGHT) \
	    ROUTE_NETS=$(ECO_REFUSAL_DIR)/nets.txt USED_SPARES=$(ECO_REFUSAL_DIR)/used.tsv SPARE_MAP=$(ECO_REFUSAL_DIR)/map.tsv \
	    REWIRED_NETS=$(ECO_REFUSAL_DIR)/rewired.txt PIN_MARGIN_UM=$(PIN_MARGIN_UM) OUT_DEF=$(ECO_REFUSAL_DIR)/edit.def $(PNR_RUN) eco/edit.tcl > $$log 2>&1; then \
	    echo "eco refusal: FAIL, the edit went on, see $$log"; status=1; \
	  elif ! grep "eco: STOP" $$log | grep -qF "$$expected"; then \
	    echo "eco refusal: FAIL, the edit stopped without the message, see $$log"; status=1; \
	  else \
	    grep "eco: STOP" $$log; \
	  fi; \
	done; \
	log=$(ECO_REFUSAL_DIR)/identity.log; \
	echo "eco refusal: a base whose final DEF is not release 1.4's must stop with 'base: STOP'"; \
	if $(MAKE) --no-print-directory base-identity BASE_DEF_SHA1=0000000000000000000000000000000000000000 > $$log 2>&1; then \
	  echo "eco refusal: FAIL, the identity check passed, see $$log"; status=1; \
	elif ! grep -q "base: STOP" $$log; then \
	  echo "eco refusal: FAIL, the identity check stopped without the message, see $$log"; status=1; \
	else \
	  grep "base: STOP" $$log; \
	fi; \
	test $$status -eq 0 && echo "eco refusal: PASS, every bad input stopped the edit with its message"; \
	exit $$status

# The layout that is handed off, release 1.4.1: its sign-off in both
# grades, its project checks, views and pictures, with the placement
# stage's plan, chains and spares of release 1.4, the patched RTL, and the
# patched REVISION for the patch ties
RELEASE_CONFIGS := signoff/henc_eco.toml signoff/henc90_eco.toml
CHECK_BUILD := $(ECO_BUILD)
CHECK_SIGNOFF_DIR := build/signoff/henc_eco
PLAN_BUILD := $(BASE_BUILD)
VIEW_BUILD := $(ECO_BUILD)
RELEASE_RTL := $(ECO_RTL_FILES)
RELEASE_SYNTH_BUILD := $(ECO_SYNTH_BUILD)
SPARE_REACH_REVISION := $(ECO_SRC)/tb/henc_revision.svh
RELEASE_REFUSALS := spare-reach-refusal eco-refusals
LATENCY_DESIGN := designs/henc_eco.json
LATENCY_BENCH := $(ECO_SRC)/tb
$(ECO_SRC)/tb/henc_revision.svh: $(ECO_SRC)/PATCHED ;
ifneq ($(BUILD),$(ECO_SYNTH_BUILD))
$(ECO_SYNTH_BUILD)/1_synth.v: eco-synth ;
endif

# Timing of each used spare, of the changed paths of the bus slave, of each
# net routed again and the five worst paths of each check, on the sign-off's
# extracted wires, at each grade, mode and corner, each in a session of its
# own
ECO_REPORT := $(ECO_BUILD)/eco_report.tsv
.PHONY: eco-report
eco-report: $(ECO_BUILD)/7_final.def
	@mkdir -p $(ECO_BUILD)/logs
	printf 'grade\tmode\tcorner\tkind\tsubject\tdetail\tsetup_ns\thold_ns\n' > $(ECO_REPORT)
	for grade in henc henc90; do \
	  for mode in func shift; do \
	    sdc=constraints/henc_$$mode.sdc; [[ $$grade == henc90 ]] && sdc=constraints90/henc90_$$mode.sdc; \
	    for corner in ss_100C_1v60 ff_n40C_1v95; do \
	      IN_ODB=$(ECO_BUILD)/7_final.odb SDC=$$sdc GRADE=$$grade MODE=$$mode CORNER=$$corner \
	      CORNER_LIBS="$(call CORNER_LIBS,$$corner)" SPEF=$(CHECK_SIGNOFF_DIR)/parasitics/$$corner.spef \
	      USED_SPARES=$(ECO_BUILD)/spares_used.tsv ROUTED_NETS=$(ECO_BUILD)/routed_nets.txt REPORT=$(ECO_REPORT) \
	      $(PNR_RUN) flow/eco_report.tcl 2>&1 | tee $(ECO_BUILD)/logs/eco_report_$${grade}_$${mode}_$$corner.log; \
	      test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	    done; \
	  done; \
	done

# Close-up of the changed area: used spares, new nets and the nets routed
# again, in a palette of 128 colours, which keeps the used spares red under
# the many routes
.PHONY: eco-picture
eco-picture: doc/images/henc_eco.png
doc/images/henc_eco.png: $(ECO_BUILD)/7_final.def flow/eco_picture.tcl flow/picture_marks.tcl scripts/picture_palette.py
	@mkdir -p doc/images $(ECO_BUILD)/pictures
	IN_DEF=$(ECO_BUILD)/7_final.def USED_SPARES=$(ECO_BUILD)/spares_used.tsv ROUTED_NETS=$(ECO_BUILD)/routed_nets.txt \
	ECO_MARGIN=8 ECO_RESOLUTION=0.1 ECO_WIDTH_PX=1800 LABEL_SIZE=14 OUT_PNG=$(ECO_BUILD)/pictures/henc_eco_full.png \
	$(PICTURE_RUN) flow/eco_picture.tcl 2>&1 | tee $(ECO_BUILD)/logs/eco_picture.log; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON) scripts/picture_palette.py $(ECO_BUILD)/pictures/henc_eco_full.png $@ --colours 128

# Patched bench on the patched RTL in the sign-off's own runs, at each grade
.PHONY: eco-function
eco-function: eco-source
	signoff run signoff/henc_eco.toml --only design,bench -j $(SIGNOFF_JOBS) --out build/signoff/function_eco
	signoff run signoff/henc90_eco.toml --only design,bench -j $(SIGNOFF_JOBS) --out build/signoff/function_henc90_eco
