FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK = $(CURDIR)/build/flow
# the flow's folders are named from the checkout, unless FLOW_WORK is given outside it
FLOW_TREE = $(patsubst $(CURDIR)/%,%,$(FLOW_WORK))
RESULTS = $(FLOW_TREE)/results/asap7/nce/base
LOGS = $(FLOW_TREE)/logs/asap7/nce/base
REPORTS = $(FLOW_TREE)/reports/asap7/nce/base

# the platform sets DONT_USE_CELLS itself, so the list is given here. DFFHQx4 has no scan twin
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=8 DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth floorplan place cts route final gds views signoff ci-flow early-signoff check-floorplan model-test bench xcheck scan-check scan-shift scan-self-test variants variants-probe ci power-sources eco marker-self-test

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

# the clock nets above the leaf level are routed between global and detailed routing, in a session of their own, and the
# global-route database is written again with their wires; the stamp records that it holds them
final:
	$(ORFS) grt
	$(MAKE) --no-print-directory $(RESULTS)/5_1_grt_clock.stamp
	$(ORFS) finish

$(RESULTS)/5_1_grt_clock.stamp: $(RESULTS)/5_1_grt.odb flow/scripts/clock_first_route.tcl flow/scripts/clock_alone.tcl flow/scripts/clock_guides.tcl
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_first_route.tcl RUN_LOG_NAME_STEM=5_1_grt_clock \
		NCE_DB_IN=$(abspath $(RESULTS))/5_1_grt.odb NCE_DB_OUT=$(abspath $(RESULTS))/5_1_grt_clock.odb
	mv $(RESULTS)/5_1_grt_clock.odb $(RESULTS)/5_1_grt.odb
	touch $@

gds:
	$(ORFS) gds

# hand-off views of the final database: layout, netlist, parasitics and constraints of record, the abstract with the reserved
# M7 tracks open, a timing model for each corner with its comparison against the routed database, and the rule-check report.
# the kit's extraction rules hold one RC corner, so there is one SPEF
VIEWS ?= build/views
VIEWS_CHECK = $(VIEWS)/check
VIEW_CORNERS = ss tt ff
VIEW_SESSION = NCE_DB=$(abspath $(FINAL))/6_final.odb NCE_SPEF=$(abspath $(VIEWS))/nce_nominal.spef \
	NCE_MODEL_SDC=$(abspath $(VIEWS_CHECK))/func_model.sdc

views: eco
	mkdir -p $(VIEWS)
	rm -rf $(VIEWS)/nce* $(VIEWS_CHECK)
	mkdir -p $(VIEWS_CHECK)
	cp $(FINAL)/6_final.gds $(VIEWS)/nce.gds
	cp $(FINAL)/6_final.v $(VIEWS)/nce.v
	cp $(FINAL)/6_final.spef $(VIEWS)/nce_nominal.spef
	cp flow/constraints/func.sdc $(VIEWS)/nce_func.sdc
	cp flow/constraints/shift.sdc $(VIEWS)/nce_shift.sdc
# abstract, its check, and the check on a full M7 obstruction
	NCE_DB=$(FINAL)/6_final.odb NCE_OUT=$(VIEWS) openroad -no_init -no_splash -exit flow/scripts/views.tcl
	NCE_DB=$(FINAL)/6_final.odb NCE_LEF=$(VIEWS)/nce.lef openroad -no_init -no_splash -exit scripts/check_abstract.tcl
	NCE_DB=$(FINAL)/6_final.odb NCE_LEF=$(VIEWS)/nce.lef NCE_BAD_INPUT=1 openroad -no_init -no_splash -exit scripts/check_abstract.tcl \
		> $(VIEWS_CHECK)/abstract_bad_input.log; \
		status=$$?; cat $(VIEWS_CHECK)/abstract_bad_input.log; \
		test $$status -ne 0 && grep -q '^check_abstract: FAIL' $(VIEWS_CHECK)/abstract_bad_input.log || \
		{ echo "views: the abstract check did not fail on a full M7 obstruction" >&2; exit 1; }
