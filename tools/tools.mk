# ===================================================================
# tools.mk - team tool commands for synthesis, layout, simulation
# ===================================================================

THREADS        ?= 8

SYNTH          := gatesyn
PNR            := laypnr
SIMULATOR      := poppy
EQUIV          := eqcheck

PNR_RUN        := $(PNR) -exit
SIM_FOUR_STATE := $(SIMULATOR) sim
