# ===================================================================
# Makefile - Lusaka-CRS build, test and sign-off
# ===================================================================

BUILD ?= build

include tools/tools.mk
include tb/bench.mk
-include flow/flow.mk
