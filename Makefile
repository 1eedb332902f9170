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

# Sign-off: the flow to GDS, then the whole command in both modes, recording
# its figures in runs/signoff.csv, beside the own checks on the routed database.
# Every step runs, and the target fails if any did.
FINAL := build/flow/6_final.odb

final:
	$(FLOW) final

signoff: final
	@mkdir -p build/checks; rm -f build/checks/failed build/checks/done; failed=""; \
	( $(OPENROAD_PYTHON) scripts/check_floorplan.py $(FINAL) --placed $(PLACED) > build/checks/floorplan.log 2>&1 || echo floorplan >> build/checks/failed; \
	  $(OPENROAD_PYTHON) scripts/check_vt_share.py $(FINAL) > build/checks/vt_share.log 2>&1 || echo vt_share >> build/checks/failed; \
	  scripts/check_scan_shift.sh $(FINAL) > build/checks/scan_shift.log 2>&1 || echo scan_shift >> build/checks/failed; \
	  scripts/check_reset_x.sh build/flow/1_synth.v $(FINAL) > build/checks/reset_x.log 2>&1 || echo reset_x >> build/checks/failed; \
	  echo done > build/checks/done ) & \
	signoff run $(CONFIG) --record -j $(JOBS) || failed="$$failed signoff"; \
	wait; \
	CLOCK_REPORT_DB=$(FINAL) CLOCK_REPORT_SPEF=build/signoff/lonavala_vtx/parasitics \
	  openroad -exit -no_splash scripts/clock_report.tcl > build/checks/clock_report.log 2>&1 || failed="$$failed clock_report"; \
	for log in floorplan vt_share scan_shift reset_x clock_report; do echo "== $$log"; cat build/checks/$$log.log; done; \
	test -f build/checks/done || failed="$$failed checks"; \
	test -f build/checks/failed && failed="$$failed $$(tr '\n' ' ' < build/checks/failed)"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# Revision B: the cut-through ECO on revision A's routed database, and the
# synthesis of the patched RTL (from revb-rtl) that its equivalence check reads
REVB_CONFIG := signoff/lonavala_vtx_revb.toml
REVB_ECO := build/revb-eco

.PHONY: revb-eco signoff-revb

revb-eco: final revb-rtl
	REVB_RTL=build/revb/rtl REVB_BUILD=$(REVB_ECO) $(FLOW) revb_synth revb

signoff-revb: revb-eco
	signoff run $(REVB_CONFIG) -j $(JOBS)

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

# Revision B: revision A's RTL and bench with the ECO's patches applied to a
# copy in build/revb, and the patched design's file list beside them
REVB := build/revb

.PHONY: revb-rtl revb-function

revb-rtl:
	rm -rf $(REVB)/rtl $(REVB)/tb $(REVB)/design.json
	mkdir -p $(REVB)
	cp -r rtl tb $(REVB)/
	patch -p1 --fuzz=0 -d $(REVB) < eco/revision_b.patch
	patch -p1 --fuzz=0 -d $(REVB) < eco/revision_b_tb.patch
	python3 eco/revision_b_design.py $(REVB)

revb-function: revb-rtl
	signoff run signoff/lonavala_vtx_revb.toml --only lock,design,bench,mutants,coverage --out build/revb-signoff -j $(JOBS)
