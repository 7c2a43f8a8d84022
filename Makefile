# ============================================================================
# Makefile  Build, test and sign-off targets of the SAO engine
# ============================================================================

SHELL     := /bin/bash
PYTHON    ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
FLOW      := flow/run.sh
RESULTS   := build/flow/results/asap7/sao_engine/base
REPORTS   := build/flow/reports/asap7/sao_engine/base
RTL       := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SIM_MODELS := sim/fakeram_256x128.v sim/fakeram7_128x64.v sim/asap7_cells.v
RUNS      := workload framing header_chain edges links chroma commit regs core_reset fab_reset both_resets stall_recovery up_reset
export TMPDIR := /tmp

.PHONY: all ci test cases cases-check model-test lint sim window function mutants coverage \
        sustained synth floorplan place cts route eco final early floorplan-check ci-flow ci-sim ci-function check-tests m7-gds-test m7-gds layout-final formal signoff views clean \
        handoff handoff-test layout-picture hold-classes eco-hold-test eco-crossing-test ready-paths power-groups eco-hold-gate-test spares spares-test

all: final

# ---------------------------------------------------------------- model and cases
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	rm -rf build/cases-check && mkdir -p build/cases-check
	cp -r model build/cases-check/ && mkdir -p build/cases-check/tests
	cd build/cases-check && $(PYTHON) model/gen_cases.py
	diff -r tests/cases build/cases-check/tests/cases

# ---------------------------------------------------------------- simulation
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-LATCH --top-module sao_engine $(RTL) $(SIM_MODELS)

build/sim/Vsao_engine_tb: $(RTL) $(SIM_MODELS) tb/sao_engine_tb.sv
	mkdir -p build/sim
	verilator --binary --timing -j 4 -Wno-fatal -Itb --top-module sao_engine_tb -Mdir build/sim/obj \
	  -o ../Vsao_engine_tb $(SIM_MODELS) $(RTL) tb/sao_engine_tb.sv >build/sim/build.log

sim: build/sim/Vsao_engine_tb
	@status=0; for run in $(RUNS); do \
	  build/sim/Vsao_engine_tb +test=$$run +period_ns=0.941 >build/sim/$$run.log 2>&1; \
	  verdict=$$(grep '^BENCH' build/sim/$$run.log | tail -n 1); \
	  printf '%-16s %s\n' $$run "$$verdict"; \
	  [[ $$verdict == 'BENCH PASS' ]] || status=1; \
	done; grep -h '^FIGURE' build/sim/workload.log; exit $$status

window:
	mkdir -p build/window-bench
	verilator --binary --timing -j 4 -Wno-fatal --top-module sao_window_tb -Mdir build/window-bench/obj \
	  -o ../Vsao_window_tb $(SIM_MODELS) $(RTL) tb/sao_window_tb.sv >build/window-bench/build.log
	build/window-bench/Vsao_window_tb | tee build/window-bench/run.log | grep -E '^(FIGURE|BENCH)'
	[[ $$(grep '^BENCH' build/window-bench/run.log | tail -n 1) == 'BENCH PASS' ]]

# The workload run on a stream of 134 CTUs back to back, for the sustained
# CTU period and decision latency; outside CI
sustained: build/sim/Vsao_engine_tb
	rm -rf build/sustained && mkdir -p build/sustained
	$(PYTHON) scripts/sustained_latency.py build/sustained/cases
	build/sim/Vsao_engine_tb +test=workload +period_ns=0.941 +cases=build/sustained/cases/ >build/sustained/workload.log 2>&1
	grep -E '^(FIGURE|SUMMARY|BENCH)' build/sustained/workload.log
	[[ $$(grep '^BENCH' build/sustained/workload.log | tail -n 1) == 'BENCH PASS' ]]

function:
	signoff run signoff/sao_engine.toml --only lock,design,bench --out build/signoff/function

mutants:
	signoff run signoff/sao_engine.toml --only mutants --out build/signoff/mutants

coverage:
	signoff run signoff/sao_engine.toml --only coverage --out build/signoff/coverage

# ---------------------------------------------------------------- flow
synth:
	$(FLOW) synth

floorplan: synth
	$(FLOW) floorplan

place: floorplan
	$(FLOW) place

