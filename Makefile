FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK = $(CURDIR)/build/flow
RESULTS = build/flow/results/asap7/nce/base
LOGS = build/flow/logs/asap7/nce/base
REPORTS = build/flow/reports/asap7/nce/base

# the platform sets DONT_USE_CELLS itself, so the list is given here. DFFHQx4 has no scan twin
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=8 DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth floorplan place cts route final gds views signoff ci-flow check-floorplan model-test bench xcheck scan-check ci power-sources eco

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

route:
	$(ORFS) route

final:
	$(ORFS) finish

gds:
	$(ORFS) gds

views: final
	$(ORFS) generate_abstract
	mkdir -p build/views
	cp $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(RESULTS)/6_final.sdc build/views/
	cp $(RESULTS)/nce.lef $(RESULTS)/nce_typ.lib build/views/

# renames nets that carry an instance's name, which the written netlist cannot hold
eco: final
	NCE_DB_IN=$(RESULTS)/6_final.odb NCE_DB_OUT=$(RESULTS)/7_eco.odb openroad -no_init -no_splash -exit flow/scripts/eco_names.tcl

# the sign-off command, then the project's own checks; every one runs, and any failure fails the target
signoff: eco
	status=0; \
	signoff run signoff/nce.toml || status=1; \
	NCE_DB=$(RESULTS)/7_eco.odb NCE_REPORT=build/rule_check.rpt openroad -no_init -no_splash -exit scripts/rule_check.tcl || status=1; \
	NCE_DB=$(RESULTS)/7_eco.odb NCE_SPEF=$(RESULTS)/6_final.spef openroad -no_init -no_splash -exit scripts/measure_clock.tcl || status=1; \
	NCE_DB=$(RESULTS)/7_eco.odb openroad -no_init -no_splash -exit scripts/measure_cells.tcl || status=1; \
	NCE_DB=$(RESULTS)/7_eco.odb openroad -no_init -no_splash -exit scripts/measure_pins.tcl || status=1; \
	scripts/scan/run.sh $(RESULTS)/7_eco.odb || status=1; \
	scripts/xcheck/run.sh || status=1; \
	exit $$status

# ci: synthesis through global placement, then the log checks, the early sign-off and the floorplan check
ci-flow:
	$(ORFS) 3_3_place_gp
	@if grep -h -A40 "Floorplan check_setup" $(LOGS)/2_1_floorplan.log | grep -E "unconstrained|unclocked|missing set_(input|output)_delay|not connected|multiple clocks|loops"; then \
		echo "ci-flow: check_setup is not clean" >&2; exit 1; fi
	@if grep -h -E "(port|pin|cell|net|clock|instance)s? '[^']*' not found|matches nothing" $(LOGS)/2_1_floorplan.log $(LOGS)/3_*.log; then \
		echo "ci-flow: a constraint matches nothing" >&2; exit 1; fi
	@if grep -h -E "\[(ERROR|WARNING) (MPL|FLW|DPL)-" $(LOGS)/2_2_floorplan_macro.log $(LOGS)/2_3_floorplan_tapcell.log; then \
		echo "ci-flow: a macro is illegal" >&2; exit 1; fi
	@if grep -h -E "\[(ERROR|WARNING) PSM-|Unconnected" $(LOGS)/2_4_floorplan_pdn.log; then \
		echo "ci-flow: a supply is not connected" >&2; exit 1; fi
	signoff run signoff/nce.toml --early $(RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory check-floorplan

check-floorplan:
	NCE_RESULTS=$(RESULTS) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	NCE_RESULTS=$(RESULTS) NCE_BAD_INPUT=1 openroad -no_init -no_splash -exit scripts/check_floorplan.tcl; \
		test $$? -ne 0 || { echo "check-floorplan: the deliberately wrong placement passed" >&2; exit 1; }

# reference model and its cases
model-test:
	python3 model/test_model.py

# sign-off of the sources: design, bench, coverage and mutants
bench:
	signoff run signoff/nce.toml --only lock,design,bench,coverage,mutants

# four-state reset check, then its run on a broken copy
xcheck:
	scripts/xcheck/run.sh
	scripts/xcheck/run.sh --self-test

# scan shift through every chain of the placed netlist, then its run on a chain with one link tied off
scan-check:
	scripts/scan/run.sh $(RESULTS)/3_3_place_gp.odb
	scripts/scan/run.sh --self-test $(RESULTS)/3_3_place_gp.odb

ci: model-test bench xcheck ci-flow scan-check

# bump source points for the static drop analysis, from the power grid
power-sources:
	NCE_DB=$(RESULTS)/2_4_floorplan_pdn.odb NCE_OUT=signoff/nce.power.toml openroad -no_init -no_splash -exit scripts/power_sources.tcl