# timing models, a corner a session, from the functional SDC without its driving cells and output load
	sed -E '/^[[:space:]]*set_(driving_cell|load)[[:space:]]/d' flow/constraints/func.sdc > $(VIEWS_CHECK)/func_model.sdc
	for corner in $(VIEW_CORNERS); do \
		$(VIEW_SESSION) NCE_CORNER=$$corner NCE_OUT=$(abspath $(VIEWS)) \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
		test -s $(VIEWS)/nce_$$corner.lib || { echo "views: no timing model for $$corner" >&2; exit 1; }; \
	done
# each model against the routed database at its corner, then the FF model against SS timing, which must fail
	for corner in $(VIEW_CORNERS); do \
		$(VIEW_SESSION) NCE_CORNER=$$corner NCE_MODEL=$(abspath $(VIEWS))/nce_$$corner.lib \
		NCE_REPORT=$(abspath $(VIEWS_CHECK))/timing_model_$$corner.rpt \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_timing_model.tcl RUN_LOG_NAME_STEM=views_check_$$corner || exit 1; \
	done
	$(VIEW_SESSION) NCE_CORNER=ss NCE_MODEL=$(abspath $(VIEWS))/nce_ff.lib NCE_REPORT=$(abspath $(VIEWS_CHECK))/timing_model_bad_input.rpt \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_timing_model.tcl RUN_LOG_NAME_STEM=views_check_bad_input; \
		test $$? -ne 0 && grep -q '^check_timing_model: FAIL ss model nce_ff.lib against' $(VIEWS_CHECK)/timing_model_bad_input.rpt || \
		{ echo "views: the timing model check did not fail on the FF model against SS timing" >&2; exit 1; }
# rule check of the final database. its counts are judged by the signoff target, but every rule must be counted
	NCE_DB=$(FINAL)/6_final.odb NCE_REPORT=$(VIEWS)/nce_rule_check.rpt openroad -no_init -no_splash -exit scripts/rule_check.tcl; \
		test $$(grep -c -E '^RULE [a-z_0-9]+ [0-9]+$$' $(VIEWS)/nce_rule_check.rpt) -eq 3 || \
		{ echo "views: the rule check did not count every rule" >&2; exit 1; }

# clock balance and hold repair on the routed database, one corner loaded in each session, as a flow variant of its own,
# then its report and GDS. the cfg_clk chain change is routed and extracted before the hold repair, which then leaves
# every clock net's wires as they are
FINAL = $(FLOW_TREE)/results/asap7/nce/eco
ECO_SCRIPTS = flow/scripts/eco_extract.tcl flow/scripts/eco_clock.tcl flow/scripts/eco_clock_route.tcl flow/scripts/eco_hold.tcl \
	flow/scripts/eco_route.tcl flow/scripts/clock_guides.tcl flow/scripts/clock_rows.tcl flow/scripts/clock_wire_self_test.tcl \
	flow/scripts/clock_alone.tcl flow/scripts/eco_hold_route.tcl

eco: final
	$(MAKE) --no-print-directory $(FINAL)/6_final.gds

