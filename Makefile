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

# hand-off views: layout, netlist, parasitics and constraints of record, an abstract with the reserved M7 tracks open, and a timing model
# a corner, each in a session of its own
VIEWS = build/views

views: eco
	mkdir -p $(VIEWS)
	cp $(FINAL)/6_final.gds $(VIEWS)/nce.gds
	cp $(FINAL)/6_final.v $(VIEWS)/nce.v
	cp $(FINAL)/6_final.spef $(VIEWS)/nce.spef
	cp flow/constraints/func.sdc $(VIEWS)/nce.sdc
	NCE_DB=$(FINAL)/6_final.odb NCE_OUT=$(VIEWS) openroad -no_init -no_splash -exit flow/scripts/views.tcl
	NCE_DB=$(FINAL)/6_final.odb NCE_LEF=$(VIEWS)/nce.lef openroad -no_init -no_splash -exit scripts/check_abstract.tcl
	NCE_DB=$(FINAL)/6_final.odb NCE_LEF=$(VIEWS)/nce.lef NCE_BAD_INPUT=1 openroad -no_init -no_splash -exit scripts/check_abstract.tcl; \
		test $$? -ne 0 || { echo "views: the abstract check passed a full M7 obstruction" >&2; exit 1; }
	for corner in slow fast typ; do \
		NCE_CORNER=$$corner NCE_DB=$(CURDIR)/$(FINAL)/6_final.odb NCE_SPEF=$(CURDIR)/$(FINAL)/6_final.spef \
		NCE_SDC=$(CURDIR)/flow/constraints/func.sdc NCE_OUT=$(CURDIR)/$(VIEWS) \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done

# hold repair on the routed database, one corner loaded, as a flow variant of its own, then its report and GDS
FINAL = build/flow/results/asap7/nce/eco

eco: final
	$(MAKE) --no-print-directory $(FINAL)/6_final.gds

$(FINAL)/6_final.gds: $(RESULTS)/6_final.odb flow/scripts/eco_extract.tcl flow/scripts/eco_hold.tcl
	mkdir -p $(FINAL)
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=7_eco_extract \
		NCE_DB_IN=$(CURDIR)/$(RESULTS)/6_final.odb NCE_DB_OUT=$(CURDIR)/$(FINAL)/6_0_named.odb NCE_SPEF_OUT=$(CURDIR)/$(FINAL)/6_0_named.spef
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=7_eco_hold \
		NCE_DB_IN=$(CURDIR)/$(FINAL)/6_0_named.odb NCE_SPEF_IN=$(CURDIR)/$(FINAL)/6_0_named.spef NCE_DB_OUT=$(CURDIR)/$(FINAL)/6_1_fill.odb
	cp $(RESULTS)/6_final.sdc $(FINAL)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(FINAL)/6_final.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

# the sign-off command, then the project's own checks; every one runs, and any failure fails the target
signoff: eco
	status=0; \
	signoff run signoff/nce.toml || status=1; \
	NCE_DB=$(FINAL)/6_final.odb NCE_REPORT=build/rule_check.rpt openroad -no_init -no_splash -exit scripts/rule_check.tcl || status=1; \
	NCE_DB=$(FINAL)/6_final.odb NCE_SPEF=$(FINAL)/6_final.spef openroad -no_init -no_splash -exit scripts/measure_clock.tcl || status=1; \
	NCE_DB=$(FINAL)/6_final.odb openroad -no_init -no_splash -exit scripts/measure_cells.tcl || status=1; \
	NCE_DB=$(FINAL)/6_final.odb openroad -no_init -no_splash -exit scripts/measure_pins.tcl || status=1; \
	scripts/scan/run.sh $(FINAL)/6_final.odb || status=1; \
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
