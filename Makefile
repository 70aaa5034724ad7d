# ===================================================================
# Makefile - Lusaka-CRS build, test and sign-off
# ===================================================================

BUILD ?= build

include tools/tools.mk
-include flow/flow.mk