$(FINAL)/6_final.gds: $(RESULTS)/6_final.odb $(ECO_SCRIPTS)
	mkdir -p $(FINAL)
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=7_eco_extract \
		NCE_DB_IN=$(abspath $(RESULTS))/6_final.odb NCE_DB_OUT=$(abspath $(FINAL))/6_0_named.odb NCE_SPEF_OUT=$(abspath $(FINAL))/6_0_named.spef
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_clock.tcl RUN_LOG_NAME_STEM=7_eco_clock \
		NCE_DB_IN=$(abspath $(FINAL))/6_0_named.odb NCE_SPEF_IN=$(abspath $(FINAL))/6_0_named.spef NCE_CHAIN_OUT=$(abspath $(FINAL))/6_0_clock_chain.txt
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_clock_route.tcl RUN_LOG_NAME_STEM=7_eco_clock_route \
		NCE_DB_IN=$(abspath $(FINAL))/6_0_named.odb NCE_CHAIN_IN=$(abspath $(FINAL))/6_0_clock_chain.txt \
		NCE_DB_OUT=$(abspath $(FINAL))/6_0_clocked.odb
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=7_eco_extract_clocked \
		NCE_DB_IN=$(abspath $(FINAL))/6_0_clocked.odb NCE_DB_OUT=$(abspath $(FINAL))/6_0_clocked_named.odb \
		NCE_SPEF_OUT=$(abspath $(FINAL))/6_0_clocked.spef
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=7_eco_hold \
		NCE_DB_IN=$(abspath $(FINAL))/6_0_clocked_named.odb NCE_SPEF_IN=$(abspath $(FINAL))/6_0_clocked.spef \
		NCE_DB_OUT=$(abspath $(FINAL))/6_0_held.odb
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold_route.tcl RUN_LOG_NAME_STEM=7_eco_hold_route \
		NCE_DB_IN=$(abspath $(FINAL))/6_0_held.odb NCE_DB_OUT=$(abspath $(FINAL))/6_1_fill.odb
# the ECO's clock-wire check must name a clock wire moved by one track
	NCE_DB=$(abspath $(FINAL))/6_1_fill.odb NCE_SCRIPTS=$(CURDIR)/flow/scripts \
		openroad -no_init -no_splash -exit flow/scripts/clock_wire_self_test.tcl > $(FINAL)/clock_wire_self_test.log; \
		status=$$?; cat $(FINAL)/clock_wire_self_test.log; \
		test $$status -eq 0 && grep -q '^clock_wire_self_test: PASS' $(FINAL)/clock_wire_self_test.log || \
		{ echo "eco: the clock-wire check did not name the moved wire" >&2; exit 1; }
	cp $(RESULTS)/6_final.sdc $(FINAL)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(FINAL)/6_final.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

# the sign-off command, then the project's own checks; every one runs, and any failure fails the target. the worst setup and
# hold paths of each mode are taken from the sign-off command's timing reports for the run record, and their extraction must
# fail on a report cut off inside a path. faults planted in copies of the final database must each be counted by the rule
# check or the measurement that covers them
RUN ?= this run
WORST_BAD = build/worst_paths_bad_input
signoff: eco
	status=0; \
	signoff run signoff/nce.toml -j 8 --record || status=1; \
	python3 scripts/worst_paths.py build/signoff/nce/timing build/worst_paths.rst "$(RUN)" || status=1; \
	rm -rf $(WORST_BAD) && mkdir -p $(WORST_BAD)/func/SS && \
		head -n 20 build/signoff/nce/timing/func/SS/setup.rpt > $(WORST_BAD)/func/SS/setup.rpt && \
		cp build/signoff/nce/timing/func/SS/hold.rpt $(WORST_BAD)/func/SS/ && \
		! python3 scripts/worst_paths.py $(WORST_BAD) $(WORST_BAD).rst bad 2>&1 || \
		{ echo "signoff: the worst-path extraction did not fail on a report cut off inside a path" >&2; status=1; }; \
	NCE_DB=$(FINAL)/6_final.odb NCE_REPORT=build/rule_check.rpt openroad -no_init -no_splash -exit scripts/rule_check.tcl || status=1; \
	tests/rules/run.sh $(FINAL)/6_final.odb > build/rule_faults.log 2>&1; faults=$$?; cat build/rule_faults.log; \
		test $$faults -eq 0 || { echo "signoff: the rule check and the measurements did not count every planted fault" >&2; status=1; }; \
	NCE_DB=$(FINAL)/6_final.odb NCE_SPEF=$(FINAL)/6_final.spef openroad -no_init -no_splash -exit scripts/measure_clock.tcl || status=1; \
	NCE_DB=$(FINAL)/6_final.odb openroad -no_init -no_splash -exit scripts/measure_cells.tcl || status=1; \
	NCE_DB=$(FINAL)/6_final.odb openroad -no_init -no_splash -exit scripts/measure_pins.tcl || status=1; \
	scripts/scan/run.sh $(FINAL)/6_final.odb || status=1; \
	scripts/xcheck/run.sh || status=1; \
	exit $$status

