# Checks of the RTL and the test run

RTL_FILES := $(shell python3 scripts/design_files.py rtl)
SIGNOFF_CONFIG := signoff/puffbird_cpe.toml

.PHONY: check lint unit reset signoff-function signoff-early-synth

check:
	bash scripts/check.sh

lint:
	verilator --lint-only -Wall --top-module puffbird_cpe tests/lint.vlt $(RTL_FILES) tb/models/*.sv tb/models/*.v

unit:
	bash tests/unit/run.sh

# Reset simulation, then the same test on copies whose clock gates lack the reset term, which must fail
reset:
	bash tests/reset/run.sh
	sh tests/reset/gate_without_reset.sh

signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/function

# Equivalence of the last netlist with the RTL
-include tools/eqcheck.mk

# Whole sign-off of the routed block and the project's own checks
.PHONY: signoff own-checks
# SIGNOFF_FLAGS = --release for the release run: every check and the release-only faults, with the figures
# compared against runs/signoff.csv instead of recorded into it
SIGNOFF_FLAGS ?= --record
signoff: gds
	signoff run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_FLAGS) --out build/signoff/puffbird_cpe
	$(MAKE) own-checks

own-checks: checks reset prove-long
	bash tests/occ/run.sh
	bash tests/scan/run.sh
	$(MAKE) occ-gate

# The seg unit suite's long formal task, left out of make check for its length
.PHONY: prove-long
prove-long:
	ONLY=formal:pending_lanes LONG_PROOFS=1 bash tests/unit/seg/run.sh

# The OCC check on the routed netlist with the layout's delays at SS and FF, and its bad netlist
.PHONY: occ-gate
occ-gate:
	bash tests/occ_gate/run.sh
	bash tests/occ_gate/gate_test_enable.sh

# The flow gate must fail on a stage with unlisted misses, alone and as CI's step, and pass a stage whose misses
# are listed by item. The cases' lines are indented so that check.sh does not take them for the gate's own.
.PHONY: test-flow-gate
test-flow-gate:
	@mkdir -p $(CASES)
	@echo "flow gate on the bad case"
	@if python3 scripts/flow_gate.py 6_route tests/cases/flow_gate > $(CASES)/flow_gate.log 2>&1; then \
	    sed 's/^/    /' $(CASES)/flow_gate.log; echo "FAIL flow_gate: the gate passed the bad case"; exit 1; fi
	@sed 's/^/    /' $(CASES)/flow_gate.log

	@echo "CI step flow-gate on the bad case"
	@if CHECK_STEPS=flow-gate FLOW_REPORTS=tests/cases/flow_gate CHECK_LOGS=$(CASES)/flow_gate \
	    bash scripts/check.sh > $(CASES)/flow_gate.check.log 2>&1; then \
	    sed 's/^/    /' $(CASES)/flow_gate.check.log; echo "FAIL flow_gate: check.sh passed the bad case"; exit 1; fi
	@sed 's/^/    /' $(CASES)/flow_gate.check.log
	@grep -q '^FAIL flow-gate' $(CASES)/flow_gate.check.log \
	    && grep -q 'UNLISTED 6_route/puffbird_cpe:slack:setup/func/ss/core_clk' $(CASES)/flow_gate.check.log \
	    || { echo "FAIL flow_gate: check.sh failed for another reason"; exit 1; }

	@echo "flow gate on the listed case"
	@python3 scripts/flow_gate.py 6_route tests/cases/flow_gate_listed tests/cases/flow_gate_listed/pending \
	    > $(CASES)/flow_gate_listed.log 2>&1 \
	    || { sed 's/^/    /' $(CASES)/flow_gate_listed.log; echo "FAIL flow_gate_listed: the gate failed a stage whose misses are listed"; exit 1; }
	@sed 's/^/    /' $(CASES)/flow_gate_listed.log
	@grep -q '^listed   6_route/puffbird_cpe:slack:hold/func/ff/seg_clk' $(CASES)/flow_gate_listed.log \
	    || { echo "FAIL flow_gate_listed: the listed hold miss is not reported as listed"; exit 1; }
	@grep -q '^note: the row 6_route/puffbird_cpe:routing:rules/router ' $(CASES)/flow_gate_listed.log \
	    || { echo "FAIL flow_gate_listed: the row that matches nothing is not reported"; exit 1; }
	@echo "PASS test-flow-gate"

# Cell area of the final layout as sign-off counts it (cell_area_um2), by master
.PHONY: cell-area
cell-area:
	python3 scripts/cell_area.py build/flow/7_eco.def
