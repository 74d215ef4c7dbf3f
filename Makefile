# ============================================================================
# Makefile : synthesis and layout of maritime_cmb
# ============================================================================

THREADS ?= 4
BUILD   ?= build

include flow/settings.mk
include tools/tools.mk
include tools/equiv.mk

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILE  ?= constraints/func.sdc
SDC_HELPER = /opt/signoff/sdc.tcl
SDC_FILES  = $(SDC_FILE) $(sort $(wildcard $(dir $(SDC_FILE))*.tcl)) $(SDC_HELPER)

HASH = python3 scripts/content_hash.py

.PHONY: all synth floorplan pdn place scan_stitch cts route finish gds views handoff \
        counts picture equiv ci \
        check_flow check_flow_bad check_floorplan check_floorplan_bad clean FORCE
.DELETE_ON_ERROR:

all: place

# ----------------------------------------------------------------------------
# Variables for the scripts
# ----------------------------------------------------------------------------

export DESIGN_TOP THREADS SDC_FILE SDC_HELPER RTL_FILES
export TECH_LEF CELL_LEF MACRO_LEFS SLOW_LIBS FAST_LIBS RC_FILE SITE
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER DONT_USE_CELLS
export SYNTH_DONT_USE RESET_PORTS
export CORE_WIDTH CORE_HEIGHT CORE_MARGIN MACRO_HALO NORTH_GAP ENGINE_DROP BANK_GAP
export IO_PLACER_H IO_PLACER_V WEST_PINS EAST_PINS SOUTH_PINS NORTH_PINS
export SCAN_FLOPS SCAN_FROM SCAN_TO SCAN_ENABLE_PORT SCAN_OUT_PORT
export RAIL_WIDTH TM1_WIDTH TM1_PITCH TM1_OFFSET CORE_M5_WIDTH CORE_M5_PITCH
export MACRO_M5_WIDTH MACRO_M5_PITCH MACRO_M5_INSET
export PLACE_DENSITY PLACE_SEED

SYNTH_SETTINGS     = DESIGN_TOP SYNTH_DONT_USE RESET_PORTS
FLOORPLAN_SETTINGS = DESIGN_TOP SITE DONT_USE_CELLS CORE_WIDTH CORE_HEIGHT CORE_MARGIN \
                     MACRO_HALO NORTH_GAP ENGINE_DROP BANK_GAP IO_PLACER_H IO_PLACER_V \
                     WEST_PINS EAST_PINS SOUTH_PINS NORTH_PINS \
                     SCAN_FLOPS SCAN_FROM SCAN_TO SCAN_ENABLE_PORT
PDN_SETTINGS       = RAIL_WIDTH TM1_WIDTH TM1_PITCH TM1_OFFSET CORE_M5_WIDTH CORE_M5_PITCH \
                     MACRO_M5_WIDTH MACRO_M5_PITCH MACRO_M5_INSET
PLACE_SETTINGS     = DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                     PLACE_DENSITY PLACE_SEED

settings_of = $(foreach name,$(1),'$(name)=$($(name))')

LIBRARY_VIEWS = $(SLOW_LIBS) $(FAST_LIBS) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(RC_FILE)
LAYOUT_SCRIPTS = flow/setup.tcl $(PNR_HOOKS) $(SDC_FILES)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_DIR = $(BUILD)/synth
NETLIST   = $(SYNTH_DIR)/$(DESIGN_TOP).v
export SYNTH_DIR NETLIST

$(SYNTH_DIR)/inputs.sha256: FORCE
	@$(HASH) $@ $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) $(SLOW_LIBS) \
	  $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) -- $(call settings_of,$(SYNTH_SETTINGS))

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synthesis: $(SYNTH_DIR)/log.txt"
	@rm -f $@
	@$(SYNTH_RUN) > $(SYNTH_DIR)/log.txt 2>&1 || (tail -20 $(SYNTH_DIR)/log.txt; exit 1)
	@python3 scripts/unit_counts.py $@ $(SLOW_LIBS) > $(SYNTH_DIR)/unit_counts.txt

synth: $(NETLIST)

counts: $(NETLIST)
	@cat $(SYNTH_DIR)/unit_counts.txt

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# stage_rule name, input, further scripts, settings
define stage_rule
$(BUILD)/$(1)/inputs.sha256: FORCE $(2)
	@$$(HASH) $$@ flow/$(1).tcl $(3) $$(LAYOUT_SCRIPTS) $$(LIBRARY_VIEWS) $(2) -- \
	  $$(call settings_of,$$($(4)))

$(BUILD)/$(1)/$$(DESIGN_TOP).def: $(BUILD)/$(1)/inputs.sha256
	@echo "$(1): $(BUILD)/$(1)/log.txt"
	@rm -f $(BUILD)/$(1)/$$(DESIGN_TOP).odb $$@
	@STAGE_IN_DB=$(filter %.odb,$(2)) STAGE_OUT=$(BUILD)/$(1) \
	  $$(PNR_RUN) flow/$(1).tcl > $(BUILD)/$(1)/log.txt 2>&1 || \
	  (tail -30 $(BUILD)/$(1)/log.txt; exit 1)