# the ECO's marker recount must count a short made on purpose in the final database; by hand, since the router's pass takes
# about 24 GB and ten minutes at eight threads
marker-self-test:
	NCE_DB=$(FINAL)/6_final.odb NCE_REPORT=build/marker_recount_self_test.rpt \
		openroad -no_init -no_splash -exit scripts/marker_recount_self_test.tcl

# ci: synthesis through global placement and the log checks, then the checks of the placed database side by side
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
	$(MAKE) --no-print-directory -k -j4 --output-sync=target early-signoff check-floorplan scan-check

# constraints and taps of the placed database
early-signoff:
	signoff run signoff/nce.toml -j 6 --out build/signoff/nce.early --early $(RESULTS)/3_3_place_gp.odb

check-floorplan:
	NCE_RESULTS=$(RESULTS) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	NCE_RESULTS=$(RESULTS) NCE_BAD_INPUT=1 openroad -no_init -no_splash -exit scripts/check_floorplan.tcl; \
		test $$? -ne 0 || { echo "check-floorplan: the deliberately wrong placement passed" >&2; exit 1; }

# reference model and its cases
model-test:
	python3 model/test_model.py

# sign-off of the sources: design, bench, coverage and mutants
bench:
	signoff run signoff/nce.toml -j 6 --out build/signoff/nce.bench --only lock,design,bench,coverage,mutants

# four-state reset check, then its run on a broken copy
xcheck:
	scripts/xcheck/run.sh
	scripts/xcheck/run.sh --self-test

# every testbench run against the RTL built with MODELS = 6 and 7, then the MODELS = 7 build of a copy with a fault
# in the flop table, which must fail
variants:
	scripts/variants/run.sh
	scripts/variants/run.sh --self-test

# by hand: the one-line faults of tests/variants/probe, each at MODELS = 7, and how many runs fail on each
variants-probe:
	scripts/variants/probe.sh

# scan shift through every chain of the placed netlist, and its run on a chain with one link tied off
scan-check: scan-shift scan-self-test

scan-shift:
	scripts/scan/run.sh $(RESULTS)/3_3_place_gp.odb

scan-self-test:
	scripts/scan/run.sh --self-test $(RESULTS)/3_3_place_gp.odb

# ci: the source checks in the background, beside the flow and the checks of its placed database
# the flow is kept out of any jobserver, because under make -j the ORFS rule that writes both 1_2_yosys.v and
# 1_2_yosys.sdc would start synthesis twice
CI_SOURCES_LOG = build/ci/sources.log

ci:
	@mkdir -p $(dir $(CI_SOURCES_LOG))
	@echo "ci: model-test, bench, xcheck and variants in the background, log $(CI_SOURCES_LOG)"
	@$(MAKE) --no-print-directory -k model-test bench xcheck variants >$(CI_SOURCES_LOG) 2>&1 & sources=$$!; \
	$(MAKE) --no-print-directory ci-flow; flow=$$?; \
	wait $$sources; sources=$$?; \
	echo "ci: source checks"; \
	cat $(CI_SOURCES_LOG); \
	test $$sources -eq 0 || echo "ci: a source check failed (log $(CI_SOURCES_LOG))" >&2; \
	test $$flow -eq 0 || echo "ci: the flow or a check of its placed database failed" >&2; \
	test $$sources -eq 0 && test $$flow -eq 0

# bump source points for the static drop analysis, from the power grid
power-sources:
	NCE_DB=$(RESULTS)/2_4_floorplan_pdn.odb NCE_OUT=signoff/nce.power.toml openroad -no_init -no_splash -exit scripts/power_sources.tcl
