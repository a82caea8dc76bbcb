# Artesian-SEQ build

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4

.PHONY: all model sim synth place signoff ci clean

all: place

include tools/tools.mk
include tb/tb.mk
include model/murphi/model.mk
include flow/slice.mk
include flow/top.mk

clean:
	rm -rf $(BUILD)/*
