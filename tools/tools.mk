# Tool commands

# Threads
# Every tool runs at this fixed count so that its results repeat.
THREADS := 8

# Synthesis
GATESYN := gatesyn
SYNTH := $(GATESYN) tools/synth.tcl

# Layout
LAYPNR := laypnr
PNR := $(LAYPNR) -threads $(THREADS) -no_init -no_splash -exit

# Simulation and equivalence
POPPY := poppy
EQCHECK := eqcheck

# Sign-off
SIGNOFF := signoff
