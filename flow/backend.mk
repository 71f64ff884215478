# Clock tree, routing and stream-out

KLAYOUT ?= klayout

# Thread counts, pinned because the placer's, the repairs' and the router's results depend on them
STAGE_THREADS ?= 8
ROUTE_THREADS ?= 14
export STAGE_THREADS ROUTE_THREADS
PYTHON ?= python3

.PHONY: cts groute droute eco eco-correlation finish extract gds clock-report clock-slew skew-trial clock-tree route-detours views \
  views-final

cts: dplace
	$(call flow_stage,cts,flow/cts.tcl flow/backend.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_BUILD)/detail_place.odb,$(OPENROAD) -exit flow/cts.tcl,$(FLOW_BUILD)/cts.odb)

groute: cts
	$(call flow_stage,groute,flow/groute.tcl flow/backend.tcl flow/diodes.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_BUILD)/cts.odb,$(OPENROAD) -exit flow/groute.tcl,$(FLOW_BUILD)/groute.odb)

droute: groute
	$(call flow_stage,droute,flow/droute.tcl flow/backend.tcl $(FLOW_COMMON) $(FLOW_BUILD)/groute.odb,$(OPENROAD) -exit flow/droute.tcl,$(FLOW_BUILD)/droute.odb)

# Repair slew, load, setup and hold on the extracted wires, and route the changed nets again, in
# rounds that are kept only when they improve on their input
eco: droute
	$(call flow_stage,eco,flow/eco_rounds.py flow/eco.tcl flow/extract.tcl flow/time_mode.tcl flow/backend.tcl flow/diodes.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_BUILD)/droute.odb,OPENROAD=$(OPENROAD) $(PYTHON) flow/eco_rounds.py,$(FLOW_BUILD)/eco.odb)

finish: eco
	$(call flow_stage,finish,flow/finish.tcl flow/backend.tcl flow/diodes.tcl $(FLOW_COMMON) $(FLOW_BUILD)/eco.odb,$(OPENROAD) -exit flow/finish.tcl,$(FLOW_BUILD)/final.odb)

# Extraction of the finished database, nominal and scaled to each corner as the ECO's
# The clock report and the hand-off views read final_slow.spef and final_fast.spef.
EXTRACT_STEM := $(FLOW_BUILD)/final
extract_stage = $(call flow_stage,extract,flow/extract.tcl $(FLOW_COMMON) $(FLOW_BUILD)/final.odb,EXTRACT_DB=$(FLOW_BUILD)/final.odb EXTRACT_SPEF=$(EXTRACT_STEM) $(OPENROAD) -exit flow/extract.tcl,$(EXTRACT_STEM)_fast.spef)

extract: finish
	$(extract_stage)

# The ECO's extraction against the sign-off's SPEF of the finished database, and the check on
# SPEF without the corner scaling
SIGNOFF_PARASITICS ?= build/signoff/dvdec/parasitics

eco-correlation:
	CORRELATION_DB=$(FLOW_BUILD)/eco.odb CORRELATION_SPEF=$(FLOW_BUILD)/eco_after \
	  SIGNOFF_PARASITICS=$(SIGNOFF_PARASITICS) $(OPENROAD) -exit scripts/eco_correlation.tcl
	tests/cases/eco_correlation_bad.sh $(FLOW_BUILD)/eco.odb $(FLOW_BUILD)/eco_after $(SIGNOFF_PARASITICS)

gds: finish
	$(call flow_stage,gds,flow/gds.py $(FLOW_BUILD)/final.def,$(KLAYOUT) -b -r flow/gds.py -rd build_dir=$(FLOW_BUILD),$(FLOW_BUILD)/final.gds)

# Clock skew and insertion, one corner and mode a session
# The finished database on the extraction of its corner is judged. The tree database on its wire
# estimate is printed beside it and not judged.
CLOCK_RUNS := func:slow func:fast shift:fast

clock-report: cts extract
	@status=0; \
	for run in $(CLOCK_RUNS); do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  echo "clock-report: $$mode mode, $$corner corner, tree estimate"; \
	  CLOCK_WIRES=estimate CLOCK_DB=$(FLOW_BUILD)/cts.odb CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
	    $(OPENROAD) -no_splash -exit scripts/clock_report.tcl || status=1; \
	  echo "clock-report: $$mode mode, $$corner corner, extracted"; \
	  CLOCK_WIRES=extracted CLOCK_DB=$(FLOW_BUILD)/final.odb CLOCK_SPEF=$(FLOW_BUILD)/final_$$corner.spef \
	    CLOCK_MODE=$$mode CLOCK_CORNER=$$corner $(OPENROAD) -no_splash -exit scripts/clock_report.tcl || status=1; \
	  for kind in _estimate ""; do \
	    if ! grep -qx "verdict PASS" $(FLOW_BUILD)/clock_report_$${mode}_$$corner$$kind.rpt 2>/dev/null; then \
	      echo "clock-report: no passing verdict in $(FLOW_BUILD)/clock_report_$${mode}_$$corner$$kind.rpt"; status=1; \
	    fi; \
	  done; \
	done; \
	OPENROAD=$(OPENROAD) tests/cases/clock_report_bad.sh $(FLOW_BUILD) || status=1; \
	if [ $$status != 0 ]; then echo "clock-report: FAIL"; exit 1; fi; \
	echo "clock-report: PASS, $(CLOCK_RUNS) within limits on the extracted wires"

