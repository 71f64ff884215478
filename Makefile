# Rapakivi-DVDEC

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/dvdec.toml
CASES := workload spill spill_chain errors rst_tail right_edge format_change modes pass3_long pass3_rate \
  lanes_random lane_cursor lane_cursor_busy

.PHONY: all cases model-check lint bench unit ci ci-signoff ci-flow floorplan-check-place early signoff signoff-run \
  floorplan-check-final scan-shift-final clean reset-check reset-check-netlist scan-shift scan-shift-cut flow-bad eco-rounds-bad \
  unit-size flop-report release reset-cone-check antenna-strict antenna-strict-bad

all: dplace

include flow/flow.mk
include flow/backend.mk

# Reference model and generated cases
cases:
	$(PYTHON) -m model.gen_cases --out tests/cases

model-check:
	$(PYTHON) -m model.selftest --cases tests/cases
	for c in $(CASES); do $(PYTHON) -m model.dvdec_model check --case tests/cases/$$c || exit 1; done

# RTL lint and simulation
lint:
	verilator --lint-only -Wall --top-module dvdec -DFUNCTIONAL tb/lint.vlt \
	  -y $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v tb/models/sg13g2_slgcp_1.v rtl/*.sv

bench:
	tb/run.sh

UNIT_BUILD ?= build/unit

unit:
	tb/unit/core_run.sh $(UNIT_BUILD)/core
	tb/unit/io_run.sh $(UNIT_BUILD)/io
	tests/cases/unit_verdict_bad.sh $(UNIT_BUILD)
	tests/cases/stage2_bad.sh rtl $(UNIT_BUILD)/stage2_bad

# Checks that CI runs on every landing
# The flow stops at global placement, and repair, detailed placement and the backend are left
# to make signoff.
SIGNOFF_JOBS ?= 4

ci-signoff:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff-ci

floorplan-check-place: place
	FLOORPLAN_DB=$(FLOW_BUILD)/place.odb $(OPENROAD) -exit scripts/check_floorplan.tcl

ci-flow: floorplan-check-place scan-shift

early: place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/place.odb -j $(SIGNOFF_JOBS) --out build/signoff-early

ci: model-check bench unit reset-cone-check eco-rounds-bad antenna-strict-bad ci-signoff ci-flow early

# Whole sign-off from a clean checkout, with the project's own checks
# Every item runs even when an earlier one failed. The checks get the built stages as made (-o),
# so that a failed stage is not run again for each of them and a check fails on the missing database.
SIGNOFF_ITEMS := build:gds views:views signoff-run:signoff-run clock-report:clock-report \
  reset-check:reset-check scan-shift-final:scan-shift-final floorplan-check-final:floorplan-check-final \
  antenna-strict:antenna-strict
BUILT_STAGES := -o gds -o finish -o cts
SIGNOFF_LOGS ?= $(FLOW_BUILD)/signoff_items

signoff:
	+@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/summary; failed=0; \
	$(if $(findstring n,$(firstword -$(MAKEFLAGS))),echo "signoff: dry run (make -n) in which every item passes";) \
	for item in $(SIGNOFF_ITEMS); do \
	  name=$${item%%:*}; target=$${item#*:}; \
	  options="$(BUILT_STAGES)"; \
	  if [ $$name = build ]; then options=""; fi; \
	  log=$(SIGNOFF_LOGS)/$$name.log; \
	  echo "signoff: $$name: make $$target, log in $$log"; \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$options $$target 2>&1 | tee $$log; \
	  if [ $${PIPESTATUS[0]} = 0 ]; then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	  last=$$(grep -a "^SIGNOFF " $$log | tail -n 1); \
	  if [ -z "$$last" ] && [ $$verdict = FAIL ]; then last=$$(grep -a -i "fail" $$log | grep -v "^make" | head -n 1); fi; \
	  if [ -z "$$last" ]; then last=$$(grep -a -v "^make" $$log | grep . | tail -n 1); fi; \
	  last=$$(echo "$$last" | cut -c1-100); \
	  if [ $$verdict = FAIL ] && grep -q "^$$name[[:space:]]" signoff/pending; then last="open in signoff/pending: $$last"; fi; \
	  printf '%s  %-21s  %6d s  %s\n' $$verdict $$name $$seconds "$$last" >> $(SIGNOFF_LOGS)/summary; \
	  echo "signoff: $$name: $$verdict"; \
	done; \
	echo "signoff: summary"; \
	cat $(SIGNOFF_LOGS)/summary; \
	if [ $$failed -gt 0 ]; then echo "signoff: $$failed of $(words $(SIGNOFF_ITEMS)) items failed"; exit 1; fi; \
	echo "signoff: every item passed"

# Sign-off run on the built flow, whose files dvdec.toml names under build/flow
signoff-run:
	@if [ "$$(realpath -m $(FLOW_BUILD))" != "$$(realpath -m build/flow)" ]; then \
	  echo "signoff-run: $(CONFIG) judges build/flow, not FLOW_BUILD = $(FLOW_BUILD)"; exit 1; \
	fi
	$(SIGNOFF) run $(CONFIG) --record -j $(SIGNOFF_JOBS)

# The release bars on the built flow, in a folder of its own so that it may run beside signoff-run
# on the same database; an open item fails it.
release:
	@if [ "$$(realpath -m $(FLOW_BUILD))" != "$$(realpath -m build/flow)" ]; then \
	  echo "release: $(CONFIG) judges build/flow, not FLOW_BUILD = $(FLOW_BUILD)"; exit 1; \
	fi
	$(SIGNOFF) run $(CONFIG) --release -j $(SIGNOFF_JOBS) --out build/signoff-release

# Floorplan, utilization and scan targets, and scan shift, on the finished database
floorplan-check-final: finish
	FLOORPLAN_DB=$(FLOW_BUILD)/final.odb $(OPENROAD) -exit scripts/check_floorplan.tcl

scan-shift-final: finish
	$(PYTHON) scripts/scan_shift_check.py $(FLOW_BUILD)/final.odb --work $(FLOW_BUILD)/scan_shift_final

clean:
	rm -rf build/flow build/bench build/signoff-ci build/signoff-early

# Four-state reset check (Icarus), on the RTL as Yosys elaborates it and on the netlist
reset-check:
	scripts/reset_check.sh --elaborate
	tests/cases/reset_check_bad.sh rtl --elaborate

reset-check-netlist: synth
	scripts/reset_check.sh --netlist $(FLOW_BUILD)/synth.v

# Reset terms in the D cones of the flops that feed the other clock, both ways (Yosys), and its check on spoiled copies
reset-cone-check:
	$(PYTHON) scripts/reset_cone_check.py
	tests/cases/reset_cone_bad.sh rtl

# Scan shift simulation through every chain, and its check on a cut chain
scan-shift: place
	$(PYTHON) scripts/scan_shift_check.py $(FLOW_BUILD)/place.odb --work $(FLOW_BUILD)/scan_shift

scan-shift-cut: place
	$(PYTHON) tests/cases/scan_cut_chain.py $(FLOW_BUILD)/place.odb --work $(FLOW_BUILD)/scan_cut --check

# Cells, flops and area by unit, each unit mapped on its own
unit-size:
	tests/cases/unit_size_case.sh
	@mkdir -p $(FLOW_BUILD)
	TMPDIR=/tmp RTL_FILES="$(RTL_FILES)" $(YOSYS) -c scripts/unit_size.tcl > $(FLOW_BUILD)/unit_size.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/unit_size.log; exit 1; }
	$(PYTHON) scripts/unit_size.py $(FLOW_BUILD)/unit_size.json

# Flops with a constant D input or an unloaded Q in the synthesized netlist
flop-report: synth
	tests/cases/flop_report_case.sh $(FLOW_BUILD)/flop_report_case
	$(PYTHON) scripts/flop_report.py $(FLOW_BUILD)/synth.v

# Floorplan, power grid and placement stages on spoiled constraints, macros and supplies
flow-bad: place
	tests/cases/flow_bad.sh $(FLOW_BUILD)

eco-rounds-bad:
	tests/cases/eco_rounds_bad.sh build/eco_rounds_bad

# Antennas on the GDS, SRAMs' own metal and gates included, with a driver or diode counted only
# from the metal layer that joins it (scripts/antenna_strict.sh), and the check on small layouts
ANTENNA_THREADS ?= 8
export ANTENNA_THREADS

antenna-strict: gds
	scripts/antenna_strict.sh $(FLOW_BUILD)/final.gds dvdec $(FLOW_BUILD)/antenna_strict

antenna-strict-bad:
	tests/cases/antenna_strict_bad.sh
