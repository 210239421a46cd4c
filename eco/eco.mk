# Release 1.4.1: STATUS register by a metal-only ECO on release 1.4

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
eco-synth: $(ECO_SYNTH_BUILD)/1_synth.v
$(ECO_SYNTH_BUILD)/1_synth.v: $(ECO_SRC)/PATCHED $(KIT)/sram/memory_list.txt FORCE
	$(MAKE) --no-print-directory synth BUILD=$(ECO_SYNTH_BUILD) RTL_FILES="$(ECO_RTL_FILES)"