$(1): $(BUILD)/$(1)/$$(DESIGN_TOP).def
endef

$(eval $(call stage_rule,floorplan,$(NETLIST),flow/scan.tcl,FLOORPLAN_SETTINGS))
$(eval $(call stage_rule,pdn,$(BUILD)/floorplan/$(DESIGN_TOP).odb,,PDN_SETTINGS))
$(eval $(call stage_rule,place,$(BUILD)/pdn/$(DESIGN_TOP).odb,flow/report.tcl,PLACE_SETTINGS))

$(BUILD)/floorplan/$(DESIGN_TOP).odb: $(BUILD)/floorplan/$(DESIGN_TOP).def
$(BUILD)/pdn/$(DESIGN_TOP).odb: $(BUILD)/pdn/$(DESIGN_TOP).def

# ----------------------------------------------------------------------------
# Scan stitching, clock trees, routing and hand-off views
# ----------------------------------------------------------------------------

SHIFT_SDC_FILE  = constraints/shift.sdc
RCX_RULES       = $(PLATFORM_DIR)/rcx_patterns.rules
CELL_GDS        = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
MACRO_GDS       = $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds)
LAYER_MAP       = $(PLATFORM_DIR)/sg13g2.map
GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
VIEW_CORNERS    = slow fast
export SHIFT_SDC_FILE RCX_RULES
MODE_SCRIPTS = flow/modes.tcl flow/layout_report.tcl $(SHIFT_SDC_FILE)

$(eval $(call stage_rule,scan_stitch,$(BUILD)/place/$(DESIGN_TOP).odb,flow/report.tcl,PLACE_SETTINGS))
$(eval $(call stage_rule,cts,$(BUILD)/scan_stitch/$(DESIGN_TOP).odb,flow/report.tcl $(MODE_SCRIPTS),PLACE_SETTINGS))
$(eval $(call stage_rule,route,$(BUILD)/cts/$(DESIGN_TOP).odb,$(MODE_SCRIPTS) $(RCX_RULES),PLACE_SETTINGS))
$(eval $(call stage_rule,finish,$(BUILD)/route/$(DESIGN_TOP).odb,$(RCX_RULES),PLACE_SETTINGS))

$(BUILD)/place/$(DESIGN_TOP).odb: $(BUILD)/place/$(DESIGN_TOP).def
$(BUILD)/scan_stitch/$(DESIGN_TOP).odb: $(BUILD)/scan_stitch/$(DESIGN_TOP).def
$(BUILD)/cts/$(DESIGN_TOP).odb: $(BUILD)/cts/$(DESIGN_TOP).def
$(BUILD)/route/$(DESIGN_TOP).odb: $(BUILD)/route/$(DESIGN_TOP).def

define view_rule
$(BUILD)/finish/$(DESIGN_TOP)_$(1).lib: $(BUILD)/finish/$(DESIGN_TOP).def flow/views.tcl
	@VIEW_CORNER=$(1) FINISH_DIR=$(BUILD)/finish STAGE_IN_DB=$(BUILD)/route/$(DESIGN_TOP).odb \
	  STAGE_OUT=$(BUILD)/finish $$(PNR_RUN) flow/views.tcl > $(BUILD)/finish/views_$(1)_log.txt 2>&1 || \
	  (tail -30 $(BUILD)/finish/views_$(1)_log.txt; exit 1)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rule,$(corner))))

GDS_FILE = $(BUILD)/finish/$(DESIGN_TOP).gds
$(GDS_FILE): $(BUILD)/finish/$(DESIGN_TOP).def flow/gds.py $(CELL_GDS) $(MACRO_GDS) $(LAYER_MAP)
	@DEF_FILE=$< GDS_FILE=$@ CELL_GDS='$(CELL_GDS)' MACRO_GDS='$(MACRO_GDS)' LAYER_MAP=$(LAYER_MAP) \
	  GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' python3 flow/gds.py > $(BUILD)/finish/gds_log.txt 2>&1 || \
	  (tail -20 $(BUILD)/finish/gds_log.txt; exit 1)

gds: $(GDS_FILE)

views: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/finish/$(DESIGN_TOP)_$(corner).lib)

handoff: gds views

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------

PLACED_DEF = $(BUILD)/place/$(DESIGN_TOP).def
FLOW_CASES = $(sort $(wildcard tests/cases/flow_*))
CHECK_LOG  = $(BUILD)/place/check_flow.txt

check_flow: $(PLACED_DEF)
	@CHECK_DEF=$(PLACED_DEF) CHECK_SDC=$(SDC_FILE) CHECK_CHANGES= \
	  $(PNR_RUN) flow/check_flow.tcl > $(CHECK_LOG) 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)  |^Error|passed, ' $(CHECK_LOG); exit $$status

