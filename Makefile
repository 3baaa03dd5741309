# =============================================================================
# Makefile : Larawago-SF build, test and sign-off targets
# =============================================================================

SHELL   := /bin/bash
BUILD   := build
PYTHON  ?= python3
THREADS ?= 8

.PHONY: all
all: bench

include $(sort $(wildcard mk/*.mk))
