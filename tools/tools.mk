# SYNTHESIS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CMD = $(SYNTH) $(SYNTH_SCRIPT)

# LAYOUT
PNR := laypnr
PNR_CMD = $(PNR) -exit -no_init -no_splash -threads $(THREADS)
PNR_HOOKS := tools/hooks

# SIMULATION AND EQUIVALENCE
SIM := poppy
SIM_VERILATE_CMD = $(SIM) verilate
SIM_NETLIST_CMD := tools/simulate.sh
EQCHECK := eqcheck
EQUIV_CMD := tools/equivalence.sh
EQUIV_BUILD = $(BUILD)/eqcheck

# PICTURES
VIEWER := openroad
VIEWER_CMD = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit -threads 4

# TARGETS BY TOOL NAME
.PHONY: eqcheck-bank eqcheck-top
eqcheck-bank: equivalence-bank
eqcheck-top: equivalence-top