# Each bad case names the check that must refuse it in a line '# expect:'.
# A case in SDC replaces the constraints, any other is applied to the layout.
check_flow_bad: $(PLACED_DEF)
	@test -n "$(FLOW_CASES)" || (echo "no bad cases in tests/cases"; exit 1)
	@mkdir -p $(BUILD)/check_flow_bad
	@for bad in $(FLOW_CASES); do \
	  check=$$(sed -n 's/^# expect: *//p' $$bad); \
	  log=$(BUILD)/check_flow_bad/$$(basename $$bad).txt; \
	  sdc=$(SDC_FILE); changes=$$bad; \
	  case $$bad in *.sdc) sdc=$$bad; changes= ;; esac; \
	  if CHECK_DEF=$(PLACED_DEF) CHECK_SDC=$$sdc CHECK_CHANGES=$$changes \
	      $(PNR_RUN) flow/check_flow.tcl > $$log 2>&1; then \
	    echo "check_flow passed $$bad"; exit 1; \
	  elif [ -z "$$check" ] || ! grep -q "^FAIL  $$check " $$log; then \
	    echo "check_flow did not refuse $$bad on '$$check': $$log"; exit 1; \
	  fi; \
	  echo "check_flow refused $$bad on $$check, as it must"; \
	done

check_floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --settings flow/settings.mk \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

# The bad case must be refused: this target fails if the check passes it.
check_floorplan_bad:
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def \
	  --settings flow/settings.mk --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS); then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	else \
	  echo "check_floorplan refused the bad floorplan, as it must"; \
	fi

# A small picture for the README and a large one for the run record.
picture: $(PLACED_DEF)
	DEF_FILE=$(PLACED_DEF) IMAGE=runs/place.png IMAGE_WIDTH=800 $(PICTURE_RUN) flow/picture.tcl \
	  > $(BUILD)/place/picture_log.txt 2>&1 || (tail -20 $(BUILD)/place/picture_log.txt; exit 1)
	DEF_FILE=$(PLACED_DEF) IMAGE=runs/place_large.png IMAGE_WIDTH=1600 $(PICTURE_RUN) flow/picture.tcl \
	  >> $(BUILD)/place/picture_log.txt 2>&1 || (tail -20 $(BUILD)/place/picture_log.txt; exit 1)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_DIR       = $(BUILD)/equiv
EQUIV_NETLIST   = $(EQUIV_DIR)/$(DESIGN_TOP).v
EQUIV_REF       = $(EQUIV_DIR)/reference.v

$(EQUIV_NETLIST): $(PLACED_DEF) flow/netlist.tcl
	@mkdir -p $(EQUIV_DIR)
	@STAGE_IN_DB=$(BUILD)/place/$(DESIGN_TOP).odb NETLIST_OUT=$@ \
	  $(PNR_RUN) flow/netlist.tcl > $(EQUIV_DIR)/netlist_log.txt 2>&1 || \
	  (tail -20 $(EQUIV_DIR)/netlist_log.txt; exit 1)

$(EQUIV_REF): $(RTL_FILES) design.json
	@mkdir -p $(EQUIV_DIR)
	@$(call EQUIV_REFERENCE,$@,$(EQUIV_DIR)/reference_findings.txt) \
	  > $(EQUIV_DIR)/reference_log.txt 2>&1 || (tail -20 $(EQUIV_DIR)/reference_log.txt; exit 1)

$(EQUIV_DIR)/job.yaml: $(EQUIV_TEMPLATE) FORCE
	@mkdir -p $(EQUIV_DIR)
	@$(call EQUIV_JOB,$@,equiv/reference.v,equiv/$(DESIGN_TOP).v,synth/stages,equiv/report.json,equiv/log.txt)

# The netlist, reference and job lie one folder below the build folder.
equiv: $(NETLIST) $(EQUIV_NETLIST) $(EQUIV_REF) $(EQUIV_DIR)/job.yaml
	@echo "equivalence: $(EQUIV_DIR)/run.txt"
	@($(call EQUIV_RUN,equiv/job.yaml)) > $(EQUIV_DIR)/run.txt 2>&1; status=$$?; \
	  grep -E 'Verdict' $(EQUIV_DIR)/run.txt || tail -5 $(EQUIV_DIR)/run.txt; exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_OUT = $(BUILD)/ci

# Each step stops the target when it fails.
ci:
	signoff lock
	signoff run signoff/$(DESIGN_TOP).toml --only lock,design,bench --out $(CI_OUT)/function \
	  -j $(THREADS)
	$(MAKE) place
	$(MAKE) check_flow
	$(MAKE) equiv
	signoff run signoff/$(DESIGN_TOP).toml --early $(PLACED_DEF) --out $(CI_OUT)/early \
	  -j $(THREADS)
	$(MAKE) check_floorplan
	$(MAKE) check_flow_bad
	$(MAKE) check_floorplan_bad

clean:
	rm -rf $(SYNTH_DIR) $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/place $(EQUIV_DIR) \
	  $(BUILD)/scan_stitch $(BUILD)/cts $(BUILD)/route $(BUILD)/finish \
	  $(BUILD)/check_flow_bad
