# Flow stages

FLOW_BUILD ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
LANES ?=
YOSYS ?= yosys
OPENROAD ?= openroad

export FLOW_BUILD
ifneq ($(LANES),)
export LANES
endif

FLOW_COMMON := flow/common.tcl
FLOW_SDC := constraints/dvdec_func.sdc constraints/dvdec_shift.sdc

# What a stage's result depends on outside the repository: the tools' versions, the kit's files
# that the stages read, the thread counts, since the placer, the repairs and the router give
# another result at another count, and the stages' settings from the environment. Worked out once
# a make run.
KIT_DIR = $(PDK_ROOT)/ihp-sg13g2
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_KIT_FILES = $(sort $(wildcard $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lib/sg13g2_stdcell_*.lib $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/config.mk \
  $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map \
  $(KIT_DIR)/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x*_c2_bm_bist.lef \
  $(KIT_DIR)/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x*_c2_bm_bist_*.lib \
  $(KIT_DIR)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $(KIT_DIR)/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules))
flow_stamp_now = $(shell { $(OPENROAD) -version; $(YOSYS) -V; $(KLAYOUT) -v; } 2>&1 | tr -s ' \n' ' '; \
  cat $(FLOW_KIT_FILES) | sha256sum | cut -c1-16)
FLOW_STAMP = $(eval FLOW_STAMP := $(flow_stamp_now))$(FLOW_STAMP)
flow_threads = STAGE_THREADS=$(STAGE_THREADS) ROUTE_THREADS=$(ROUTE_THREADS) VIEW_THREADS=$(VIEW_THREADS) \
  PLACE_DENSITY=$(PLACE_DENSITY) CTS_REPAIR_TNS=$(CTS_REPAIR_TNS)

# Run a stage unless its inputs hash as they did at its last good run
# Content hashes, not dates, decide, because the checkout is laid anew while build/ is kept. The
# tools, kit and thread counts join the hash, and the stage's log begins with them.
# $(1) stage, $(2) input files, $(3) command, $(4) result
define flow_stage
	@mkdir -p $(FLOW_BUILD)
	@hash=$$( { echo "$(2) LANES=$(LANES) $(flow_threads) $(FLOW_STAMP)"; cat $(2); } | sha256sum | cut -c1-64 ); \
	if [ -f $(4) ] && [ -f $(FLOW_BUILD)/$(1).hash ] && [ "$$(cat $(FLOW_BUILD)/$(1).hash)" = "$$hash" ]; then \
	  echo "$(1): up to date"; \
	else \
	  echo "$(1): running"; \
	  rm -f $(FLOW_BUILD)/$(1).hash; \
	  start=$$(date +%s); \
	  echo "$(flow_threads) $(FLOW_STAMP)" > $(FLOW_BUILD)/$(1).log; \
	  if ! $(3) >> $(FLOW_BUILD)/$(1).log 2>&1; then \
	    tail -n 30 $(FLOW_BUILD)/$(1).log; \
	    echo "$(1): failed, see $(FLOW_BUILD)/$(1).log"; \
	    exit 1; \
	  fi; \
	  echo "$$hash" > $(FLOW_BUILD)/$(1).hash; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  if [ -f $(FLOW_BUILD)/$(1).rpt ]; then cat $(FLOW_BUILD)/$(1).rpt; fi; \
	fi
endef

.PHONY: synth floorplan pdn place repair dplace floorplan-check layout-image ir

synth:
	$(call flow_stage,synth,flow/synth.tcl flow/abc_delay.script $(FLOW_COMMON) $(RTL_FILES),TMPDIR=/tmp RTL_FILES="$(RTL_FILES)" $(YOSYS) -c flow/synth.tcl,$(FLOW_BUILD)/synth.v)

floorplan: synth
	$(call flow_stage,floorplan,flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_SDC) $(wildcard flow/hooks/scan_replace.tcl) $(FLOW_BUILD)/synth.v,$(OPENROAD) -exit flow/floorplan.tcl,$(FLOW_BUILD)/floorplan.odb)

pdn: floorplan
	$(call flow_stage,pdn,flow/pdn.tcl $(FLOW_COMMON) $(FLOW_BUILD)/floorplan.odb,$(OPENROAD) -exit flow/pdn.tcl,$(FLOW_BUILD)/pdn.odb)

place: pdn
	$(call flow_stage,place,flow/place.tcl $(FLOW_COMMON) $(FLOW_SDC) $(wildcard flow/hooks/scan_stitch.tcl) $(FLOW_BUILD)/pdn.odb,$(OPENROAD) -exit flow/place.tcl,$(FLOW_BUILD)/place.odb)

repair: place
	$(call flow_stage,repair,flow/repair.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_BUILD)/place.odb,$(OPENROAD) -exit flow/repair.tcl,$(FLOW_BUILD)/repair.odb)

dplace: repair
	$(call flow_stage,detail_place,flow/detail_place.tcl flow/backend.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_BUILD)/repair.odb,$(OPENROAD) -exit flow/detail_place.tcl,$(FLOW_BUILD)/detail_place.odb)

floorplan-check: dplace
	FLOORPLAN_DB=$(FLOW_BUILD)/floorplan.odb $(OPENROAD) -exit scripts/check_floorplan.tcl
	OPENROAD=$(OPENROAD) tests/cases/floorplan_bad.sh $(FLOW_BUILD)/detail_place.odb $(FLOW_BUILD)/floorplan_bad
	FLOORPLAN_DB=$(FLOW_BUILD)/detail_place.odb $(OPENROAD) -exit scripts/check_floorplan.tcl

layout-image: dplace
	$(OPENROAD) -python -no_init -exit flow/layout_image.py

ir: dplace
	$(OPENROAD) -exit flow/ir_drop.tcl
