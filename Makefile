# ============================================================================
# Makefile : synthesis and layout of maritime_cmb
# ============================================================================

THREADS ?= 4
BUILD   ?= build

include flow/settings.mk
include tools/tools.mk

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILE  ?= constraints/func.sdc
SDC_HELPER = /opt/signoff/sdc.tcl
SDC_FILES  = $(SDC_FILE) $(sort $(wildcard $(dir $(SDC_FILE))*.tcl)) $(SDC_HELPER)

HASH = python3 scripts/content_hash.py

.PHONY: all synth floorplan pdn place cts route finish counts picture \
        check_floorplan check_floorplan_bad clean FORCE
.DELETE_ON_ERROR:

all: place

# ----------------------------------------------------------------------------
# Variables for the scripts
# ----------------------------------------------------------------------------

export DESIGN_TOP THREADS SDC_FILE SDC_HELPER RTL_FILES
export TECH_LEF CELL_LEF MACRO_LEFS SLOW_LIBS FAST_LIBS RC_FILE SITE
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER DONT_USE_CELLS
export SYNTH_DONT_USE RESET_PORTS
export CORE_WIDTH CORE_HEIGHT CORE_MARGIN MACRO_HALO NORTH_GAP ENGINE2_DROP BANK_GAP
export IO_PLACER_H IO_PLACER_V WEST_PINS EAST_PINS SOUTH_PINS NORTH_PINS
export SCAN_FLOPS SCAN_FROM SCAN_TO SCAN_ENABLE_PORT
export RAIL_WIDTH TM1_WIDTH TM1_PITCH TM1_OFFSET
export MACRO_M5_WIDTH MACRO_M5_PITCH MACRO_M5_INSET
export PLACE_DENSITY PLACE_SEED

SYNTH_SETTINGS     = DESIGN_TOP SYNTH_DONT_USE RESET_PORTS
FLOORPLAN_SETTINGS = DESIGN_TOP SITE DONT_USE_CELLS CORE_WIDTH CORE_HEIGHT CORE_MARGIN \
                     MACRO_HALO NORTH_GAP ENGINE2_DROP BANK_GAP IO_PLACER_H IO_PLACER_V \
                     WEST_PINS EAST_PINS SOUTH_PINS NORTH_PINS \
                     SCAN_FLOPS SCAN_FROM SCAN_TO SCAN_ENABLE_PORT
PDN_SETTINGS       = RAIL_WIDTH TM1_WIDTH TM1_PITCH TM1_OFFSET \
                     MACRO_M5_WIDTH MACRO_M5_PITCH MACRO_M5_INSET
PLACE_SETTINGS     = DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                     PLACE_DENSITY PLACE_SEED

settings_of = $(foreach name,$(1),'$(name)=$($(name))')

LIBRARY_VIEWS = $(SLOW_LIBS) $(FAST_LIBS) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(RC_FILE)
LAYOUT_SCRIPTS = flow/setup.tcl $(SDC_FILES)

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

cts route finish:
	@echo "$@: not in the flow yet"

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------

PLACED_DEF = $(BUILD)/place/$(DESIGN_TOP).def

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

picture: $(PLACED_DEF)
	DEF_FILE=$(PLACED_DEF) IMAGE=runs/place.png $(PICTURE_RUN) flow/picture.tcl \
	  > $(BUILD)/place/picture_log.txt 2>&1 || (tail -20 $(BUILD)/place/picture_log.txt; exit 1)

clean:
	rm -rf $(SYNTH_DIR) $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/place
