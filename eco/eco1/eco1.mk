# ---------------------------------------------------------------- ECO 1 (release 1.1)
# Release 1.1 is ECO 1 on the final database of release 1.0.1, whose RTL and
# flow stay as they are. The patch is applied to a copy of the sources, and
# the copy's own build holds the resynthesized netlist and the ECO database,
# so that every own check runs there as it does on 1.0.1.
ECO1         := build/eco1
ECO1_TREE    := Makefile design.json constraints doc flow formal model rtl scripts sim tb tests
ECO1_RESULTS := $(ECO1)/build/flow/results/asap7/sao_engine/base
ECO1_REPORTS := $(ECO1)/build/flow/reports/asap7/sao_engine/base
ECO1_SIGNOFF := $(ECO1)/build/signoff/sao_engine_eco1

eco1-copy:
	mkdir -p $(ECO1)/build
	cd $(ECO1) && rm -rf $(ECO1_TREE)
	cp -r $(ECO1_TREE) $(ECO1)/
	patch -d $(ECO1) -p1 -s --no-backup-if-mismatch <eco/eco1/eco1.patch
	$(PYTHON) scripts/eco1_design.py $(ECO1) $(ECO1)/sao_engine_eco1.json

# The released synthesis script on the patched RTL. The copy's dates are new
# at every copy, so synthesis is redone only when its inputs' content changed.
eco1-synth: eco1-copy
	sum=$$(cat $(ECO1)/rtl/*.sv $(ECO1)/flow/config.mk $(ECO1)/flow/run.sh $(ECO1)/flow/unit_cells.tcl $(ECO1)/constraints/* | sha256sum | cut -c1-16); \
	if [ -s $(ECO1_RESULTS)/1_2_yosys.v ] && [ "$$(cat $(ECO1_RESULTS)/synth_inputs.sha256 2>/dev/null)" = "$$sum" ]; then \
	  echo "eco1: synthesis of the patched RTL is up to date"; \
	else \
	  rm -rf $(ECO1)/build/flow && \
	  SAO_WORK=$(abspath $(ECO1))/build/flow $(ECO1)/flow/run.sh synth && \
	  echo "$$sum" >$(ECO1_RESULTS)/synth_inputs.sha256; \
	fi

eco1: eco1-synth
	flow/eco1.sh

eco1-function:
	signoff run signoff/sao_engine_eco1.toml --only lock,design,bench --out build/signoff/eco1_function

# The sign-off, the own checks in the copy, the clock wires against 1.0.1,
# and the hand-off views of release 1.1 with their pins against 1.0.1's
eco1-checks:
	$(MAKE) -C $(ECO1) -k own-checks

eco1-clock-wires:
	START_ODB=$(abspath $(RESULTS))/6_final.odb CHECK_ODB=$(abspath $(ECO1_RESULTS))/6_final.odb \
	  CHECK_LEAVES=$(abspath $(ECO1_RESULTS))/5_eco1_leaves.txt CHECK_REPORT=$(abspath $(ECO1_REPORTS))/eco1_clock_wires.txt \
	  $(FLOW) script scripts/eco1_clock_wires.tcl
	test "$$(tail -n 1 $(ECO1_REPORTS)/eco1_clock_wires.txt)" = PASS

eco1-signoff: eco1
	status=0; \
	signoff run signoff/sao_engine_eco1.toml --out $(ECO1_SIGNOFF) || status=1; \
	$(MAKE) -k eco1-checks || status=1; \
	$(MAKE) eco1-clock-wires || status=1; \
	$(MAKE) -C $(ECO1) handoff || status=1; \
	$(PYTHON) scripts/compare_lef_pins.py $(HANDOFF)/sao_engine.lef $(ECO1)/build/handoff/sao_engine.lef \
	  --report $(ECO1)/build/handoff/logs/lef_pins_1.0.1.txt || status=1; \
	$(PYTHON) scripts/compare_lef_pins.py $(HANDOFF)/sao_engine.lef $(HANDOFF)/sao_engine.lef --selftest \
	  --report $(ECO1)/build/handoff/logs/lef_pins_selftest.txt >/dev/null || status=1; \
	if [ -e $(ECO1_REPORTS)/eco1_failed.txt ]; then cat $(ECO1_REPORTS)/eco1_failed.txt; status=1; fi; \
	exit $$status