cts: place
	$(FLOW) cts

route: cts
	$(FLOW) route

eco: route
	$(FLOW) eco

final: eco
	$(FLOW) final

floorplan-check:
	$(FLOW) ci

early:
	signoff run signoff/sao_engine.toml --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/early

check-tests:
	scripts/test_checks.sh

m7-gds-test:
	PYTHON_EXE=$(KLAYOUT_PYTHON) scripts/test_check_m7_gds.sh

# ---------------------------------------------------------------- landing checks
# Three independent streams side by side: the flow up to placement and its
# early sign-off, the simulations, and the sign-off's function groups. Every
# check of a stream runs whatever the others gave, and leaves its verdict in
# build/ci, from which the counts are taken.
CI_FLOW     := floorplan-check early
CI_SIM      := model-test cases-check window formal fourstate m7-gds-test handoff-test eco-hold-gate-test
CI_FUNCTION := function mutants coverage

ci:
	rm -rf build/ci && mkdir -p build/ci
	status=0; $(MAKE) -j3 --output-sync=target ci-flow ci-sim ci-function || status=1; \
	expected=$$(echo $(CI_FLOW) $(CI_SIM) $(CI_FUNCTION) | wc -w); \
	passed=$$(cat build/ci/*.verdict 2>/dev/null | grep -cx pass); \
	failed=$$(cat build/ci/*.verdict 2>/dev/null | grep -cx fail); \
	echo "ci: $$passed passed, $$failed failed, $$((expected - passed - failed)) not run"; \
	grep -lx fail build/ci/*.verdict 2>/dev/null | sed 's#.*/\(.*\)\.verdict#ci: failed \1#'; \
	[ $$status -eq 0 ] && [ $$passed -eq $$expected ]

define ci_stream
	@status=0; for check in $(1); do \
	  if $(MAKE) $$check; then echo pass >build/ci/$$check.verdict; else echo fail >build/ci/$$check.verdict; status=1; fi; \
	done; exit $$status
endef

ci-flow:
	$(call ci_stream,$(CI_FLOW))

ci-sim:
	$(call ci_stream,$(CI_SIM))

ci-function:
	$(call ci_stream,$(CI_FUNCTION))

test: ci

# ---------------------------------------------------------------- sign-off
# The hand-off views are built ahead of the sign-off, which holds the LEF
# abstract equal to release 1.1's. Every part runs whatever the sign-off's
# verdict, and the target fails if any part failed or the ECO stage left its
# database unrepaired.
signoff:
	$(MAKE) final
	status=0; \
	$(MAKE) handoff || status=1; \
	signoff run signoff/sao_engine.toml --out build/signoff/sao_engine || status=1; \
	$(MAKE) -k own-checks || status=1; \
	if [ -e $(REPORTS)/5_4_eco_failed.txt ]; then cat $(REPORTS)/5_4_eco_failed.txt; status=1; fi; \
	exit $$status

clean:
	rm -rf build/*

# ---------------------------------------------------------------- own checks
fourstate:
	scripts/fourstate.sh

vt:
	$(PYTHON) scripts/check_vt.py $(RESULTS)/6_final.odb

scan:
	scripts/scan_shift.sh $(RESULTS)/6_final.odb

bus-table:
	$(PYTHON) scripts/bus_table.py $(RESULTS)/6_final.odb

m7-gds:
	mkdir -p build/checks/m7_gds
	$(KLAYOUT_PYTHON) scripts/check_m7_gds.py $(RESULTS)/6_final.gds --report build/checks/m7_gds/final.txt

layout-final:
	mkdir -p build/checks/final
	CHECK_ODB=$(CURDIR)/$(RESULTS)/6_final.odb CHECK_REPORT=$(CURDIR)/build/checks/final/check_floorplan.txt \
	    $(FLOW) script scripts/check_floorplan.tcl
	test "$$(tail -n 1 build/checks/final/check_floorplan.txt)" = PASS

# The proof must also fail with strip_pending held at 1, the mutant that no
# port-level test can see. k-induction at depth 4 leaves that mutant
# undecided (sby UNKNOWN: the miss needs 16 strip reads, some 740 cycles
# from the start), and undecided is not caught. The mutant is therefore
# proved by property-directed reachability (abc pdr), which must end FAIL
# (sby status 2) with a counterexample trace from the start.
formal:
	rm -rf build/formal && mkdir -p build/formal/mutant/rtl build/formal/mutant/formal
	sby -f -d build/formal/sao_window_strip formal/sao_window_strip.sby >build/formal/proof.log
	tail -n 1 build/formal/proof.log
	cp rtl/sao_pkg.sv rtl/sao_clock_gate.sv build/formal/mutant/rtl/
	cp formal/sao_window_strip.sv build/formal/mutant/formal/
	sed 's/^smtbmc z3$$/abc pdr/' formal/sao_window_strip.sby >build/formal/mutant/formal/sao_window_strip.sby
	! cmp -s formal/sao_window_strip.sby build/formal/mutant/formal/sao_window_strip.sby
	sed 's/strip_pending <= (strip_index != 4.d15);/strip_pending <= 1'"'"'b1;/' rtl/sao_window.sv >build/formal/mutant/rtl/sao_window.sv
	! cmp -s rtl/sao_window.sv build/formal/mutant/rtl/sao_window.sv
	cd build/formal/mutant && { sby -f -d run formal/sao_window_strip.sby >../mutant.log; test $$? -eq 2; }
	grep -q 'DONE (FAIL, rc=2)' build/formal/mutant.log
	test -s build/formal/mutant/run/engine_0/trace.vcd
	grep 'failed assertion' build/formal/mutant.log
	tail -n 1 build/formal/mutant.log

# The README's picture, generated from the final placement
LAYOUT_TITLE ?= sao_engine, final placement
layout-picture:
	$(KLAYOUT_PYTHON) scripts/layout_units.py $(RESULTS)/6_final.def doc/layout_units.png \
	  --lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	        $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7_DIR)/lef/fakeram_256x128.lef \
	        $(ASAP7_DIR)/lef/fakeram7_128x64.lef --title "$(LAYOUT_TITLE)"

# Hold buffers by class after the tree, at global route and in the final
# database, run by hand; the report fails on a buffer it cannot trace
hold-classes:
	mkdir -p build/checks/hold
	for stage in 4_cts 5_1_grt 6_final; do \
	  HOLD_ODB=$(RESULTS)/$$stage.odb HOLD_REPORT=build/checks/hold/$$stage.txt \
	    openroad -exit -no_splash -threads 1 scripts/hold_classes.tcl >build/checks/hold/$$stage.log 2>&1; \
	  test "$$(tail -n 1 build/checks/hold/$$stage.txt)" = PASS || exit 1; \
	done

# The ECO holds wires by writing them as FIXED for its route: every clock
# wire of the final database must come back exactly, and a removed or a
# shortened held wire must be named
eco-hold-test:
	CHECK_ODB=$(CURDIR)/$(RESULTS)/6_final.odb $(FLOW) script scripts/test_clock_wires.tcl
	test "$$(tail -n 1 $(REPORTS)/test_clock_wires.txt)" = PASS

# A delay cell placed under an M2 and an M3 wire of other nets on the
# routed database that the repair starts from: the repair's own selection
# must release both wires, and the touched-net route of a block cut down
# round the cell must end with every held wire unchanged and no short
# within 2 um of the cell in the router's design-rule check. About 6
# minutes and two threads.
eco-crossing-test:
	mkdir -p build/checks/eco_crossing
	CHECK_ODB=$(CURDIR)/$(RESULTS)/5_3_fillcell.odb CHECK_REPORT=$(CURDIR)/build/checks/eco_crossing/test_eco_crossing.txt \
	  NUM_CORES=2 $(FLOW) script scripts/test_eco_crossing.tcl
	cat build/checks/eco_crossing/test_eco_crossing.txt
	test "$$(tail -n 1 build/checks/eco_crossing/test_eco_crossing.txt)" = PASS

# The ECO's hold gate on kept readings: a good case passes; an endpoint left
# under the target, a refused delay cell and a missing or cut reading fail
eco-hold-gate-test:
	scripts/test_eco_hold_gate.sh

# Spare cells of the final database against the insertion's list of groups,
# and the same check on damaged copies, each of which must fail its item
spares:
	mkdir -p build/checks/spares
	CHECK_ODB=$(CURDIR)/$(RESULTS)/6_final.odb CHECK_SPEF=$(CURDIR)/$(RESULTS)/6_final.spef \
	  CHECK_SPARES=$(CURDIR)/$(REPORTS)/spares.txt CHECK_REPORT=$(CURDIR)/build/checks/spares/check_spares.txt \
	  NUM_CORES=4 $(FLOW) script scripts/check_spares.tcl
	test "$$(tail -n 1 build/checks/spares/check_spares.txt)" = PASS

spares-test:
	scripts/test_check_spares.sh

# Paths from the ready inputs of the output links, with the flow's constraints
ready-paths:
	$(FLOW) script scripts/ready_paths.tcl
	cat $(REPORTS)/ready_paths.txt

# The sign-off's power per instance by cell group, with the SRAM allowance
# and the fakeram clock charge on lines of their own. A table with a line
# that cannot be read must fail.
POWER_ENV = POWER_ODB=$(RESULTS)/6_final.odb POWER_LIMITS=signoff/sao_engine.limits.toml

power-groups:
	mkdir -p build/checks/power
	$(POWER_ENV) POWER_TABLE=build/signoff/sao_engine/power/instances.tsv POWER_REPORT=build/checks/power/power_groups.txt \
	  openroad -exit -no_splash -no_init -threads 1 scripts/power_groups.tcl >build/checks/power/power_groups.log 2>&1 || true
	test "$$(tail -n 1 build/checks/power/power_groups.txt)" = PASS
	head -n 2 build/signoff/sao_engine/power/instances.tsv >build/checks/power/bad_instances.tsv
	printf 'u_regs.broken\tINVx1_ASAP7_75t_L\t1e-9\n' >>build/checks/power/bad_instances.tsv
	! $(POWER_ENV) POWER_TABLE=build/checks/power/bad_instances.tsv POWER_REPORT=build/checks/power/bad_input.txt \
	  openroad -exit -no_splash -no_init -threads 1 scripts/power_groups.tcl >build/checks/power/bad_input.log 2>&1
	grep -q '^FAIL  unparsed line' build/checks/power/bad_input.txt
	cat build/checks/power/power_groups.txt

own-checks: fourstate vt scan bus-table m7-gds layout-final formal eco-hold-test eco-crossing-test ready-paths power-groups spares spares-test

# ---------------------------------------------------------------- hand-off views
HANDOFF         := build/handoff
HANDOFF_THREADS ?= 2
ASAP7_DIR       := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
HANDOFF_ENV     := HANDOFF_RESULTS=$(abspath $(RESULTS)) HANDOFF_DIR=$(abspath $(HANDOFF))
HANDOFF_LIBS    := --library $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib --library $(ASAP7_DIR)/lib/NLDM/fakeram7_128x64.lib

# The check on the raw abstract must fail, and so must the model check on
# write_timing_model's own output and on a model written with driving cells.
# The model check runs at every corner before the target fails on any of them.
# The last comparison, with the constraints' driver at every input of the
# model and of the layout, is a listed miss (sao_engine Integration Notes, section 9)
# and must only run to its verdict.
HANDOFF_MODEL = $(PYTHON) scripts/liberty_model.py --constraints $(HANDOFF)/work/model.sdc
HANDOFF_CHECK = $(PYTHON) scripts/check_liberty.py --constraints $(HANDOFF)/work $(HANDOFF_LIBS)

handoff:
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/logs $(HANDOFF)/work
	cp $(RESULTS)/6_final.gds $(HANDOFF)/sao_engine.gds
	for corner in SS FF TT; do cp $(RESULTS)/6_final.spef $(HANDOFF)/sao_engine_$$corner.spef || exit 1; done
	$(HANDOFF_ENV) $(FLOW) script flow/handoff_views.tcl NUM_CORES=$(HANDOFF_THREADS)
	test "$$(tail -n 1 $(HANDOFF)/logs/views.txt)" = PASS
	for mode in func shift; do \
	  $(HANDOFF_ENV) $(FLOW) script flow/handoff_sdc.tcl NUM_CORES=$(HANDOFF_THREADS) \
	    HANDOFF_MODE=$$mode RUN_LOG_NAME_STEM=handoff_sdc_$$mode; \
	  test "$$(tail -n 1 $(HANDOFF)/logs/sdc_$$mode.txt)" = PASS || exit 1; \
	done
	for corner in SS FF TT; do \
	  $(HANDOFF_ENV) $(FLOW) script flow/handoff_liberty.tcl NUM_CORES=$(HANDOFF_THREADS) \
	    HANDOFF_CORNER=$$corner RUN_LOG_NAME_STEM=handoff_liberty_$$corner; \
	  test "$$(tail -n 1 $(HANDOFF)/logs/liberty_$$corner.txt)" = PASS || exit 1; \
	  $(HANDOFF_MODEL) $(HANDOFF)/work/sao_engine_$${corner}_raw.lib $(HANDOFF)/work/flat_$$corner.tsv \
	    --slews $(HANDOFF)/work/slew_$$corner.tsv --output $(HANDOFF)/sao_engine_$$corner.lib \
	    --report $(HANDOFF)/logs/liberty_model_$$corner.txt >/dev/null || exit 1; \
	done
	$(HANDOFF_MODEL) $(HANDOFF)/work/sao_engine_SS_driving_cell_raw.lib $(HANDOFF)/work/flat_SS_driving_cell.tsv \
	  --output $(HANDOFF)/work/sao_engine_SS_driving_cell.lib --report $(HANDOFF)/logs/liberty_model_driving_cell.txt >/dev/null
	$(PYTHON) scripts/handoff_lef.py $(HANDOFF)/work/sao_engine.raw.lef $(HANDOFF)/sao_engine.lef \
	  --tech $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef
	$(PYTHON) scripts/check_lef.py $(HANDOFF)/sao_engine.lef $(HANDOFF)/work/layout_pins.tsv \
	  --report $(HANDOFF)/logs/check_lef.txt
	! $(PYTHON) scripts/check_lef.py $(HANDOFF)/work/sao_engine.raw.lef $(HANDOFF)/work/layout_pins.tsv \
	  --report $(HANDOFF)/logs/check_lef_raw.txt >/dev/null
	grep -q '^FAIL  reserved_m7 ' $(HANDOFF)/logs/check_lef_raw.txt
	status=0; for corner in SS FF TT; do \
	  $(HANDOFF_CHECK) $(HANDOFF)/sao_engine_$$corner.lib $(HANDOFF)/work/flat_$$corner.tsv \
	    --clocks $(HANDOFF)/work/clocks_$$corner.tsv --report $(HANDOFF)/logs/check_liberty_$$corner.txt || status=1; \
	done; \
	! $(HANDOFF_CHECK) $(HANDOFF)/work/sao_engine_SS_raw.lib $(HANDOFF)/work/flat_SS.tsv \
	  --clocks $(HANDOFF)/work/clocks_SS.tsv --report $(HANDOFF)/logs/check_liberty_raw.txt >/dev/null \
	  && grep -q '^failures .* optimistic by more than' $(HANDOFF)/logs/check_liberty_raw.txt \
	  && ! grep -q 'clock insertion differs' $(HANDOFF)/logs/check_liberty_raw.txt \
	  && ! $(HANDOFF_CHECK) $(HANDOFF)/work/sao_engine_SS_driving_cell.lib $(HANDOFF)/work/flat_SS.tsv \
	  --clocks $(HANDOFF)/work/clocks_SS.tsv --report $(HANDOFF)/logs/check_liberty_driving_cell.txt >/dev/null \
	  && grep -q '^failures .* clock insertion differs by more than' $(HANDOFF)/logs/check_liberty_driving_cell.txt \
	  && exit $$status
	$(HANDOFF_CHECK) $(HANDOFF)/sao_engine_SS.lib $(HANDOFF)/work/flat_SS_driving_cell.tsv \
	  --library $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz --driving-cell BUFx2_ASAP7_75t_L \
	  --clocks $(HANDOFF)/work/clocks_SS.tsv --report $(HANDOFF)/logs/check_liberty_SS_driver.txt >/dev/null || true
	grep -qx 'PASS\|FAIL' <(tail -n 1 $(HANDOFF)/logs/check_liberty_SS_driver.txt)

handoff-test:
	scripts/test_check_lef.sh
	scripts/test_check_liberty.sh
