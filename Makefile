# Lonavala-VTX build and sign-off
SHELL := /bin/bash
CONFIG := signoff/lonavala_vtx.toml
CONFIG_REVB := signoff/lonavala_vtx_revb.toml
JOBS ?= 8

.PHONY: test function early model lint synth floorplan place route final signoff views clean

# CI: function checks, the flow through placement, and the early constraint check
test: function place early floorplan-check

function:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/function -j $(JOBS)

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Irtl -Isim --top-module lonavala_vtx \
	  $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  sim/fakeregfile_64x64.sv sim/ICGx1_ASAP7_75t_R.sv build/models/*.v

model:
	scripts/run_models.sh

clean:
	rm -rf build/flow build/signoff
