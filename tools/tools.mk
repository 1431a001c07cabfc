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
EQCHECK := eqcheck

# PICTURES
VIEWER := openroad
VIEWER_CMD = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit -threads 4
