# Lonavala-VTX build and sign-off
SHELL := /bin/bash
CONFIG := signoff/lonavala_vtx.toml
JOBS ?= 8
FLOW := python3 scripts/flow.py
OPENROAD_PYTHON := openroad -python -no_splash -exit
PLACED := build/flow/3_place.odb

.PHONY: test function flow early checks place report signoff final lint unit model clean

# Continuous integration: function checks, the flow through placement, the
# early constraint check and the floorplan, scan and threshold checks
test: function flow early checks

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function -j $(JOBS)

flow place:
	$(FLOW) place

report:
	$(FLOW) report

early: flow
	signoff run $(CONFIG) --early $(PLACED) -j $(JOBS)

checks: flow
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(PLACED)
	$(OPENROAD_PYTHON) scripts/check_vt_share.py $(PLACED)
	scripts/check_scan_shift.sh $(PLACED)
	scripts/check_reset_x.sh build/flow/1_synth.v $(PLACED)

# Sign-off: the flow to GDS, the whole command in both modes, then the own
# checks on the routed database. Every step runs, and the target fails if any did.
FINAL := build/flow/6_final.odb

final:
	$(FLOW) final

signoff: final
	@failed=""; \
	signoff run $(CONFIG) -j $(JOBS) || failed="$$failed signoff"; \
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(FINAL) || failed="$$failed floorplan"; \
	$(OPENROAD_PYTHON) scripts/check_vt_share.py $(FINAL) || failed="$$failed vt_share"; \
	scripts/check_scan_shift.sh $(FINAL) || failed="$$failed scan_shift"; \
	scripts/check_reset_x.sh build/flow/1_synth.v $(FINAL) || failed="$$failed reset_x"; \
	openroad -exit -no_splash scripts/clock_report.tcl || failed="$$failed clock_report"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# Development
lint:
	scripts/sim_models.sh build/models
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-SPECIFYIGN --top-module lonavala_vtx scripts/lint.vlt \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  sim/fakeregfile_64x64.sv sim/ICGx1_ASAP7_75t_R.sv build/models/*.v

unit:
	for script in tests/unit/*/run.sh; do echo "unit: $$script"; bash $$script || exit 1; done

model:
	scripts/run_models.sh

clean:
	rm -rf build/flow build/signoff
