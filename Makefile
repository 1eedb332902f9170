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

# Sign-off: revision A's flow to GDS and revision B's ECO on it, then the
# whole command on both, recording its figures in runs/signoff.csv, beside
# the own checks on both routed databases. Every step runs, and the target
# fails if any did.
FINAL := build/flow/6_final.odb
REVB_CONFIG := signoff/lonavala_vtx_revb.toml
REVB_ECO := build/revb-eco

final:
	$(FLOW) final

signoff: final revb-eco
	@failed=""; \
	( scripts/own_checks.sh $(FINAL) build/flow/1_synth.v $(PLACED) build/checks/revision_a; \
	  scripts/own_checks.sh $(REVB_ECO)/6_final.odb $(REVB_ECO)/1_synth.v $(PLACED) build/checks/revision_b ) \
	  > build/own_checks.log 2>&1 & \
	signoff run $(CONFIG) --record -j $(JOBS) > build/signoff_a.log 2>&1 & a=$$!; \
	signoff run $(REVB_CONFIG) --record -j $(JOBS) > build/signoff_b.log 2>&1 & b=$$!; \
	wait $$a || failed="$$failed signoff"; \
	wait $$b || failed="$$failed signoff-revb"; \
	wait; \
	tail -n 40 build/signoff_a.log build/signoff_b.log; \
	CLOCK_REPORT_DB=$(FINAL) CLOCK_REPORT_SPEF=build/signoff/lonavala_vtx/parasitics \
	  CLOCK_REPORT_OUT=build/checks/revision_a/clock_report openroad -exit -no_splash scripts/clock_report.tcl \
	  > build/checks/revision_a/clock_report.log 2>&1 & a=$$!; \
	CLOCK_REPORT_DB=$(REVB_ECO)/6_final.odb CLOCK_REPORT_SPEF=build/signoff/lonavala_vtx_revb/parasitics \
	  CLOCK_REPORT_OUT=build/checks/revision_b/clock_report openroad -exit -no_splash scripts/clock_report.tcl \
	  > build/checks/revision_b/clock_report.log 2>&1 & b=$$!; \
	wait $$a || failed="$$failed clock_report"; \
	wait $$b || failed="$$failed clock_report-revb"; \
	for revision in revision_a revision_b; do \
	  for log in floorplan vt_share scan_shift reset_x clock_report; do \
	    echo "== $$revision $$log"; cat build/checks/$$revision/$$log.log; done; \
	  test -f build/checks/$$revision/done || failed="$$failed checks-$$revision"; \
	  test -f build/checks/$$revision/failed && failed="$$failed $$(sed "s/^/$$revision:/" build/checks/$$revision/failed | tr '\n' ' ')"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# Revision B: the cut-through ECO on revision A's routed database, and the
# synthesis of the patched RTL (from revb-rtl) that its equivalence check reads
.PHONY: revb-eco signoff-revb views

revb-eco: final revb-rtl
	REVB_RTL=build/revb/rtl REVB_BUILD=$(REVB_ECO) $(FLOW) revb_synth revb

signoff-revb: revb-eco
	signoff run $(REVB_CONFIG) -j $(JOBS)

# Hand-off views of both revisions, from their routed databases
views: final revb-eco
	scripts/write_views.sh build/flow 5_eco.spef build/views/revision_a
	scripts/write_views.sh $(REVB_ECO) 6_final.spef build/views/revision_b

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
