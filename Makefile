# Saltpan-VRC build

SHELL := /bin/bash
.SHELLFLAGS := -e -o pipefail -c
.DEFAULT_GOAL := synth

include tools/synth.mk
include tools/layout.mk
