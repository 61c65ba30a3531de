# tool commands for the flow; every other file speaks of synthesis, the router, the simulator
THREADS ?= 4
SYNTH ?= gatesyn
PNR ?= laypnr -threads $(THREADS) -no_splash -exit
SIM ?= poppy sim
EQUIV ?= eqcheck