# Clock slew at the register clock pins, extracted against the placement estimate, at the typical corner
# Trial of useful clock skew on the ECO's database, before routing (figures are estimates)
skew-trial: eco
	$(OPENROAD) -exit scripts/skew_trial.tcl

clock-slew: extract
	CLOCK_DB=$(FLOW_BUILD)/final.odb CLOCK_SPEF=$(FLOW_BUILD)/final.spef $(OPENROAD) -exit scripts/clock_slew_extracted.tcl

# Signal nets whose global route runs far beyond their half-perimeter, with their drivers
route-detours: groute
	DETOUR_DB=$(FLOW_BUILD)/groute.odb $(OPENROAD) -exit scripts/route_detours.tcl

# Clock tree levels, buffers and wire, and the setup cost of the clock derate, at the slow corner
clock-tree: cts
	CLOCK_DB=$(FLOW_BUILD)/cts.odb $(OPENROAD) -exit scripts/clock_tree.tcl

# Hand-off views in $(FLOW_BUILD)/views, one corner or mode a session, then their check
# The models, the mode views and the check's routed STA (scripts/views_sta.tcl) all read the
# extract stage's SPEF of each corner, and each SPEF view is a copy of it.
# tests/cases/views_bad.sh spoils copies of the views and passes only when the check fails on each.
VIEW_DIR := $(FLOW_BUILD)/views
VIEW_THREADS ?= 4
export VIEW_THREADS

define view_stages
	$(extract_stage)
	$(call flow_stage,views_slow,flow/views_corner.tcl $(FLOW_COMMON) constraints/dvdec_func.sdc $(FLOW_BUILD)/final.odb $(EXTRACT_STEM)_slow.spef,VIEW_CORNER=slow $(OPENROAD) -exit flow/views_corner.tcl,$(VIEW_DIR)/dvdec_slow.lib)
	$(call flow_stage,views_fast,flow/views_corner.tcl $(FLOW_COMMON) constraints/dvdec_func.sdc $(FLOW_BUILD)/final.odb $(EXTRACT_STEM)_fast.spef,VIEW_CORNER=fast $(OPENROAD) -exit flow/views_corner.tcl,$(VIEW_DIR)/dvdec_fast.lib)
	$(call flow_stage,views_func,flow/views_mode.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_BUILD)/final.odb $(EXTRACT_STEM)_slow.spef $(EXTRACT_STEM)_fast.spef,VIEW_MODE=func $(OPENROAD) -exit flow/views_mode.tcl,$(VIEW_DIR)/dvdec_func.sdc)
	$(call flow_stage,views_shift,flow/views_mode.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_BUILD)/final.odb $(EXTRACT_STEM)_slow.spef $(EXTRACT_STEM)_fast.spef,VIEW_MODE=shift $(OPENROAD) -exit flow/views_mode.tcl,$(VIEW_DIR)/dvdec_shift.sdc)
	$(call flow_stage,views_layout,flow/views.tcl flow/views_gaps.py $(FLOW_COMMON) $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.v,KLAYOUT=$(KLAYOUT) $(OPENROAD) -exit flow/views.tcl,$(VIEW_DIR)/dvdec.lef)
	$(call flow_stage,views_sta_slow,scripts/views_sta.tcl $(FLOW_COMMON) constraints/dvdec_func.sdc $(FLOW_BUILD)/final.odb $(EXTRACT_STEM)_slow.spef $(VIEW_DIR)/dvdec_func.sdc,VIEW_CORNER=slow $(OPENROAD) -exit scripts/views_sta.tcl,$(FLOW_BUILD)/views_check/sta_slow.txt)
	$(call flow_stage,views_sta_fast,scripts/views_sta.tcl $(FLOW_COMMON) constraints/dvdec_func.sdc $(FLOW_BUILD)/final.odb $(EXTRACT_STEM)_fast.spef $(VIEW_DIR)/dvdec_func.sdc,VIEW_CORNER=fast $(OPENROAD) -exit scripts/views_sta.tcl,$(FLOW_BUILD)/views_check/sta_fast.txt)
	$(PYTHON) scripts/check_views.py $(VIEW_DIR) $(FLOW_BUILD)/final.def --sta $(FLOW_BUILD)/views_check --extraction $(EXTRACT_STEM)
	tests/cases/views_bad.sh $(FLOW_BUILD)
endef

views: finish gds
	$(view_stages)

# The same views of a finished database already in FLOW_BUILD (final.odb, final.def, final.gds and
# final.v), without the stages that made it, and with its extraction unless that is up to date
views-final:
	$(view_stages)
