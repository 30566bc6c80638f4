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

# Layout hooks
# Stages call them at named points for the tool's own commands.
export PNR_HOOKS := tools/pnr_hooks.tcl

# Simulation and equivalence
POPPY := poppy
EQCHECK := eqcheck

# Sign-off
SIGNOFF := signoff
