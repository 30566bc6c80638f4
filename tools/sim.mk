# Simulator commands

# Checks
# Every run is four-state from X, at a fixed seed and three threads, so that its results repeat.
SIM_THREADS := 3
SIM = $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps --seed 1
SIM_RTL = $(SIM)
SIM_NETLIST = $(SIM) -nospecify
SIM_TOP := --top
SIM_DEFINE := -D

# Netlist of a layout database
SIM_LAYOUT = $(LAYPNR) -threads $(SIM_THREADS) -no_init -no_splash -exit
