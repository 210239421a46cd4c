# Tool commands

# Synthesis
SYNTH_RUN = gatesyn tools/synth.tcl
SYNTH_REFERENCE = gatesyn ref

# Placement and routing, which takes OpenROAD's commands
PNR_RUN = laypnr -exit -no_splash -threads $(THREADS)

# Pictures, drawn by OpenROAD itself from a DEF
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)

# Equivalence
EQUIV_RUN = tools/equiv.sh

# Messages that stop a layout stage
LOG_CHECK = python3 tools/check_log.py

# Router steps of its own, sourced by the clock tree, routing and ECO stages
PNR_STEPS = tools/route_steps.tcl
export PNR_STEPS

# Message of synthesis for a module that no file or library defines
SYNTH_UNKNOWN_MODULE = there is no module, interface, program or primitive

# Intake equivalence with release 1.3 at every output but smp_count
UNIT_EQUIV_RUN = tools/unit_equiv.sh
