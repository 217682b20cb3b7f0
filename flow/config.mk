# Make settings of the MLSD flow; the tools' own settings are in flow/config.tcl

BUILD := build/mlsd
LOGS := $(BUILD)/logs
PYTHON ?= python3
THREADS := 6

YOSYS := yosys
OPENROAD := openroad -no_init -threads $(THREADS) -exit
OPENROAD_PYTHON := openroad -python -threads $(THREADS) -exit
SIGNOFF := signoff

MACRO_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
