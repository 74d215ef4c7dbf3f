# ============================================================================
# Makefile : synthesis and layout of maritime_cmb
# ============================================================================

THREADS  ?= 4
BUILD    ?= build
# The layout settings of the level; the derivative's file includes this one.
SETTINGS ?= flow/settings.mk

include $(SETTINGS)
include tools/tools.mk
include tools/equiv.mk
include tools/sim.mk

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILE  ?= constraints/func.sdc
SDC_HELPER = /opt/signoff/sdc.tcl
SDC_FILES  = $(SDC_FILE) $(sort $(wildcard $(dir $(SDC_FILE))*.sdc $(dir $(SDC_FILE))*.tcl)) $(SDC_HELPER)
# The level's sign-off configuration and the functional periods that its
# constraints read.
LEVEL        ?= $(DESIGN_TOP)
PERIODS_FILE ?= constraints/periods.tcl
MAIN_PERIOD  := $(shell sed -n 's/^set main_period  *\([0-9.]*\) *$$/\1/p' $(PERIODS_FILE))

HASH = python3 scripts/content_hash.py

.PHONY: all synth floorplan pdn place spares scan_stitch cts route finish gds views handoff \
        counts picture equiv ci signoff \
        check_flow check_flow_bad check_floorplan check_floorplan_bad check_floorplan_routed \
        scan_shift scan_shift_bad reset_state reset_state_bad clock_report clock_report_bad \
        crossing_report crossing_report_bad clean FORCE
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
export PLACE_DENSITY PLACE_SEED NORTH_ENGINES MEMORY_AIMS MEMORY_LEADS ROUTE_SETUP_MARGIN PIN_PLACES
export SPARE_GRID

SYNTH_SETTINGS     = DESIGN_TOP SYNTH_DONT_USE RESET_PORTS
FLOORPLAN_SETTINGS = DESIGN_TOP SITE DONT_USE_CELLS CORE_WIDTH CORE_HEIGHT CORE_MARGIN \
                     MACRO_HALO NORTH_GAP ENGINE_DROP NORTH_ENGINES BANK_GAP IO_PLACER_H IO_PLACER_V \
                     WEST_PINS EAST_PINS SOUTH_PINS NORTH_PINS \
                     SCAN_FLOPS SCAN_FROM SCAN_TO SCAN_ENABLE_PORT PIN_PLACES
PDN_SETTINGS       = RAIL_WIDTH TM1_WIDTH TM1_PITCH TM1_OFFSET CORE_M5_WIDTH CORE_M5_PITCH \
                     MACRO_M5_WIDTH MACRO_M5_PITCH MACRO_M5_INSET
PLACE_SETTINGS     = DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                     PLACE_DENSITY PLACE_SEED
SPARE_SETTINGS     = $(PLACE_SETTINGS) MACRO_HALO SPARE_GRID
TREE_SETTINGS      = $(PLACE_SETTINGS) MEMORY_AIMS ROUTE_SETUP_MARGIN
ECO_STAGE_SETTINGS = $(TREE_SETTINGS) MEMORY_LEADS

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

$(eval $(call stage_rule,floorplan,$(NETLIST),flow/scan.tcl $(PIN_PLACES),FLOORPLAN_SETTINGS))
$(eval $(call stage_rule,pdn,$(BUILD)/floorplan/$(DESIGN_TOP).odb,,PDN_SETTINGS))
$(eval $(call stage_rule,place,$(BUILD)/pdn/$(DESIGN_TOP).odb,flow/report.tcl,PLACE_SETTINGS))

$(BUILD)/floorplan/$(DESIGN_TOP).odb: $(BUILD)/floorplan/$(DESIGN_TOP).def
$(BUILD)/pdn/$(DESIGN_TOP).odb: $(BUILD)/pdn/$(DESIGN_TOP).def

# ----------------------------------------------------------------------------
# Scan stitching, clock trees, routing and hand-off views
# ----------------------------------------------------------------------------

SHIFT_SDC_FILE  = constraints/shift.sdc
# The stage that the finish takes: the routed layout, or a level's closure
# ECO on it.
FINISH_FROM    ?= route
RCX_RULES       = $(PLATFORM_DIR)/rcx_patterns.rules
CELL_GDS        = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
MACRO_GDS       = $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds)
LAYER_MAP       = $(PLATFORM_DIR)/sg13g2.map
GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
VIEW_CORNERS    = slow fast
export SHIFT_SDC_FILE RCX_RULES
MODE_SCRIPTS = flow/modes.tcl flow/layout_report.tcl $(SHIFT_SDC_FILE)

# A level with spare cells creates them between placement and stitching.
STITCH_FROM ?= place
$(eval $(call stage_rule,spares,$(BUILD)/place/$(DESIGN_TOP).odb,flow/report.tcl,SPARE_SETTINGS))
$(eval $(call stage_rule,scan_stitch,$(BUILD)/$(STITCH_FROM)/$(DESIGN_TOP).odb,flow/report.tcl,PLACE_SETTINGS))
$(eval $(call stage_rule,cts,$(BUILD)/scan_stitch/$(DESIGN_TOP).odb,flow/report.tcl $(MODE_SCRIPTS),TREE_SETTINGS))
$(eval $(call stage_rule,route,$(BUILD)/cts/$(DESIGN_TOP).odb,$(MODE_SCRIPTS) $(RCX_RULES),TREE_SETTINGS))
$(eval $(call stage_rule,route_eco,$(BUILD)/route/$(DESIGN_TOP).odb,$(MODE_SCRIPTS) $(RCX_RULES),ECO_STAGE_SETTINGS))
$(eval $(call stage_rule,finish,$(BUILD)/$(FINISH_FROM)/$(DESIGN_TOP).odb,$(RCX_RULES),TREE_SETTINGS))

$(BUILD)/place/$(DESIGN_TOP).odb: $(BUILD)/place/$(DESIGN_TOP).def
$(BUILD)/spares/$(DESIGN_TOP).odb: $(BUILD)/spares/$(DESIGN_TOP).def
$(BUILD)/scan_stitch/$(DESIGN_TOP).odb: $(BUILD)/scan_stitch/$(DESIGN_TOP).def
$(BUILD)/cts/$(DESIGN_TOP).odb: $(BUILD)/cts/$(DESIGN_TOP).def
$(BUILD)/route/$(DESIGN_TOP).odb: $(BUILD)/route/$(DESIGN_TOP).def
$(BUILD)/route_eco/$(DESIGN_TOP).odb: $(BUILD)/route_eco/$(DESIGN_TOP).def

# A metal-only ECO on spare cells: spares rewired on a base's routed
# database (SPARE_ECO_BASE), the changed nets routed alone in a session from
# the patched DEF, their wiring spliced into it, and the result read back
# and timed.
SPARE_ECO_DIR     = $(BUILD)/spare_eco
SPARE_ECO_SCRIPTS = flow/spare_eco.tcl flow/spare_eco_route.tcl flow/spare_eco_check.tcl scripts/splice_routes.py

$(SPARE_ECO_DIR)/inputs.sha256: FORCE $(SPARE_ECO_BASE)
	@test -n "$(SPARE_ECO_BASE)" || (echo "spare_eco: no base database (SPARE_ECO_BASE)"; exit 1)
	@mkdir -p $(SPARE_ECO_DIR)
	@$(HASH) $@ $(SPARE_ECO_SCRIPTS) $(LAYOUT_SCRIPTS) $(MODE_SCRIPTS) $(LIBRARY_VIEWS) $(RCX_RULES) \
	  $(SPARE_ECO_BASE) -- $(call settings_of,$(PLACE_SETTINGS))

# A spare pin that the base's wiring shuts in has no access point for the
# router. Such a spare is passed over and the spares are chosen again, at
# most SPARE_ECO_TRIES times; passed_over.txt lists them.
SPARE_ECO_TRIES = 6

$(SPARE_ECO_DIR)/$(DESIGN_TOP).def: $(SPARE_ECO_DIR)/inputs.sha256
	@echo "spare eco: $(SPARE_ECO_DIR)/log.txt"
	@rm -f $(SPARE_ECO_DIR)/$(DESIGN_TOP).odb $@ $(SPARE_ECO_DIR)/route_try*.txt
	@: > $(SPARE_ECO_DIR)/passed_over.txt
	@( try=1; while :; do \
	    echo "spare eco: try $$try"; \
	    SPARE_ECO_EXCLUDE=$(SPARE_ECO_DIR)/passed_over.txt STAGE_IN_DB=$(SPARE_ECO_BASE) \
	      STAGE_OUT=$(SPARE_ECO_DIR) $(PNR_RUN) flow/spare_eco.tcl || exit 1; \
	    route_log=$(SPARE_ECO_DIR)/route_try$$try.txt; \
	    if ECO_DEF=$(SPARE_ECO_DIR)/$(DESIGN_TOP)_patched.def ECO_NETS=$(SPARE_ECO_DIR)/changed_nets.txt \
	        STAGE_IN_DB= STAGE_OUT=$(SPARE_ECO_DIR) $(PNR_RUN) flow/spare_eco_route.tcl > $$route_log 2>&1; then \
	      cat $$route_log; break; \
	    fi; \
	    cat $$route_log; \
	    shut=$$(sed -n 's/^\[ERROR DRT-0073\] No access point for \(spare_[^/ ]*\)\/.*/\1/p' $$route_log | sort -u); \
	    if [ -z "$$shut" ] || [ $$try -ge $(SPARE_ECO_TRIES) ]; then exit 1; fi; \
	    echo "spare eco: passing over $$shut"; echo "$$shut" >> $(SPARE_ECO_DIR)/passed_over.txt; \
	    try=$$((try + 1)); \
	  done && \
	  python3 scripts/splice_routes.py --into $(SPARE_ECO_DIR)/$(DESIGN_TOP)_patched.def \
	    --routes $(SPARE_ECO_DIR)/$(DESIGN_TOP)_routes.def --nets $(SPARE_ECO_DIR)/changed_nets.txt \
	    --out $(SPARE_ECO_DIR)/$(DESIGN_TOP)_spliced.def && \
	  ECO_DEF=$(SPARE_ECO_DIR)/$(DESIGN_TOP)_spliced.def STAGE_IN_DB= STAGE_OUT=$(SPARE_ECO_DIR) \
	    $(PNR_RUN) flow/spare_eco_check.tcl ) > $(SPARE_ECO_DIR)/log.txt 2>&1 || \
	  (tail -30 $(SPARE_ECO_DIR)/log.txt; exit 1)

$(SPARE_ECO_DIR)/$(DESIGN_TOP).odb: $(SPARE_ECO_DIR)/$(DESIGN_TOP).def

spare_eco: $(SPARE_ECO_DIR)/$(DESIGN_TOP).def

# Hand-off constraints, one session for each mode. The func session also
# writes the constraints of the timing views.
HANDOFF_MODES  = func shift
HANDOFF_SDC    = $(foreach mode,$(HANDOFF_MODES),$(BUILD)/finish/$(DESIGN_TOP)_$(mode).sdc)
MODE_SDC_func  = $(SDC_FILE)
MODE_SDC_shift = $(SHIFT_SDC_FILE)

# handoff_sdc_rule mode, further files that the session writes
define handoff_sdc_rule
$(BUILD)/finish/$(DESIGN_TOP)_$(1).sdc $(2) &: $(BUILD)/finish/$(DESIGN_TOP).def flow/handoff_sdc.tcl \
    $(SDC_FILES) $(SHIFT_SDC_FILE) $(wildcard $(dir $(SHIFT_SDC_FILE))*.tcl)
	@HANDOFF_MODE=$(1) MODE_SDC=$(MODE_SDC_$(1)) FINISH_DIR=$(BUILD)/finish \
	  STAGE_IN_DB=$(BUILD)/$(FINISH_FROM)/$(DESIGN_TOP).odb $$(PNR_RUN) flow/handoff_sdc.tcl \
	  > $(BUILD)/finish/sdc_$(1)_log.txt 2>&1 || (tail -30 $(BUILD)/finish/sdc_$(1)_log.txt; exit 1)
endef
$(eval $(call handoff_sdc_rule,func,$(BUILD)/finish/$(DESIGN_TOP)_views.sdc))
$(eval $(call handoff_sdc_rule,shift,))

define view_rule
$(BUILD)/finish/$(DESIGN_TOP)_$(1).lib: $(BUILD)/finish/$(DESIGN_TOP)_views.sdc flow/views.tcl
	@VIEW_CORNER=$(1) FINISH_DIR=$(BUILD)/finish STAGE_IN_DB=$(BUILD)/$(FINISH_FROM)/$(DESIGN_TOP).odb \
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

handoff: gds views $(HANDOFF_SDC)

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

# The placed layout is checked once its scan chains are stitched.
STITCHED_DEF = $(BUILD)/scan_stitch/$(DESIGN_TOP).def
SCAN_CHAIN_CASES = $(sort $(wildcard tests/cases/scan_chain_*.def))

check_floorplan: $(STITCHED_DEF)
	python3 scripts/check_floorplan.py --def $(STITCHED_DEF) --settings $(SETTINGS) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

# The bad cases must be refused: this target fails if the check passes one.
# The bad floorplan has no nets, so its chains are left out. Each scan chain
# case names the item that must refuse it in a line '# expect:'.
check_floorplan_bad:
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --no-chains \
	  --settings $(SETTINGS) --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS); then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	else \
	  echo "check_floorplan refused the bad floorplan, as it must"; \
	fi
	@test -n "$(SCAN_CHAIN_CASES)" || (echo "no scan chain cases in tests/cases"; exit 1)
	@for bad in $(SCAN_CHAIN_CASES); do \
	  check=$$(sed -n 's/^# expect: *//p' $$bad); \
	  result=$$(python3 scripts/check_floorplan.py --def $$bad --settings $(SETTINGS) \
	    --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)); status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    echo "check_floorplan passed $$bad"; exit 1; \
	  elif [ -z "$$check" ] || ! echo "$$result" | grep -q "^FAIL  $$check "; then \
	    echo "check_floorplan did not refuse $$bad on '$$check'"; echo "$$result" | tail -6; exit 1; \
	  fi; \
	  echo "$$result" | grep "^FAIL  $$check "; \
	  echo "check_floorplan refused $$bad on $$check, as it must"; \
	done

# A small picture for the README and a large one for the run record.
PICTURE_DIR ?= runs

picture: $(PLACED_DEF)
	DEF_FILE=$(PLACED_DEF) IMAGE=$(PICTURE_DIR)/place.png IMAGE_WIDTH=800 $(PICTURE_RUN) flow/picture.tcl \
	  > $(BUILD)/place/picture_log.txt 2>&1 || (tail -20 $(BUILD)/place/picture_log.txt; exit 1)
	DEF_FILE=$(PLACED_DEF) IMAGE=$(PICTURE_DIR)/place_large.png IMAGE_WIDTH=1600 $(PICTURE_RUN) flow/picture.tcl \
	  >> $(BUILD)/place/picture_log.txt 2>&1 || (tail -20 $(BUILD)/place/picture_log.txt; exit 1)

ROUTED_DEF = $(BUILD)/finish/$(DESIGN_TOP).def

picture_routed: $(ROUTED_DEF)
	DEF_FILE=$(ROUTED_DEF) IMAGE=$(PICTURE_DIR)/route.png IMAGE_WIDTH=800 $(PICTURE_RUN) flow/picture.tcl \
	  > $(BUILD)/finish/picture_log.txt 2>&1 || (tail -20 $(BUILD)/finish/picture_log.txt; exit 1)

# Marked pictures of the routed layout: the spare clusters of the spare base
# (make sp_spare_picture), and an ECO's changed nets and used spares, whole
# and around the change (make spe_eco_nets_picture). Each marked picture
# shows exactly its area, the die read from the layout or the detail area.
# A listed cluster, net or spare that the layout lacks fails the target, and
# so does a cluster whose table point lies outside its cells. The targets
# build no stage. The cluster table is the spare report's.
.PHONY: spare_picture eco_nets_picture

MARK_WORK      ?= $(BUILD)/pictures
MARK_LOG        = $(MARK_WORK)/log.txt
MARK_DIM       ?= 0.5
ECO_NET_LIST   ?= $(BUILD)/spare_eco/changed_nets.txt
ECO_SPARE_LIST ?= $(BUILD)/spare_eco/used_spares.txt
ECO_LIST_DB    ?= $(BUILD)/spare_eco/$(DESIGN_TOP).odb
FINISH_DIGEST   = $(BUILD)/finish/inputs.sha256
# Further nets to draw, by DEF name
ECO_EXTRA_NETS ?=
ECO_NETS_AREA  ?= 1380 890 1890 1320

# die_area_of layout
die_area_of = awk '/^UNITS DISTANCE MICRONS/ { units = $$4 } /^DIEAREA/ { if (units) \
  printf "%.3f %.3f %.3f %.3f", $$3 / units, $$4 / units, $$7 / units, $$8 / units; exit }' $(1)

# inputs_present target, files
inputs_present = for input in $(2); do \
  test -f $$input || { echo "$(1): no $$input"; exit 1; }; done

# The ECO's lists come with its database, and the layout must be finished
# from that database, whose SHA-256 the finish's input digest holds. Dates
# do not tell: a stage run again to the same database leaves the finish as
# it was.
# finished_from target, database
finished_from = digest=$$(sha256sum < $(2) | cut -d ' ' -f 1) && \
  grep -q "^$$digest  $(2)$$" $(FINISH_DIGEST) || \
  { echo "$(1): $(ROUTED_DEF) is not finished from $(2)"; exit 1; }

# The picture is made and marked in MARK_WORK, so that a refused mark leaves
# no unmarked picture in PICTURE_DIR.
# marked_picture_run image, width, area, marks
marked_picture_run = rm -f $(MARK_WORK)/$(1) && \
  { DEF_FILE=$(ROUTED_DEF) IMAGE=$(MARK_WORK)/$(1) IMAGE_WIDTH=$(2) IMAGE_AREA="$(3)" \
    $(PICTURE_RUN) flow/picture.tcl >> $(MARK_LOG) 2>&1 || { tail -20 $(MARK_LOG); exit 1; }; } && \
  $(PYTHON_EXE) scripts/mark_layout.py --image $(MARK_WORK)/$(1) --area $(3) --def $(ROUTED_DEF) \
    --lef $(CELL_LEF) $(MACRO_LEFS) --dim $(MARK_DIM) $(4) && \
  mv $(MARK_WORK)/$(1) $(PICTURE_DIR)/$(1)

spare_picture:
	@$(call inputs_present,$@,$(ROUTED_DEF) $(SPARE_CLUSTERS))
	@mkdir -p $(MARK_WORK) $(PICTURE_DIR) && rm -f $(MARK_LOG)
	@DEF_FILE=$(ROUTED_DEF) IMAGE=$(PICTURE_DIR)/route.png IMAGE_WIDTH=800 $(PICTURE_RUN) flow/picture.tcl \
	  >> $(MARK_LOG) 2>&1 || { tail -20 $(MARK_LOG); exit 1; }
	@area=$$($(call die_area_of,$(ROUTED_DEF))); \
	test -n "$$area" || { echo "$@: no DIEAREA in $(ROUTED_DEF)"; exit 1; }; \
	$(call marked_picture_run,spares.png,1600,$$area,--clusters $(SPARE_CLUSTERS))

ECO_NET_MARKS = --nets $(ECO_NET_LIST) $(foreach net,$(ECO_EXTRA_NETS),--net '$(net)') --spares $(ECO_SPARE_LIST)

eco_nets_picture:
	@$(call inputs_present,$@,$(ROUTED_DEF) $(FINISH_DIGEST) $(ECO_LIST_DB) $(ECO_NET_LIST) $(ECO_SPARE_LIST))
	@$(call finished_from,$@,$(ECO_LIST_DB))
	@mkdir -p $(MARK_WORK) $(PICTURE_DIR) && rm -f $(MARK_LOG)
	@area=$$($(call die_area_of,$(ROUTED_DEF))); \
	test -n "$$area" || { echo "$@: no DIEAREA in $(ROUTED_DEF)"; exit 1; }; \
	$(call marked_picture_run,eco_nets.png,800,$$area,$(ECO_NET_MARKS)) && \
	$(call marked_picture_run,eco_detail.png,1600,$(ECO_NETS_AREA),$(ECO_NET_MARKS))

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
# Own checks of the routed block
# ----------------------------------------------------------------------------

# The inputs default to the flow's own stages. Point ROUTED_DIR and
# STITCH_DIR at another build to check that one, with OWN_DIR apart.
OWN_DIR        ?= $(BUILD)/own
ROUTED_DIR     ?= $(BUILD)/finish
STITCH_DIR     ?= $(BUILD)/scan_stitch
ROUTED_NETLIST  = $(ROUTED_DIR)/$(DESIGN_TOP).v
ROUTED_DEF      = $(ROUTED_DIR)/$(DESIGN_TOP).def
ROUTED_SPEF     = $(ROUTED_DIR)/$(DESIGN_TOP).spef
STITCH_REPORT   = $(STITCH_DIR)/scan_chains.txt

CELL_MODEL_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
GATE_MODELS     = $(CELL_MODEL_DIR)/sg13g2_udp.v $(CELL_MODEL_DIR)/sg13g2_stdcell.v \
                  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                  $(foreach m,$(MACROS),$(SRAM_DIR)/verilog/$(m).v)

# The gate-level benches; the derivative's are in its patched copy.
TB_DIR         ?= tb

SCAN_BAD_CASE  ?= tests/cases/scan_shift_bad.v
RESET_BAD_CASE ?= tests/cases/reset_state_bad.v
CLOCK_BAD_CASE ?= tests/cases/clock_late_leaf.tcl
CROSS_BAD_CASE ?= tests/cases/crossing_unexplained.sdc

# A committed crossing report of another release, whose slacks the crossing
# report then lists beside its own.
CROSSING_BESIDE ?=

# The insertion window binds at the slow corner, where the neighbouring
# blocks' port registers are matched. The fast corner's figures are listed.
CLOCK_WINDOW_CORNERS = slow
export CLOCK_WINDOW_CORNERS

# The four-state run takes the synthesized netlist until a routed one exists.
RESET_NETLIST   = $(firstword $(wildcard $(ROUTED_NETLIST)) $(NETLIST))
RESET_KIND      = $(if $(wildcard $(ROUTED_NETLIST)),routed,synthesized)

# scan_shift_run netlist, stitch report or none, folder
scan_shift_run = rm -rf $(3) && mkdir -p $(3) && \
  python3 scripts/scan_chains.py --netlist $(1) --models $(GATE_MODELS) \
    $(if $(2),--stitch-report $(2)) --table $(3)/chains.txt --arguments $(3)/chains.f \
    > $(3)/trace.txt 2>&1 && \
  printf '%s\n' $(GATE_MODELS) $(1) $(TB_DIR)/scan/tb_scan_shift.sv > $(3)/files.f && \
  $(call sim_gate,$(3)/files.f,tb_scan_shift,1,$(3)/chains.f) > $(3)/sim.txt 2>&1 && \
  grep -q '^SCAN PASS' $(3)/sim.txt

# reset_state_run netlist, folder
reset_state_run = rm -rf $(2) && mkdir -p $(2) && \
  printf '%s\n' $(GATE_MODELS) $(1) $(TB_DIR)/gate/tb_reset_state.sv > $(2)/files.f && \
  $(call sim_gate,$(2)/files.f,tb_reset_state,1,) > $(2)/sim.txt 2>&1 && \
  grep -q '^RESET STATE PASS' $(2)/sim.txt

# clock_report_run corner, folder, changes
clock_report_run = CLOCK_CORNER=$(1) CLOCK_OUT=$(2)/$(1).txt CLOCK_DEF=$(ROUTED_DEF) \
  CLOCK_SPEF=$(ROUTED_SPEF) CLOCK_SDC=$(SDC_FILE) CLOCK_CHANGES=$(3) \
  $(PNR_RUN) scripts/clock_report.tcl > $(2)/$(1)_log.txt 2>&1

# A generated clock's latency mixes the corners loaded in one timing
# session, so each corner is timed in a session of its own and the join
# writes the one report and judges it.
CROSSING_CORNERS = slow fast

# crossing_report_run constraints, folder, options of the join
crossing_report_run = ( status=0; \
  for corner in $(CROSSING_CORNERS); do \
    rm -f $(2)/$$corner.json; \
    CROSSING_CORNER=$$corner CROSSING_OUT=$(2)/$$corner.json CROSSING_DEF=$(ROUTED_DEF) \
      CROSSING_SPEF=$(ROUTED_SPEF) CROSSING_SDC=$(1) \
      $(PNR_RUN) scripts/crossing_report.tcl > $(2)/$${corner}_log.txt 2>&1 || status=1; \
  done; \
  python3 scripts/crossing_join.py --out $(2)/crossing_report.txt $(3) \
    $(foreach corner,$(CROSSING_CORNERS),$(2)/$(corner).json) > $(2)/join_log.txt 2>&1 || status=1; \
  exit $$status )

scan_shift: $(ROUTED_DEF)
	@$(call scan_shift_run,$(ROUTED_NETLIST),$(STITCH_REPORT),$(OWN_DIR)/scan); status=$$?; \
	  cat $(OWN_DIR)/scan/trace.txt; tail -12 $(OWN_DIR)/scan/sim.txt 2>/dev/null; exit $$status

# The bad case is a short netlist whose chains trace, so the flush must fail.
scan_shift_bad:
	@if $(call scan_shift_run,$(SCAN_BAD_CASE),,$(OWN_DIR)/scan_bad); then \
	  echo "scan_shift passed $(SCAN_BAD_CASE)"; exit 1; \
	elif ! grep -q 'SCAN FAIL' $(OWN_DIR)/scan_bad/sim.txt 2>/dev/null; then \
	  echo "scan_shift did not refuse $(SCAN_BAD_CASE) in the flush: $(OWN_DIR)/scan_bad"; exit 1; \
	fi; \
	grep -E 'SCAN FAIL' $(OWN_DIR)/scan_bad/sim.txt; \
	echo "scan_shift refused $(SCAN_BAD_CASE), as it must"

reset_state:
	@test -n "$(RESET_NETLIST)" -a -f "$(RESET_NETLIST)" || (echo "reset_state: no netlist"; exit 1)
	@echo "reset_state: $(RESET_KIND) netlist $(RESET_NETLIST)"
	@$(call reset_state_run,$(RESET_NETLIST),$(OWN_DIR)/reset); status=$$?; \
	  echo "$(RESET_KIND) netlist $(RESET_NETLIST)" > $(OWN_DIR)/reset/netlist.txt; \
	  tail -10 $(OWN_DIR)/reset/sim.txt; exit $$status

reset_state_bad:
	@if $(call reset_state_run,$(RESET_BAD_CASE),$(OWN_DIR)/reset_bad); then \
	  echo "reset_state passed $(RESET_BAD_CASE)"; exit 1; \
	elif ! grep -q 'RESET STATE FAIL' $(OWN_DIR)/reset_bad/sim.txt 2>/dev/null; then \
	  echo "reset_state did not refuse $(RESET_BAD_CASE) on its outputs: $(OWN_DIR)/reset_bad"; exit 1; \
	fi; \
	grep -E 'RESET STATE FAIL' $(OWN_DIR)/reset_bad/sim.txt; \
	echo "reset_state refused $(RESET_BAD_CASE), as it must"

# One session for each corner.
clock_report: $(ROUTED_DEF)
	@mkdir -p $(OWN_DIR)/clock
	@status=0; \
	for corner in slow fast; do \
	  rm -f $(OWN_DIR)/clock/$$corner.txt; \
	  $(call clock_report_run,$${corner},$(OWN_DIR)/clock,) || status=1; \
	  if [ -s $(OWN_DIR)/clock/$$corner.txt ]; then \
	    grep -E '^(PASS|FAIL|note) |passed, ' $(OWN_DIR)/clock/$$corner.txt; \
	  else \
	    tail -5 $(OWN_DIR)/clock/$${corner}_log.txt; status=1; \
	  fi; \
	done; \
	cat $(OWN_DIR)/clock/slow.txt $(OWN_DIR)/clock/fast.txt > $(OWN_DIR)/clock/clock_report.txt \
	  2>/dev/null; \
	verdict=PASS; summary=; \
	for corner in slow fast; do \
	  line=$$(tail -1 $(OWN_DIR)/clock/$$corner.txt 2>/dev/null); \
	  case "$$line" in \
	    *" passed, 0 failed") ;; \
	    *" passed, "*" failed") verdict=FAIL ;; \
	    *) line="no report"; verdict=FAIL ;; \
	  esac; \
	  summary="$$summary$${summary:+; }$$corner $$line"; \
	done; \
	test $$status -eq 0 || verdict=FAIL; \
	echo "clock_report: $$verdict ($$summary)"; test $$verdict = PASS

# The bad case, by default one clk_half leaf slowed, names the item that
# must fail.
clock_report_bad: $(ROUTED_DEF)
	@mkdir -p $(OWN_DIR)/clock_bad
	@check=$$(sed -n 's/^# expect: *//p' $(CLOCK_BAD_CASE)); \
	rm -f $(OWN_DIR)/clock_bad/slow.txt; \
	if $(call clock_report_run,slow,$(OWN_DIR)/clock_bad,$(CLOCK_BAD_CASE)); then \
	  echo "clock_report passed $(CLOCK_BAD_CASE)"; exit 1; \
	elif [ -z "$$check" ] || ! grep -q "^FAIL  $$check " $(OWN_DIR)/clock_bad/slow.txt 2>/dev/null; then \
	  echo "clock_report did not refuse $(CLOCK_BAD_CASE) on '$$check': $(OWN_DIR)/clock_bad"; exit 1; \
	fi; \
	grep "^FAIL  $$check " $(OWN_DIR)/clock_bad/slow.txt; \
	echo "clock_report refused $(CLOCK_BAD_CASE) on $$check, as it must"

crossing_report: $(ROUTED_DEF)
	@mkdir -p $(OWN_DIR)/crossing
	@rm -f $(OWN_DIR)/crossing/crossing_report.txt
	@$(call crossing_report_run,$(SDC_FILE),$(OWN_DIR)/crossing,$(CROSSING_BESIDE:%=--beside %)); status=$$?; \
	  if [ -s $(OWN_DIR)/crossing/crossing_report.txt ]; then \
	    sed -n '/^launch/,/^$$/p;/passed, /p' $(OWN_DIR)/crossing/crossing_report.txt; \
	    grep '^FAIL' $(OWN_DIR)/crossing/crossing_report.txt; \
	  else \
	    tail -n 5 $(OWN_DIR)/crossing/*_log.txt; status=1; \
	  fi; exit $$status

# The bad case adds a multicycle path with no reason above it.
crossing_report_bad: $(ROUTED_DEF)
	@mkdir -p $(OWN_DIR)/crossing_bad
	@check=$$(sed -n 's/^# expect: *//p' $(CROSS_BAD_CASE)); \
	rm -f $(OWN_DIR)/crossing_bad/crossing_report.txt; \
	if $(call crossing_report_run,$(CROSS_BAD_CASE),$(OWN_DIR)/crossing_bad); then \
	  echo "crossing_report passed $(CROSS_BAD_CASE)"; exit 1; \
	elif [ -z "$$check" ] || ! grep -q "^FAIL  $$check " \
	    $(OWN_DIR)/crossing_bad/crossing_report.txt 2>/dev/null; then \
	  echo "crossing_report did not refuse $(CROSS_BAD_CASE) on '$$check': $(OWN_DIR)/crossing_bad"; \
	  exit 1; \
	fi; \
	grep "^FAIL  $$check " $(OWN_DIR)/crossing_bad/crossing_report.txt; \
	echo "crossing_report refused $(CROSS_BAD_CASE) on $$check, as it must"

# The floorplan rules again on the routed layout. Filler cells are spacers
# in the LEF and are not counted.
check_floorplan_routed: $(ROUTED_DEF)
	@mkdir -p $(OWN_DIR)
	@python3 scripts/check_floorplan.py --def $(ROUTED_DEF) --settings $(SETTINGS) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) > $(OWN_DIR)/floorplan_routed.txt; status=$$?; \
	  cat $(OWN_DIR)/floorplan_routed.txt; exit $$status

# The routed abstract and layout against those of a reference release, which
# FOOTPRINT_LEF and FOOTPRINT_DEF name; neither has a default. Each bad case
# describes one change, which is applied at run time to a copy of the
# reference LEF or DEF in the own folder, and names the item that must
# refuse it in a line '# expect:'.
.PHONY: check_footprint check_footprint_bad footprint_reference

FOOTPRINT_CASE_DIR = tests/cases/cmb135
FOOTPRINT_CASES    = $(sort $(wildcard $(FOOTPRINT_CASE_DIR)/footprint_*.lef $(FOOTPRINT_CASE_DIR)/footprint_*.def))

# footprint_run abstract, layout
footprint_run = python3 scripts/check_footprint.py --lef $(1) --def $(2) \
  --reference-lef $(FOOTPRINT_LEF) --reference-def $(FOOTPRINT_DEF) --macro-lef $(MACRO_LEFS)

footprint_reference:
	@test -n "$(FOOTPRINT_LEF)" -a -n "$(FOOTPRINT_DEF)" || { echo "check_footprint: name the" \
	  "reference, as in make check_footprint FOOTPRINT_LEF=REF.lef FOOTPRINT_DEF=REF.def"; exit 1; }

check_footprint: footprint_reference $(ROUTED_DEF)
	@mkdir -p $(OWN_DIR)
	@$(call footprint_run,$(ROUTED_DIR)/$(DESIGN_TOP).lef,$(ROUTED_DEF)) > $(OWN_DIR)/footprint.txt; \
	  status=$$?; cat $(OWN_DIR)/footprint.txt; exit $$status

check_footprint_bad: footprint_reference
	@test -n "$(FOOTPRINT_CASES)" || (echo "no footprint cases in $(FOOTPRINT_CASE_DIR)"; exit 1)
	@mkdir -p $(OWN_DIR)/footprint_bad
	@for bad in $(FOOTPRINT_CASES); do \
	  check=$$(sed -n 's/^# expect: *//p' $$bad); \
	  copy=$(OWN_DIR)/footprint_bad/$$(basename $$bad); \
	  lef=$(FOOTPRINT_LEF); def=$(FOOTPRINT_DEF); \
	  case $$bad in \
	    *.lef) reference=$$lef; lef=$$copy ;; \
	    *.def) reference=$$def; def=$$copy ;; \
	  esac; \
	  python3 $(FOOTPRINT_CASE_DIR)/footprint_case.py $$bad $$reference $$copy || exit 1; \
	  if $(call footprint_run,$$lef,$$def) > $$copy.txt 2>&1; then \
	    echo "check_footprint passed $$bad"; exit 1; \
	  elif [ -z "$$check" ] || ! grep -q "^FAIL  $$check " $$copy.txt; then \
	    echo "check_footprint did not refuse $$bad on '$$check': $$copy.txt"; exit 1; \
	  fi; \
	  grep "^FAIL  $$check " $$copy.txt; \
	  echo "check_footprint refused $$bad on $$check, as it must"; \
	done

# The sign-off power of one level by unit, cell class and register, read
# from the output folder of a sign-off run that POWER_SPLIT_DIR names; it has
# no default. Each bad case holds one change, which is applied at run time to
# a folder of links into POWER_SPLIT_DIR, and the refusal that it must give
# in a line '# expect:'.
.PHONY: power_split power_split_bad power_split_folder

POWER_SPLIT_OUT      ?= $(OWN_DIR)/power_split.txt
POWER_SPLIT_CASE_DIR  = tests/cases/power_split
POWER_SPLIT_CASES     = $(sort $(wildcard $(POWER_SPLIT_CASE_DIR)/*.case))

power_split_folder:
	@test -n "$(POWER_SPLIT_DIR)" || { echo "power_split: name the sign-off folder, as in" \
	  "make power_split POWER_SPLIT_DIR=DIR POWER_SPLIT_OUT=REPORT.txt"; exit 1; }

power_split: power_split_folder
	@mkdir -p $(dir $(POWER_SPLIT_OUT))
	@python3 scripts/power_split.py $(POWER_SPLIT_DIR) --out $(POWER_SPLIT_OUT) \
	  && cat $(POWER_SPLIT_OUT)

power_split_bad: power_split_folder
	@test -n "$(POWER_SPLIT_CASES)" || (echo "no power split cases in $(POWER_SPLIT_CASE_DIR)"; exit 1)
	@mkdir -p $(OWN_DIR)/power_split_bad
	@for bad in $(POWER_SPLIT_CASES); do \
	  check=$$(sed -n 's/^# expect: *//p' $$bad); \
	  copy=$(OWN_DIR)/power_split_bad/$$(basename $$bad .case); \
	  python3 $(POWER_SPLIT_CASE_DIR)/power_case.py $$bad $(POWER_SPLIT_DIR) $$copy || exit 1; \
	  if python3 scripts/power_split.py $$copy --out $$copy.txt > $$copy.log 2>&1; then \
	    echo "power_split passed $$bad"; exit 1; \
	  elif [ -z "$$check" ] || ! grep -qF "power_split: $$check" $$copy.log; then \
	    echo "power_split did not refuse $$bad with '$$check': $$copy.log"; exit 1; \
	  fi; \
	  cat $$copy.log; \
	  echo "power_split refused $$bad, as it must"; \
	done

# ----------------------------------------------------------------------------
# Hand-off check and reports for the run record
# ----------------------------------------------------------------------------

.PHONY: handoff_check handoff_check_bad reports sram_report sram_report_bad

STA            = sta
HANDOFF_FILES  = $(foreach mode,$(HANDOFF_MODES),$(ROUTED_DIR)/$(DESIGN_TOP)_$(mode).sdc) \
                 $(foreach corner,$(VIEW_CORNERS),$(ROUTED_DIR)/$(DESIGN_TOP)_$(corner).lib) \
                 $(ROUTED_DIR)/$(DESIGN_TOP).lef
HANDOFF_VIEWS  = $(foreach corner,$(VIEW_CORNERS),--liberty $(corner) $(ROUTED_DIR)/$(DESIGN_TOP)_$(corner).lib)
HANDOFF_CASE_DIR ?= tests/cases
HANDOFF_CASES  = $(sort $(wildcard $(HANDOFF_CASE_DIR)/handoff_*))

# handoff_check_run folder, inputs
handoff_check_run = python3 scripts/check_handoff.py --top $(DESIGN_TOP) --netlist $(ROUTED_NETLIST) \
  --spef $(ROUTED_SPEF) --slow-libs $(SLOW_LIBS) --fast-libs $(FAST_LIBS) --sta $(STA) \
  --jobs $(THREADS) --out $(1) $(2)

# Each constraints file is read alone on the routed netlist, Liberty and
# parasitics, and its slack is held to that of the project's constraints.
handoff_check: $(ROUTED_DEF) $(HANDOFF_FILES)
	@$(call handoff_check_run,$(OWN_DIR)/handoff,--lef $(ROUTED_DIR)/$(DESIGN_TOP).lef $(HANDOFF_VIEWS) \
	  --mode func $(ROUTED_DIR)/$(DESIGN_TOP)_func.sdc $(SDC_FILE) \
	  --mode shift $(ROUTED_DIR)/$(DESIGN_TOP)_shift.sdc $(SHIFT_SDC_FILE))

# Each bad case names the item that must refuse it in a line 'expect:'. A
# case in SDC stands for the func constraints, a LEF for the abstract and a
# Liberty file for the fast view.
handoff_check_bad: $(ROUTED_DEF) $(ROUTED_DIR)/$(DESIGN_TOP)_slow.lib
	@test -n "$(HANDOFF_CASES)" || (echo "no hand-off cases in tests/cases"; exit 1)
	@mkdir -p $(OWN_DIR)/handoff_bad
	@for bad in $(HANDOFF_CASES); do \
	  check=$$(sed -n 's/^\(#\|\/\*\) expect: *\([^*]*[^ *]\).*/\2/p' $$bad); \
	  folder=$(OWN_DIR)/handoff_bad/$$(basename $$bad); \
	  case $$bad in \
	    *.sdc) inputs="--mode func $$bad $(SDC_FILE)" ;; \
	    *.lef) inputs="--lef $$bad" ;; \
	    *.lib) inputs="--liberty slow $(ROUTED_DIR)/$(DESIGN_TOP)_slow.lib --liberty fast $$bad" ;; \
	    *) echo "handoff_check_bad: no use for $$bad"; exit 1 ;; \
	  esac; \
	  if $(call handoff_check_run,$$folder,$$inputs) > $$folder.txt 2>&1; then \
	    echo "handoff_check passed $$bad"; exit 1; \
	  elif [ -z "$$check" ] || ! grep -q "^FAIL  $$check " $$folder.txt; then \
	    echo "handoff_check did not refuse $$bad on '$$check': $$folder.txt"; exit 1; \
	  fi; \
	  grep "^FAIL  $$check " $$folder.txt; \
	  echo "handoff_check refused $$bad on $$check, as it must"; \
	done

REPORTS_DIR ?= runs/reports

# The clock and crossing reports of a routed build, each under a line that
# names its source, to be kept with the run record: make reports RUN=09.
# A report that fails its own items is still copied.
reports:
	@test -n "$(RUN)" || (echo "reports: name the run, as in make reports RUN=09"; exit 1)
	@mkdir -p $(REPORTS_DIR) $(OWN_DIR)
	@commit=$$(git rev-parse --short HEAD) || exit 1; \
	git diff --quiet HEAD -- || commit="$$commit with uncommitted changes"; \
	status=0; \
	$(MAKE) --no-print-directory clock_report > $(OWN_DIR)/reports_clock.txt 2>&1; \
	verdict=$$(tail -1 $(OWN_DIR)/reports_clock.txt); \
	if grep -q '^Clock report, slow corner' $(OWN_DIR)/clock/clock_report.txt 2>/dev/null && \
	   grep -q '^Clock report, fast corner' $(OWN_DIR)/clock/clock_report.txt; then \
	  { echo "Generated by make clock_report (scripts/clock_report.tcl), run $(RUN), commit $$commit"; \
	    echo; cat $(OWN_DIR)/clock/clock_report.txt; echo; echo "$$verdict"; } \
	    > $(REPORTS_DIR)/clock_report.txt; \
	  echo "reports: $(REPORTS_DIR)/clock_report.txt, $$verdict"; \
	else \
	  echo "reports: no clock report of both corners: $(OWN_DIR)/reports_clock.txt"; status=1; \
	fi; \
	$(MAKE) --no-print-directory crossing_report > $(OWN_DIR)/reports_crossing.txt 2>&1; \
	if grep -q '^Crossing report, corners slow and fast' $(OWN_DIR)/crossing/crossing_report.txt \
	    2>/dev/null; then \
	  { echo "Generated by make crossing_report (scripts/crossing_report.tcl and" \
	      "scripts/crossing_join.py), run $(RUN), commit $$commit"; \
	    echo; cat $(OWN_DIR)/crossing/crossing_report.txt; } > $(REPORTS_DIR)/crossing_report.txt; \
	  echo "reports: $(REPORTS_DIR)/crossing_report.txt, $$(tail -1 $(OWN_DIR)/crossing/crossing_report.txt)"; \
	else \
	  echo "reports: no crossing report of both corners: $(OWN_DIR)/reports_crossing.txt"; status=1; \
	fi; \
	exit $$status

# The least slacks at the SRAM pins of a routed build, one timing session
# for each corner with the handed-off functional constraints, written to
# runs/reports/ under a line that names the run: make sram_report RUN=14.
SRAM_CASES = $(sort $(wildcard tests/cases/sram_report_*.sdc))
sram_slacks_run = SRAM_TOP=$(DESIGN_TOP) SRAM_COUNT=$(SRAM_COUNT) SRAM_NETLIST=$(ROUTED_NETLIST) \
  SRAM_SPEF=$(ROUTED_SPEF) $(STA) -no_init -exit scripts/sram_slacks.tcl

sram_report:
	@test -n "$(RUN)" || (echo "sram_report: name the run, as in make sram_report RUN=14"; exit 1)
	@mkdir -p $(REPORTS_DIR) $(OWN_DIR)
	@commit=$$(git rev-parse --short HEAD) || exit 1; \
	git diff --quiet HEAD -- || commit="$$commit with uncommitted changes"; \
	for corner in slow fast; do \
	  libs="$(SLOW_LIBS)"; test $$corner = fast && libs="$(FAST_LIBS)"; \
	  SRAM_CORNER=$$corner SRAM_LIBS="$$libs" SRAM_SDC=$(ROUTED_DIR)/$(DESIGN_TOP)_func.sdc \
	    $(sram_slacks_run) > $(OWN_DIR)/sram_$$corner.txt 2>&1 || \
	    { tail -5 $(OWN_DIR)/sram_$$corner.txt; echo "sram_report: $$corner failed"; exit 1; }; \
	done; \
	{ echo "Generated by make sram_report (scripts/sram_slacks.tcl), run $(RUN), commit $$commit"; \
	  echo "Least slacks at the SRAM pins, routed netlist and parasitics, func constraints"; \
	  echo; grep -h -E '^(corner |slow |fast )' $(OWN_DIR)/sram_slow.txt $(OWN_DIR)/sram_fast.txt; } \
	  > $(REPORTS_DIR)/sram_slacks.txt; \
	test $$(grep -c -E '^(slow|fast) ' $(REPORTS_DIR)/sram_slacks.txt) -eq 8 || \
	  { echo "sram_report: not eight slack lines"; exit 1; }; \
	echo "sram_report: $(REPORTS_DIR)/sram_slacks.txt"

# Each case is a functional SDC under which the report must stop.
sram_report_bad:
	@test -n "$(SRAM_CASES)" || (echo "no SRAM report cases in tests/cases"; exit 1)
	@mkdir -p $(OWN_DIR)
	@status=0; for case in $(SRAM_CASES); do \
	  if SRAM_CORNER=slow SRAM_LIBS="$(SLOW_LIBS)" SRAM_SDC=$$case $(sram_slacks_run) \
	      > $(OWN_DIR)/sram_bad.txt 2>&1; then \
	    echo "sram_report_bad: $$case: passed, expected to stop"; status=1; \
	  else \
	    echo "sram_report_bad: $$case: stopped: $$(grep '^sram_slacks:' $(OWN_DIR)/sram_bad.txt | head -1)"; \
	  fi; \
	done; exit $$status

# The worst setup path of each path group at the slow corner with the
# level's functional constraints, on the placed layout with its parasitics
# estimated, or with PATH_STAGE=routed on the routed layout and its
# parasitics. The clocks are ideal until the layout has a clock tree.
.PHONY: path_groups

PATH_STAGE       ?= placed
PATH_DEF_placed   = $(PLACED_DEF)
PATH_DEF_routed   = $(ROUTED_DEF)
PATH_SPEF_routed  = $(ROUTED_SPEF)
PATH_REPORT       = $(OWN_DIR)/path_groups_$(PATH_STAGE).txt

path_groups:
	@test -n "$(PATH_DEF_$(PATH_STAGE))" || (echo "path_groups: PATH_STAGE is placed or routed"; exit 1)
	@mkdir -p $(OWN_DIR)
	@rm -f $(PATH_REPORT)
	@GROUPS_DEF=$(PATH_DEF_$(PATH_STAGE)) GROUPS_SPEF=$(PATH_SPEF_$(PATH_STAGE)) GROUPS_SDC=$(SDC_FILE) \
	  GROUPS_OUT=$(PATH_REPORT) $(PNR_RUN) scripts/path_groups.tcl \
	  > $(OWN_DIR)/path_groups_$(PATH_STAGE)_log.txt 2>&1; status=$$?; \
	  test -s $(PATH_REPORT) && cat $(PATH_REPORT); \
	  test $$status -eq 0 || tail -5 $(OWN_DIR)/path_groups_$(PATH_STAGE)_log.txt; exit $$status

# ----------------------------------------------------------------------------
# Workload power estimate
# ----------------------------------------------------------------------------

# The workload run of the design description on the netlist of one stage,
# dumped from the end of its set-up to the end of the run, and the power of
# that dump at the typical corner. POWER_STAGE is cts, with the parasitics
# estimated from the placement, or route or finish, which read their SPEF.
# The netlist and each pin's activity come from the stage's database in the
# router's session, the power from OpenROAD on the stage's DEF: the router's
# own engine gives the clock pins of the flops half the sign-off's internal
# power. The target builds no stage, so that it can read another build's
# folders; the results go to POWER_DIR. make lp_power_estimate, or with
# POWER_STAGE=finish for the routed figure.
.PHONY: power_estimate power_estimate_bad

POWER_STAGE         ?= cts
POWER_DIR           ?= $(GATE_DIR)/power_$(POWER_STAGE)
POWER_DB_cts         = $(BUILD)/cts/$(DESIGN_TOP).odb
POWER_DB_route       = $(BUILD)/route/$(DESIGN_TOP).odb
POWER_DB_finish      = $(BUILD)/$(FINISH_FROM)/$(DESIGN_TOP).odb
POWER_DB             = $(POWER_DB_$(POWER_STAGE))
POWER_DEF            = $(BUILD)/$(POWER_STAGE)/$(DESIGN_TOP).def
POWER_SPEF           = $(if $(filter route finish,$(POWER_STAGE)),$(wildcard $(BUILD)/$(POWER_STAGE)/$(DESIGN_TOP).spef))
POWER_LIBS           = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
POWER_SDC            = $(dir $(SDC_FILE))environment.tcl
POWER_BENCH          = tests/cases/power_estimate/power_window.sv
POWER_TOP            = power_window
POWER_SCOPE          = power_window/bench/dut
POWER_MIN_ANNOTATED  = 0.95

# The dump starts POWER_FROM clk_main cycles after reset and runs to the
# end, or for POWER_CYCLES cycles. From 0 it covers the whole run, as the
# sign-off's figure does; the workload's set-up ends near cycle 6,800.
POWER_FROM          ?= 0
POWER_CYCLES        ?= 0

# The dump of a whole run takes some 6 GB, so it goes once its activity is
# read, unless POWER_KEEP_DUMP is set.
POWER_KEEP_DUMP     ?=

# The bad case reads a short dump under the bench's own scope, which names
# no net of the block.
POWER_BAD_SCOPE      = power_window/bench
POWER_BAD_CYCLES     = 1000

# power_estimate_run folder, scope, cycles
power_estimate_run = \
  test -n "$(POWER_DB)" || { echo "power_estimate: POWER_STAGE is cts, route or finish"; exit 1; }; \
  for file in $(POWER_DB) $(POWER_DEF) $(GATE_DESIGN); do \
    test -f $$file || { echo "power_estimate: no $$file"; exit 1; }; \
  done; \
  rm -rf $(1) && mkdir -p $(1) || exit 1; \
  start=$$(date +%s); \
  POWER_STEP=netlist POWER_DB=$(POWER_DB) POWER_LIBS="$(POWER_LIBS)" POWER_OUT=$(1)/netlist.v \
    $(PNR_RUN) scripts/power_estimate.tcl > $(1)/netlist_log.txt 2>&1 || \
    { tail -5 $(1)/netlist_log.txt; echo "power_estimate: no netlist of $(POWER_DB)"; exit 1; }; \
  python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); \
    root = os.path.commonpath(d["files"] + d["bench"]["files"]); \
    print("\n".join(os.path.join(sys.argv[2], os.path.relpath(f, root)) for f in d["bench"]["files"]))' \
    $(GATE_DESIGN) $(GATE_SOURCE) > $(1)/bench.f || exit 1; \
  { printf '%s\n' $(GATE_MODELS) $(1)/netlist.v; cat $(1)/bench.f; echo $(POWER_BENCH); } > $(1)/files.f; \
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
    runs = [run.split() for run in d["bench"]["plusargs"] if "+test=workload" in run.split()]; \
    main = [clock["period_ns"] for clock in d["clocks"] if clock["port"] == "clk_main"]; \
    sys.exit("power_estimate: not one workload run") if len(runs) != 1 else None; \
    sys.exit("power_estimate: no clk_main period") if len(main) != 1 else None; \
    print("\n".join(runs[0] + ["+period_ns=%s" % main[0]]))' $(GATE_DESIGN) > $(1)/plusargs.f || exit 1; \
  printf '%s\n' +power_vcd=$(1)/power.vcd +power_from=$(POWER_FROM) +power_cycles=$(3) >> $(1)/plusargs.f; \
  $(call sim_gate,$(1)/files.f,$(POWER_TOP),$$(sed -n 's/^+seed=//p' $(1)/plusargs.f),$(1)/plusargs.f) \
    > $(1)/sim.txt 2>&1; status=$$?; \
  window=$$(sed -n 's/^POWER WINDOW \([0-9.]*\) \([0-9.]*\) ns.*/\1 \2/p' $(1)/sim.txt); \
  if [ $$status -ne 0 ] || ! grep 'BENCH \(PASS\|FAIL\)' $(1)/sim.txt | tail -1 | grep -q 'BENCH PASS'; then \
    tail -5 $(1)/sim.txt; echo "power_estimate: the workload run failed: $(1)/sim.txt"; exit 1; \
  elif [ -z "$$window" ]; then \
    grep '^POWER WINDOW' $(1)/sim.txt; echo "power_estimate: no dump window: $(1)/sim.txt"; exit 1; \
  elif [ "$$(grep -c -m2 '^\#' $(1)/power.vcd 2>/dev/null)" != 2 ]; then \
    echo "power_estimate: the dump $(1)/power.vcd holds no change"; exit 1; \
  fi; \
  grep '^POWER WINDOW' $(1)/sim.txt; \
  echo "power_estimate: workload run $$(( $$(date +%s) - start )) s"; \
  POWER_STEP=activity POWER_DB=$(POWER_DB) POWER_LIBS="$(POWER_LIBS)" POWER_VCD=$(1)/power.vcd \
    POWER_SCOPE=$(2) POWER_WINDOW="$$window" POWER_OUT=$(1)/activity.txt \
    $(PNR_RUN) scripts/power_estimate.tcl > $(1)/activity_log.txt 2>&1 || \
    { tail -5 $(1)/activity_log.txt; echo "power_estimate: the dump was not read"; exit 1; }; \
  test -n "$(POWER_KEEP_DUMP)" || rm -f $(1)/power.vcd; \
  POWER_STEP=power POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) POWER_LIBS="$(POWER_LIBS)" \
    POWER_SDC="$(POWER_SDC)" POWER_ACTIVITY=$(1)/activity.txt POWER_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) \
    POWER_OUT=$(1)/instances.tsv $(POWER_RUN) scripts/power_estimate.tcl > $(1)/power_log.txt 2>&1; \
  status=$$?; \
  grep '^power_estimate: ' $(1)/power_log.txt || tail -5 $(1)/power_log.txt; \
  echo "power_estimate: $$(( $$(date +%s) - start )) s in all"; \
  exit $$status

power_estimate: $(GATE_DESIGN)
	@($(call power_estimate_run,$(POWER_DIR),$(POWER_SCOPE),$(POWER_CYCLES))); status=$$?; \
	  test $$status -ne 0 || cat $(POWER_DIR)/activity_pins.txt $(POWER_DIR)/power.txt; exit $$status

power_estimate_bad: $(GATE_DESIGN)
	@mkdir -p $(dir $(POWER_DIR))
	@($(call power_estimate_run,$(POWER_DIR)_bad,$(POWER_BAD_SCOPE),$(POWER_BAD_CYCLES))) \
	  > $(POWER_DIR)_bad.txt 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "power_estimate passed the scope $(POWER_BAD_SCOPE)"; exit 1; \
	elif ! grep -q '^power_estimate: FAIL activity from the dump' $(POWER_DIR)_bad.txt; then \
	  tail -5 $(POWER_DIR)_bad.txt; \
	  echo "power_estimate did not refuse the scope $(POWER_BAD_SCOPE) on its pins: $(POWER_DIR)_bad.txt"; \
	  exit 1; \
	fi; \
	grep '^power_estimate: FAIL' $(POWER_DIR)_bad.txt; \
	echo "power_estimate refused the scope $(POWER_BAD_SCOPE), as it must"

# ----------------------------------------------------------------------------
# Release 1.1: saturation count, an ECO on the released layout
# ----------------------------------------------------------------------------

# The released RTL and bench are patched in a copy, which has its own design
# description. The released database stays as make builds it above.
ECO_DIR      = $(BUILD)/eco
ECO_SOURCE   = $(ECO_DIR)/source
ECO_DESIGN   = $(ECO_DIR)/design.json
ECO_PATCHES  = $(sort $(wildcard eco/*.patch))
BENCH_FILES  = $(shell python3 -c 'import json; b = json.load(open("design.json"))["bench"]; print(" ".join(b["files"]))')
ECO_RTL      = $(addprefix $(ECO_SOURCE)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO_ROUTE    = $(ECO_DIR)/route
ECO_FINISH   = $(ECO_DIR)/finish
ECO_KEEP     = -o $(ECO_ROUTE)/$(DESIGN_TOP).def -o $(ECO_ROUTE)/$(DESIGN_TOP).odb
ECO_MAKE     = $(MAKE) --no-print-directory BUILD=$(ECO_DIR) STITCH_DIR=$(ECO_ROUTE) \
               RTL_FILES="$(ECO_RTL)" $(ECO_KEEP)

.PHONY: eco_source eco_synth eco_route eco_finish eco_handoff eco_picture

$(ECO_SOURCE)/inputs.sha256: FORCE
	@mkdir -p $(ECO_SOURCE)
	@$(HASH) $@ design.json $(RTL_FILES) $(BENCH_FILES) $(ECO_PATCHES) scripts/eco_design.py

$(ECO_DESIGN): $(ECO_SOURCE)/inputs.sha256
	@test -n "$(ECO_PATCHES)" || (echo "eco: no patches in eco/"; exit 1)
	@rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/design.json $@
	@cp -r rtl tb design.json $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: $$patch"; patch -p1 -s -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	@python3 scripts/eco_design.py $(ECO_SOURCE)/design.json $(ECO_SOURCE) > $@.tmp && mv $@.tmp $@

eco_source: $(ECO_DESIGN)

eco_synth: $(ECO_DESIGN)
	@$(ECO_MAKE) synth

ECO_ROUTE_DB = $(ECO_ROUTE)/$(DESIGN_TOP).odb

$(ECO_ROUTE)/inputs.sha256: FORCE $(BUILD)/route/$(DESIGN_TOP).odb
	@mkdir -p $(ECO_ROUTE)
	@$(HASH) $@ flow/eco.tcl $(LAYOUT_SCRIPTS) $(MODE_SCRIPTS) $(LIBRARY_VIEWS) $(RCX_RULES) \
	  $(BUILD)/route/$(DESIGN_TOP).odb $(STITCH_REPORT) -- $(call settings_of,$(PLACE_SETTINGS))

$(ECO_ROUTE)/$(DESIGN_TOP).def: $(ECO_ROUTE)/inputs.sha256
	@echo "eco route: $(ECO_ROUTE)/log.txt"
	@rm -f $(ECO_ROUTE_DB) $@
	@STAGE_IN_DB=$(BUILD)/route/$(DESIGN_TOP).odb STAGE_OUT=$(ECO_ROUTE) \
	  STITCH_REPORT=$(STITCH_REPORT) $(PNR_RUN) flow/eco.tcl > $(ECO_ROUTE)/log.txt 2>&1 || \
	  (tail -30 $(ECO_ROUTE)/log.txt; exit 1)

$(ECO_ROUTE_DB): $(ECO_ROUTE)/$(DESIGN_TOP).def

eco_route: $(ECO_ROUTE)/$(DESIGN_TOP).def

eco_finish: eco_route eco_source
	@$(ECO_MAKE) $(ECO_FINISH)/$(DESIGN_TOP).def

# The engines' clock gates have no port, so a second bench reads their
# enables inside the design and the top-level bench checks them against the
# quiet slots of the specification (section 5.1). The sign-off command's
# benches may not reach inside the design, so this one runs here, on the
# patched RTL. Its bad case stops the gate from ever closing.
ENGINE_GATE_BENCH = tb_engine_gate
ENGINE_GATE_ARGS  = +test=code +seed=6 +gate_check +period_ns=$(MAIN_PERIOD)
ENGINE_GATE_CASE  = tests/cases/engine_gate_stuck.patch

# The patched copy that the bench runs on; the derivative passes its own.
GATE_SOURCE ?= $(ECO_SOURCE)
GATE_DESIGN ?= $(ECO_DESIGN)
GATE_DIR    ?= $(ECO_DIR)

# engine_gate_run source folder, folder
engine_gate_run = rm -rf $(2) && mkdir -p $(2) && \
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
    $(GATE_DESIGN) | sed 's|^$(GATE_SOURCE)/|$(1)/|' > $(2)/design.f && \
  { printf '%s\n' $(GATE_MODELS); cat $(2)/design.f; echo $(1)/tb/$(ENGINE_GATE_BENCH).sv; } > $(2)/files.f && \
  printf '%s\n' $(ENGINE_GATE_ARGS) > $(2)/plusargs.f && \
  $(call sim_gate,$(2)/files.f,$(ENGINE_GATE_BENCH),6,$(2)/plusargs.f) > $(2)/sim.txt 2>&1 && \
  tail -1 $(2)/sim.txt | grep -q '^BENCH PASS'

.PHONY: engine_gate engine_gate_bad

engine_gate: $(GATE_DESIGN)
	@$(call engine_gate_run,$(GATE_SOURCE),$(GATE_DIR)/engine_gate); status=$$?; \
	  grep -E 'engine clock gates|BENCH (PASS|FAIL)' $(GATE_DIR)/engine_gate/sim.txt | tail -3; exit $$status

engine_gate_bad: $(GATE_DESIGN)
	@rm -rf $(GATE_DIR)/engine_gate_case && cp -r $(GATE_SOURCE) $(GATE_DIR)/engine_gate_case
	@patch -p1 -s -d $(GATE_DIR)/engine_gate_case < $(ENGINE_GATE_CASE)
	@check=$$(sed -n 's/^# expect: *//p' $(ENGINE_GATE_CASE)); \
	if $(call engine_gate_run,$(GATE_DIR)/engine_gate_case,$(GATE_DIR)/engine_gate_bad); then \
	  echo "engine_gate passed $(ENGINE_GATE_CASE)"; exit 1; \
	elif [ -z "$$check" ] || ! grep -q "FAIL .*$$check" $(GATE_DIR)/engine_gate_bad/sim.txt || \
	    ! grep -q "^BENCH FAIL" $(GATE_DIR)/engine_gate_bad/sim.txt; then \
	  echo "engine_gate did not refuse $(ENGINE_GATE_CASE) on '$$check': $(GATE_DIR)/engine_gate_bad"; exit 1; \
	fi; \
	grep -m1 "FAIL .*$$check" $(GATE_DIR)/engine_gate_bad/sim.txt; \
	echo "engine_gate refused $(ENGINE_GATE_CASE), as it must"

# Survivor 9 of the release 1.1 mutant draw inverts bit 15 of the rounded
# product in clips(), the saturation test of the count. This proof shows
# that clips() with the bit inverted computes what clips() as written does,
# so that no test can catch the mutant; clips() has no other use than the
# count. Its bad case inverts bit 23, which the range test reads, and the
# proof must find the difference.
SURVIVOR_DIR    ?= $(ECO_DIR)
SURVIVOR_DESIGN ?= $(ECO_DESIGN)
SURVIVOR_SOURCE ?= $(ECO_SOURCE)/rtl/cmb_combiner.sv
SURVIVOR_FLIP   = rounded = product + 32'sd2048;
SURVIVOR_BIT    = 15
SURVIVOR_BAD    = 23

# survivor_proof_run folder, bit
survivor_proof_run = rm -rf $(1) && mkdir -p $(1)/in && \
  python3 scripts/function_wrapper.py --source $(SURVIVOR_SOURCE) --function clips \
    --module cmb_clips -o $(1)/in/reference.sv && \
  python3 scripts/function_wrapper.py --source $(SURVIVOR_SOURCE) --function clips \
    --module cmb_clips --flip "$(SURVIVOR_FLIP)" --bit $(2) --width 32 -o $(1)/in/candidate.sv && \
  ($(call UNIT_EQUIV,$(realpath $(SURVIVOR_DIR))/$(notdir $(1)),cmb_clips,in/reference.sv,in/candidate.sv))

.PHONY: survivor_proof survivor_proof_bad

survivor_proof: $(SURVIVOR_DESIGN)
	@$(call survivor_proof_run,$(SURVIVOR_DIR)/survivor_proof,$(SURVIVOR_BIT)); status=$$?; \
	  if [ $$status -eq 0 ] && grep -q 'Verdict: EQUIVALENT' $(SURVIVOR_DIR)/survivor_proof/run.txt; then \
	    echo "survivor_proof: clips() with bit $(SURVIVOR_BIT) inverted proved equal to clips()"; \
	  else \
	    echo "survivor_proof: bit $(SURVIVOR_BIT) not proved (exit $$status): $(SURVIVOR_DIR)/survivor_proof"; exit 1; \
	  fi

survivor_proof_bad: $(SURVIVOR_DESIGN)
	@$(call survivor_proof_run,$(SURVIVOR_DIR)/survivor_proof_bad,$(SURVIVOR_BAD)); status=$$?; \
	  if [ $$status -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT' $(SURVIVOR_DIR)/survivor_proof_bad/run.txt; then \
	    echo "survivor_proof refused bit $(SURVIVOR_BAD), as it must"; \
	  else \
	    echo "survivor_proof did not refuse bit $(SURVIVOR_BAD) (exit $$status): $(SURVIVOR_DIR)/survivor_proof_bad"; exit 1; \
	  fi

# The ECO layout with its new cells marked, whole and around the change.
# Each picture shows exactly its area, so the marks can be placed on it.
DIE_AREA = 0 0 2508.96 1580.04
ECO_AREA = 700 550 1950 1200

# eco_picture_run image, width, area
eco_picture_run = DEF_FILE=$(ECO_FINISH)/$(DESIGN_TOP).def IMAGE=$(1) IMAGE_WIDTH=$(2) \
  IMAGE_AREA="$(3)" $(PICTURE_RUN) flow/picture.tcl >> $(ECO_DIR)/picture_log.txt 2>&1 && \
  $(PYTHON_EXE) scripts/mark_cells.py --image $(1) --area $(3) --def $(ECO_FINISH)/$(DESIGN_TOP).def \
    --cells $(ECO_ROUTE)/eco_cells.txt

eco_picture: $(ECO_ROUTE)/$(DESIGN_TOP).def
	@rm -f $(ECO_DIR)/picture_log.txt
	@$(call eco_picture_run,runs/eco_route.png,800,$(DIE_AREA))
	@$(call eco_picture_run,runs/eco_detail.png,1600,$(ECO_AREA))

# Netlist, parasitics, abstract, GDS, timing views and constraints of the
# ECO layout, from the same scripts as the release.
eco_handoff: eco_route eco_synth
	@$(ECO_MAKE) handoff

# ----------------------------------------------------------------------------
# Release 1.2: the twelve-channel derivative maritime_cmb12
# ----------------------------------------------------------------------------

# The released RTL and bench with the patches of release 1.1 and then the
# derivative's own (top cell name, three engines, bench), in a copy with its
# own design description. Its layout is a second flat level with its own
# settings and build folder; every target of this Makefile runs on it as
# cmb12_TARGET, for example make cmb12_place or make cmb12_scan_shift.
CMB12_TOP      = maritime_cmb12
CMB12_DIR      = $(BUILD)/cmb12
CMB12_SOURCE   = $(CMB12_DIR)/source
CMB12_DESIGN   = $(CMB12_DIR)/design.json
CMB12_PATCHES  = $(sort $(wildcard cmb12/*.patch))
CMB12_RUNS     = cmb12/bench_runs.txt
CMB12_RENAME   = rtl/maritime_cmb.sv=rtl/maritime_cmb12.sv
CMB12_RTL      = $(addprefix $(CMB12_SOURCE)/,$(subst rtl/maritime_cmb.sv,rtl/maritime_cmb12.sv,\
                   $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')))
CMB12_CASES    = tests/cases/cmb12
CMB12_MAKE     = $(MAKE) --no-print-directory SETTINGS=flow/maritime_cmb12.mk BUILD=$(CMB12_DIR) \
                 RTL_FILES="$(CMB12_RTL)" TB_DIR=$(CMB12_SOURCE)/tb \
                 GATE_SOURCE=$(CMB12_SOURCE) GATE_DESIGN=$(CMB12_DESIGN) GATE_DIR=$(CMB12_DIR) \
                 SCAN_BAD_CASE=$(CMB12_CASES)/scan_shift_bad.v RESET_BAD_CASE=$(CMB12_CASES)/reset_state_bad.v \
                 HANDOFF_CASE_DIR=$(CMB12_CASES) REPORTS_DIR=runs/reports/cmb12 PICTURE_DIR=runs/cmb12

.PHONY: cmb12_source

$(CMB12_SOURCE)/inputs.sha256: FORCE
	@mkdir -p $(CMB12_SOURCE)
	@$(HASH) $@ design.json $(RTL_FILES) $(BENCH_FILES) $(ECO_PATCHES) $(CMB12_PATCHES) $(CMB12_RUNS) \
	  scripts/eco_design.py

$(CMB12_DESIGN): $(CMB12_SOURCE)/inputs.sha256
	@test -n "$(ECO_PATCHES)" -a -n "$(CMB12_PATCHES)" || (echo "cmb12: no patches"; exit 1)
	@rm -rf $(CMB12_SOURCE)/rtl $(CMB12_SOURCE)/tb $(CMB12_SOURCE)/design.json $@
	@cp -r rtl tb design.json $(CMB12_SOURCE)/
	@for patch in $(ECO_PATCHES) $(CMB12_PATCHES); do \
	  echo "cmb12: $$patch"; patch -p1 -s -d $(CMB12_SOURCE) < $$patch || exit 1; \
	done
	@python3 scripts/eco_design.py $(CMB12_SOURCE)/design.json $(CMB12_SOURCE) --top $(CMB12_TOP) \
	  --rename $(CMB12_RENAME) --plusargs $(CMB12_RUNS) > $@.tmp && mv $@.tmp $@

cmb12_source: $(CMB12_DESIGN)

# The engine count check of a patched copy's bench and its bad case, run on
# the derivative as cmb12_bench_count.
include cmb12/bench.mk

cmb12_%: $(CMB12_DESIGN)
	@$(CMB12_MAKE) $*

# ----------------------------------------------------------------------------
# Release 1.3: the 135 MHz speed grade maritime_cmb12_135
# ----------------------------------------------------------------------------

# Release 1.2's RTL and bench with the speed grade's own patches on top, in
# a copy whose design description takes its clk_main period from the periods
# file that its constraints read. The cell keeps release 1.2's name. Every
# target of this Makefile runs on it as cmb135_TARGET.
CMB135_LEVEL    = maritime_cmb12_135
CMB135_DIR      = $(BUILD)/cmb135
CMB135_SOURCE   = $(CMB135_DIR)/source
CMB135_DESIGN   = $(CMB135_DIR)/design.json
CMB135_SETTINGS = flow/maritime_cmb12_135.mk
CMB135_PERIODS  = constraints/periods_135.tcl
CMB135_PATCHES  = $(sort $(wildcard cmb135/*.patch))
CMB135_RTL      = $(subst $(CMB12_SOURCE)/,$(CMB135_SOURCE)/,$(CMB12_RTL))
CMB135_CASES    = tests/cases/cmb135
CMB135_MAKE     = $(MAKE) --no-print-directory SETTINGS=$(CMB135_SETTINGS) BUILD=$(CMB135_DIR) \
                  RTL_FILES="$(CMB135_RTL)" TB_DIR=$(CMB135_SOURCE)/tb \
                  GATE_SOURCE=$(CMB135_SOURCE) GATE_DESIGN=$(CMB135_DESIGN) GATE_DIR=$(CMB135_DIR) \
                  SCAN_BAD_CASE=$(CMB12_CASES)/scan_shift_bad.v RESET_BAD_CASE=$(CMB12_CASES)/reset_state_bad.v \
                  HANDOFF_CASE_DIR=$(CMB135_CASES) REPORTS_DIR=runs/reports/cmb135 PICTURE_DIR=runs/cmb135 \
                  CLOCK_BAD_CASE=$(CMB135_CASES)/clock_memory_lag.tcl \
                  CROSS_BAD_CASE=$(CMB135_CASES)/crossing_unexplained.sdc \
                  CROSSING_BESIDE=runs/reports/cmb12/crossing_report.txt

.PHONY: cmb135_source

$(CMB135_SOURCE)/inputs.sha256: FORCE
	@mkdir -p $(CMB135_SOURCE)
	@$(HASH) $@ design.json $(RTL_FILES) $(BENCH_FILES) $(ECO_PATCHES) $(CMB12_PATCHES) $(CMB12_RUNS) \
	  $(CMB135_PATCHES) $(CMB135_PERIODS) $(CMB135_SETTINGS) scripts/eco_design.py

$(CMB135_DESIGN): $(CMB135_SOURCE)/inputs.sha256
	@test -n "$(ECO_PATCHES)" -a -n "$(CMB12_PATCHES)" || (echo "cmb135: no patches"; exit 1)
	@rm -rf $(CMB135_SOURCE)/rtl $(CMB135_SOURCE)/tb $(CMB135_SOURCE)/design.json $@
	@cp -r rtl tb design.json $(CMB135_SOURCE)/
	@for patch in $(ECO_PATCHES) $(CMB12_PATCHES) $(CMB135_PATCHES); do \
	  echo "cmb135: $$patch"; patch -p1 -s -d $(CMB135_SOURCE) < $$patch || exit 1; \
	done
	@python3 scripts/eco_design.py $(CMB135_SOURCE)/design.json $(CMB135_SOURCE) --top $(CMB12_TOP) \
	  --rename $(CMB12_RENAME) --plusargs $(CMB12_RUNS) --periods $(CMB135_PERIODS) \
	  --flow-config $(CMB135_SETTINGS) --flow-sdc constraints/func_135.sdc > $@.tmp && mv $@.tmp $@

cmb135_source: $(CMB135_DESIGN)

include cmb135/bench.mk

cmb135_%: $(CMB135_DESIGN)
	@$(CMB135_MAKE) $*

# ----------------------------------------------------------------------------
# Release 1.4: the power recovery maritime_cmb12_lp
# ----------------------------------------------------------------------------

# Release 1.2's RTL and bench with release 1.3's clocking patch and the
# recovery's own patches on top, at release 1.2's periods. The cell keeps
# release 1.2's name. Every target of this Makefile runs on it as
# lp_TARGET.
LP_LEVEL        = maritime_cmb12_lp
LP_DIR          = $(BUILD)/lp
LP_SOURCE       = $(LP_DIR)/source
LP_DESIGN       = $(LP_DIR)/design.json
LP_SETTINGS     = flow/maritime_cmb12_lp.mk
LP_PATCHES      = $(sort $(wildcard lp/*.patch))
LP_RTL          = $(subst $(CMB12_SOURCE)/,$(LP_SOURCE)/,$(CMB12_RTL))
LP_CASES        = tests/cases/lp
LP_MAKE         = $(MAKE) --no-print-directory SETTINGS=$(LP_SETTINGS) BUILD=$(LP_DIR) \
                  RTL_FILES="$(LP_RTL)" TB_DIR=$(LP_SOURCE)/tb \
                  GATE_SOURCE=$(LP_SOURCE) GATE_DESIGN=$(LP_DESIGN) GATE_DIR=$(LP_DIR) \
                  SCAN_BAD_CASE=$(CMB12_CASES)/scan_shift_bad.v RESET_BAD_CASE=$(CMB12_CASES)/reset_state_bad.v \
                  HANDOFF_CASE_DIR=$(CMB135_CASES) REPORTS_DIR=runs/reports/lp PICTURE_DIR=runs/lp \
                  ENGINE_GATE_CASE=$(LP_CASES)/engine_gate_stuck.patch \
                  CROSSING_BESIDE=runs/reports/cmb12/crossing_report.txt

.PHONY: lp_source

$(LP_SOURCE)/inputs.sha256: FORCE
	@mkdir -p $(LP_SOURCE)
	@$(HASH) $@ design.json $(RTL_FILES) $(BENCH_FILES) $(ECO_PATCHES) $(CMB12_PATCHES) $(CMB12_RUNS) \
	  $(CMB135_ASSERTION_PATCH) $(LP_PATCHES) $(LP_SETTINGS) scripts/eco_design.py

$(LP_DESIGN): $(LP_SOURCE)/inputs.sha256
	@test -n "$(ECO_PATCHES)" -a -n "$(CMB12_PATCHES)" -a -n "$(LP_PATCHES)" || (echo "lp: no patches"; exit 1)
	@rm -rf $(LP_SOURCE)/rtl $(LP_SOURCE)/tb $(LP_SOURCE)/design.json $@
	@cp -r rtl tb design.json $(LP_SOURCE)/
	@for patch in $(ECO_PATCHES) $(CMB12_PATCHES) $(CMB135_ASSERTION_PATCH) $(LP_PATCHES); do \
	  echo "lp: $$patch"; patch -p1 -s -d $(LP_SOURCE) < $$patch || exit 1; \
	done
	@python3 scripts/eco_design.py $(LP_SOURCE)/design.json $(LP_SOURCE) --top $(CMB12_TOP) \
	  --rename $(CMB12_RENAME) --plusargs $(CMB12_RUNS) \
	  --flow-config $(LP_SETTINGS) --flow-sdc constraints/func.sdc > $@.tmp && mv $@.tmp $@

lp_source: $(LP_DESIGN)

# The parameter apply probe of the held-slot engines and the check of the
# new slot gates, on LP_SOURCE.
include lp/bench.mk

lp_%: $(LP_DESIGN)
	@$(LP_MAKE) $*

# ----------------------------------------------------------------------------
# Release 1.5 base: the spare cell layout maritime_cmb12_sp
# ----------------------------------------------------------------------------

# Release 1.4's RTL and bench in a copy of their own, laid out with spare
# clusters. Every target of this Makefile runs on it as sp_TARGET.
SP_LEVEL        = maritime_cmb12_sp
SP_DIR          = $(BUILD)/sp
SP_SOURCE       = $(SP_DIR)/source
SP_DESIGN       = $(SP_DIR)/design.json
SP_SETTINGS     = flow/maritime_cmb12_sp.mk
SP_RTL          = $(subst $(CMB12_SOURCE)/,$(SP_SOURCE)/,$(CMB12_RTL))
SP_MAKE         = $(MAKE) --no-print-directory SETTINGS=$(SP_SETTINGS) BUILD=$(SP_DIR) \
                  RTL_FILES="$(SP_RTL)" TB_DIR=$(SP_SOURCE)/tb \
                  GATE_SOURCE=$(SP_SOURCE) GATE_DESIGN=$(SP_DESIGN) GATE_DIR=$(SP_DIR) \
                  SCAN_BAD_CASE=$(CMB12_CASES)/scan_shift_bad.v RESET_BAD_CASE=$(CMB12_CASES)/reset_state_bad.v \
                  HANDOFF_CASE_DIR=$(CMB135_CASES) REPORTS_DIR=runs/reports/sp PICTURE_DIR=runs/sp \
                  ENGINE_GATE_CASE=$(LP_CASES)/engine_gate_stuck.patch \
                  CROSSING_BESIDE=runs/reports/cmb12/crossing_report.txt

.PHONY: sp_source

$(SP_SOURCE)/inputs.sha256: FORCE
	@mkdir -p $(SP_SOURCE)
	@$(HASH) $@ design.json $(RTL_FILES) $(BENCH_FILES) $(ECO_PATCHES) $(CMB12_PATCHES) $(CMB12_RUNS) \
	  $(CMB135_ASSERTION_PATCH) $(LP_PATCHES) $(SP_SETTINGS) scripts/eco_design.py

$(SP_DESIGN): $(SP_SOURCE)/inputs.sha256
	@test -n "$(ECO_PATCHES)" -a -n "$(CMB12_PATCHES)" -a -n "$(LP_PATCHES)" || (echo "sp: no patches"; exit 1)
	@rm -rf $(SP_SOURCE)/rtl $(SP_SOURCE)/tb $(SP_SOURCE)/design.json $@
	@cp -r rtl tb design.json $(SP_SOURCE)/
	@for patch in $(ECO_PATCHES) $(CMB12_PATCHES) $(CMB135_ASSERTION_PATCH) $(LP_PATCHES); do \
	  echo "sp: $$patch"; patch -p1 -s -d $(SP_SOURCE) < $$patch || exit 1; \
	done
	@python3 scripts/eco_design.py $(SP_SOURCE)/design.json $(SP_SOURCE) --top $(CMB12_TOP) \
	  --rename $(CMB12_RENAME) --plusargs $(CMB12_RUNS) \
	  --flow-config $(SP_SETTINGS) --flow-sdc constraints/func.sdc > $@.tmp && mv $@.tmp $@

sp_source: $(SP_DESIGN)

# ----------------------------------------------------------------------------
# Spare cell report
# ----------------------------------------------------------------------------

# The spare clusters of a level's routed layout: their points, contents and
# flop clocks at both corners, the reach of the grid, the spares that an ECO
# has used and each fix site's use against its budget, written to
# REPORTS_DIR under a line that names the commit: make sp_spare_report. A
# level whose ECO may use spares sets SPARE_ALLOW_USED, and one without a
# spares stage of its own points SPARE_CLUSTERS at its base's table:
#   make spe_spare_report SPARE_ALLOW_USED=1 SPARE_CLUSTERS=build/sp/spares/spare_clusters.txt
# The targets build no stage.
.PHONY: spare_report spare_report_bad

SPARE_WORK       ?= build/sp_report_work/$(notdir $(BUILD))
SPARE_DEF        ?= $(ROUTED_DEF)
SPARE_SPEF       ?= $(ROUTED_SPEF)
SPARE_CLUSTERS   ?= $(BUILD)/spares/spare_clusters.txt
SPARE_ALLOW_USED ?=
SPARE_CASE_DIR    = tests/cases/sp
SPARE_CASES       = $(sort $(wildcard $(SPARE_CASE_DIR)/spare_*.case))

# spare_clocks_run corner
spare_clocks_run = rm -f $(SPARE_WORK)/clocks_$(1).txt; \
  SPARE_CORNER=$(1) SPARE_OUT=$(SPARE_WORK)/clocks_$(1).txt SPARE_DEF=$(SPARE_DEF) \
  SPARE_SPEF=$(SPARE_SPEF) SPARE_SDC=$(SDC_FILE) \
  $(PNR_RUN) scripts/spare_clocks.tcl > $(SPARE_WORK)/clocks_$(1)_log.txt 2>&1

# spare_report_run layout, report
spare_report_run = python3 scripts/spare_report.py --def $(1) --clusters $(SPARE_CLUSTERS) \
  --grid '$(SPARE_GRID)' --lef $(CELL_LEF) $(MACRO_LEFS) --liberty $(SLOW_CELL_LIB) --wire-rc $(RC_FILE) \
  --clock-table slow $(SPARE_WORK)/clocks_slow.txt --clock-table fast $(SPARE_WORK)/clocks_fast.txt \
  $(if $(SPARE_ALLOW_USED),--allow-used) --out $(2)

# One timing session for each corner. A corner whose session fails leaves
# no table, which the report refuses.
spare_report:
	@test -n "$(SPARE_GRID)" || { echo "spare_report: the level has no spare grid (SPARE_GRID)"; exit 1; }
	@mkdir -p $(SPARE_WORK) $(REPORTS_DIR)
	@commit=$$(git rev-parse --short HEAD) || exit 1; \
	git diff --quiet HEAD -- || commit="$$commit with uncommitted changes"; \
	start=$$(date +%s); status=0; \
	for corner in slow fast; do \
	  $(call spare_clocks_run,$${corner}) || { tail -5 $(SPARE_WORK)/clocks_$${corner}_log.txt; \
	    echo "spare_report: no $$corner clock table: $(SPARE_WORK)/clocks_$${corner}_log.txt"; status=1; }; \
	done; \
	rm -f $(SPARE_WORK)/spare_report.txt; \
	$(call spare_report_run,$(SPARE_DEF),$(SPARE_WORK)/spare_report.txt) || status=1; \
	if [ -s $(SPARE_WORK)/spare_report.txt ]; then \
	  { echo "Generated by make spare_report$(if $(RUN), run $(RUN)) at level $(LEVEL), build $(BUILD)" \
	      "(scripts/spare_report.py and scripts/spare_clocks.tcl), commit $$commit"; \
	    echo; cat $(SPARE_WORK)/spare_report.txt; } > $(REPORTS_DIR)/spare_report.txt; \
	  echo "spare_report: $(REPORTS_DIR)/spare_report.txt, $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "spare_report: no report"; status=1; \
	fi; \
	exit $$status

# Each case is one change of the routed DEF, which spare_case.py writes to a
# copy, and names the check that must refuse it in a line '# expect:'. A
# case that changes one level's own nets names its build folder in a line
# '# build:' and runs there only; a case that expects used_spares runs only
# where no spare is allowed, as the check cannot fail elsewhere. The cases
# share the layout's clock tables, which are timed again only if the layout
# is newer.
spare_report_bad:
	@test -n "$(SPARE_GRID)" || { echo "spare_report_bad: the level has no spare grid (SPARE_GRID)"; exit 1; }
	@test -n "$(SPARE_CASES)" || { echo "no spare report cases in $(SPARE_CASE_DIR)"; exit 1; }
	@mkdir -p $(SPARE_WORK)/bad
	@for corner in slow fast; do \
	  table=$(SPARE_WORK)/clocks_$$corner.txt; \
	  if [ -s $$table ] && [ $$table -nt $(SPARE_DEF) ] && [ $$table -nt $(SPARE_SPEF) ]; then continue; fi; \
	  $(call spare_clocks_run,$${corner}) || { tail -5 $(SPARE_WORK)/clocks_$${corner}_log.txt; \
	    echo "spare_report_bad: no $$corner clock table: $(SPARE_WORK)/clocks_$${corner}_log.txt"; exit 1; }; \
	done
	@ran=0; for bad in $(SPARE_CASES); do \
	  check=$$(sed -n 's/^# expect: *//p' $$bad); \
	  build=$$(sed -n 's/^# build: *//p' $$bad); \
	  if [ -n "$$build" ] && [ "$$build" != "$(notdir $(BUILD))" ]; then \
	    echo "spare_report_bad: $$bad is for build $$build, not run"; continue; \
	  fi; \
	  if [ "$$check" = used_spares ] && [ -n "$(SPARE_ALLOW_USED)" ]; then \
	    echo "spare_report_bad: $$bad not run, the level allows used spares"; continue; \
	  fi; \
	  ran=$$((ran + 1)); \
	  copy=$(SPARE_WORK)/bad/$$(basename $$bad .case); \
	  rm -f $$copy.txt; \
	  python3 $(SPARE_CASE_DIR)/spare_case.py $$bad $(SPARE_DEF) $$copy.def > $$copy.log 2>&1 || \
	    { cat $$copy.log; echo "spare_report_bad: $$bad could not be made"; exit 1; }; \
	  if $(call spare_report_run,$$copy.def,$$copy.txt) >> $$copy.log 2>&1; then \
	    echo "spare_report passed $$bad"; exit 1; \
	  elif [ -z "$$check" ] || ! grep -q "^FAIL  $$check " $$copy.txt 2>/dev/null; then \
	    echo "spare_report did not refuse $$bad on '$$check': $$copy.txt"; exit 1; \
	  fi; \
	  grep "^FAIL  $$check " $$copy.txt; \
	  echo "spare_report refused $$bad on $$check, as it must"; \
	  rm -f $$copy.def; \
	done; \
	[ $$ran -gt 0 ] || { echo "spare_report_bad: no case for build $(notdir $(BUILD))"; exit 1; }; \
	echo "spare_report_bad: $$ran cases refused"

# The same report on the stitched layout, before the clock tree, with ideal
# clocks and no parasitics, for continuous integration.
SPARE_PLACED_DIR  = $(BUILD)/spare_placed
SPARE_PLACED_VARS = SPARE_DEF=$(BUILD)/scan_stitch/$(DESIGN_TOP).def SPARE_SPEF=none \
                    SPARE_WORK=$(SPARE_PLACED_DIR) REPORTS_DIR=$(SPARE_PLACED_DIR)/report

.PHONY: spare_report_placed spare_report_placed_bad

spare_report_placed spare_report_placed_bad: $(BUILD)/scan_stitch/$(DESIGN_TOP).def
	@$(MAKE) --no-print-directory $(subst _placed,,$@) $(SPARE_PLACED_VARS)

# ----------------------------------------------------------------------------

sp_%: $(SP_DESIGN)
	@$(SP_MAKE) $*

# ----------------------------------------------------------------------------
# Release 1.5: the channel 3 apply fix, a metal-only ECO on the spare base
# ----------------------------------------------------------------------------

# The base's RTL and bench with the fix in sp_eco/, in a copy of their own.
# Synthesis of the patched copy is the reference netlist of the ECO, whose
# layout is the base's routed database with spares rewired and only the
# changed nets routed. Every target of this Makefile runs on it as
# spe_TARGET.
SPE_LEVEL       = maritime_cmb12_sp-eco
SPE_DIR         = $(BUILD)/spe
SPE_SOURCE      = $(SPE_DIR)/source
SPE_DESIGN      = $(SPE_DIR)/design.json
SPE_PATCHES     = $(sort $(wildcard sp_eco/*.patch))
SPE_RTL         = $(subst $(CMB12_SOURCE)/,$(SPE_SOURCE)/,$(CMB12_RTL))
SPE_BASE_DB     = $(SP_DIR)/route_eco/$(CMB12_TOP).odb
SPE_MAKE        = $(MAKE) --no-print-directory SETTINGS=$(SP_SETTINGS) BUILD=$(SPE_DIR) LEVEL=$(SPE_LEVEL) \
                  STITCH_REPORT=$(SP_DIR)/scan_stitch/scan_chains.txt \
                  RTL_FILES="$(SPE_RTL)" TB_DIR=$(SPE_SOURCE)/tb FINISH_FROM=spare_eco SPARE_ECO_BASE=$(SPE_BASE_DB) \
                  GATE_SOURCE=$(SPE_SOURCE) GATE_DESIGN=$(SPE_DESIGN) GATE_DIR=$(SPE_DIR) \
                  SCAN_BAD_CASE=$(CMB12_CASES)/scan_shift_bad.v RESET_BAD_CASE=$(CMB12_CASES)/reset_state_bad.v \
                  HANDOFF_CASE_DIR=$(CMB135_CASES) REPORTS_DIR=runs/reports/spe PICTURE_DIR=runs/spe \
                  ENGINE_GATE_CASE=$(LP_CASES)/engine_gate_stuck.patch \
                  CROSSING_BESIDE=runs/reports/sp/crossing_report.txt

.PHONY: spe_source

$(SPE_SOURCE)/inputs.sha256: FORCE
	@mkdir -p $(SPE_SOURCE)
	@$(HASH) $@ design.json $(RTL_FILES) $(BENCH_FILES) $(ECO_PATCHES) $(CMB12_PATCHES) $(CMB12_RUNS) \
	  $(CMB135_ASSERTION_PATCH) $(LP_PATCHES) $(SPE_PATCHES) $(SP_SETTINGS) scripts/eco_design.py

$(SPE_DESIGN): $(SPE_SOURCE)/inputs.sha256
	@test -n "$(LP_PATCHES)" -a -n "$(SPE_PATCHES)" || (echo "spe: no patches"; exit 1)
	@rm -rf $(SPE_SOURCE)/rtl $(SPE_SOURCE)/tb $(SPE_SOURCE)/design.json $@
	@cp -r rtl tb design.json $(SPE_SOURCE)/
	@for patch in $(ECO_PATCHES) $(CMB12_PATCHES) $(CMB135_ASSERTION_PATCH) $(LP_PATCHES) $(SPE_PATCHES); do \
	  echo "spe: $$patch"; patch -p1 -s -d $(SPE_SOURCE) < $$patch || exit 1; \
	done
	@python3 scripts/eco_design.py $(SPE_SOURCE)/design.json $(SPE_SOURCE) --top $(CMB12_TOP) \
	  --rename $(CMB12_RENAME) --plusargs $(CMB12_RUNS) \
	  --flow-config $(SP_SETTINGS) --flow-sdc constraints/func.sdc > $@.tmp && mv $@.tmp $@

spe_source: $(SPE_DESIGN)

# The base's routed database comes first, brought up to date in its own
# build folder.
spe_%: $(SPE_DESIGN) $(SP_DESIGN)
	@$(SP_MAKE) route_eco
	@$(SPE_MAKE) $*

# ----------------------------------------------------------------------------
# Release 1.6: the mends of the three hand-offs
# ----------------------------------------------------------------------------

# The mends in fixes/ go onto the RTL and bench of each hand-off: release 1.1
# of maritime_cmb, and releases 1.3 (135 MHz) and 1.5 (117.5 MHz) of
# maritime_cmb12. fixes/engine/ holds the released channel engine's part,
# fixes/engine_lp/ the held-slot engine's, and fixes/bench/ the tests, which
# serve the two-engine and the three-engine bench alike. Each
# level is laid out anew in a build folder of its own, and every target of
# this Makefile runs on them as fix_TARGET, fix135_TARGET and fixsp_TARGET.
FIX_COMMON      = $(sort $(wildcard fixes/*.patch))
FIX_ENGINE      = $(sort $(wildcard fixes/engine/*.patch))
FIX_ENGINE_LP   = $(sort $(wildcard fixes/engine_lp/*.patch))
FIX_BENCH       = $(sort $(wildcard fixes/bench/*.patch))

# fix_source_rules name, folder, patches, design arguments: the patched copy
# of a level and its design description
define fix_source_rules
$(2)/source/inputs.sha256: FORCE
	@mkdir -p $(2)/source
	@$$(HASH) $$@ design.json $$(RTL_FILES) $$(BENCH_FILES) $(3) $(filter %.mk %.tcl %.txt %.sdc,$(4)) \
	  scripts/eco_design.py -- "DESIGN_ARGUMENTS=$(4)"

$(2)/design.json: $(2)/source/inputs.sha256
	@test -n "$(strip $(FIX_COMMON))" || (echo "$(1): no patches in fixes/"; exit 1)
	@rm -rf $(2)/source/rtl $(2)/source/tb $(2)/source/design.json $$@
	@cp -r rtl tb design.json $(2)/source/
	@for patch in $(3); do \
	  echo "$(1): $$$$patch"; patch -p1 -s --no-backup-if-mismatch -d $(2)/source < $$$$patch || exit 1; \
	done
	@python3 scripts/eco_design.py $(2)/source/design.json $(2)/source $(4) > $$@.tmp && mv $$@.tmp $$@

$(1)_source: $(2)/design.json
endef

# Release 1.6 of maritime_cmb: release 1.1's patches, the clocking patch of
# release 1.3 and the mends, on release 1.0's outline.
FIX_LEVEL       = maritime_cmb-fix
FIX_DIR         = $(BUILD)/fix
FIX_SOURCE      = $(FIX_DIR)/source
FIX_DESIGN      = $(FIX_DIR)/design.json
FIX_SETTINGS    = flow/maritime_cmb_fix.mk
FIX_PATCHES     = $(ECO_PATCHES) $(CMB135_ASSERTION_PATCH) $(FIX_COMMON) $(FIX_ENGINE) $(FIX_BENCH)
FIX_RTL         = $(subst $(ECO_SOURCE)/,$(FIX_SOURCE)/,$(ECO_RTL))
FIX_MAKE        = $(MAKE) --no-print-directory SETTINGS=$(FIX_SETTINGS) BUILD=$(FIX_DIR) \
                  RTL_FILES="$(FIX_RTL)" TB_DIR=$(FIX_SOURCE)/tb \
                  GATE_SOURCE=$(FIX_SOURCE) GATE_DESIGN=$(FIX_DESIGN) GATE_DIR=$(FIX_DIR) \
                  REPORTS_DIR=runs/reports/fix PICTURE_DIR=runs/fix \
                  CROSSING_BESIDE=runs/reports/crossing_report.txt

# Release 1.6 of the speed grade: release 1.3's patches and the mends.
FIX135_LEVEL    = maritime_cmb12_135-fix
FIX135_DIR      = $(BUILD)/fix135
FIX135_SOURCE   = $(FIX135_DIR)/source
FIX135_DESIGN   = $(FIX135_DIR)/design.json
FIX135_SETTINGS = flow/maritime_cmb12_135_fix.mk
FIX135_PATCHES  = $(ECO_PATCHES) $(CMB12_PATCHES) $(CMB135_PATCHES) $(FIX_COMMON) $(FIX_ENGINE) $(FIX_BENCH)
FIX135_RTL      = $(subst $(CMB12_SOURCE)/,$(FIX135_SOURCE)/,$(CMB12_RTL))
FIX135_MAKE     = $(MAKE) --no-print-directory SETTINGS=$(FIX135_SETTINGS) BUILD=$(FIX135_DIR) \
                  RTL_FILES="$(FIX135_RTL)" TB_DIR=$(FIX135_SOURCE)/tb \
                  GATE_SOURCE=$(FIX135_SOURCE) GATE_DESIGN=$(FIX135_DESIGN) GATE_DIR=$(FIX135_DIR) \
                  SCAN_BAD_CASE=$(CMB12_CASES)/scan_shift_bad.v RESET_BAD_CASE=$(CMB12_CASES)/reset_state_bad.v \
                  HANDOFF_CASE_DIR=$(CMB135_CASES) REPORTS_DIR=runs/reports/fix135 PICTURE_DIR=runs/fix135 \
                  CLOCK_BAD_CASE=$(CMB135_CASES)/clock_memory_lag.tcl \
                  CROSS_BAD_CASE=$(CMB135_CASES)/crossing_unexplained.sdc \
                  CROSSING_BESIDE=runs/reports/cmb135/crossing_report.txt

# Release 1.6 of maritime_cmb12 at 117.5 MHz: release 1.5's patches and the
# mends, laid out with the spare clusters of release 1.5's base.
FIXSP_LEVEL     = maritime_cmb12_sp-fix
FIXSP_DIR       = $(BUILD)/fixsp
FIXSP_SOURCE    = $(FIXSP_DIR)/source
FIXSP_DESIGN    = $(FIXSP_DIR)/design.json
FIXSP_SETTINGS  = flow/maritime_cmb12_sp_fix.mk
FIXSP_PATCHES   = $(ECO_PATCHES) $(CMB12_PATCHES) $(CMB135_ASSERTION_PATCH) $(LP_PATCHES) $(SPE_PATCHES) \
                  $(FIX_COMMON) $(FIX_ENGINE_LP) $(FIX_BENCH)
FIXSP_RTL       = $(subst $(CMB12_SOURCE)/,$(FIXSP_SOURCE)/,$(CMB12_RTL))
FIXSP_MAKE      = $(MAKE) --no-print-directory SETTINGS=$(FIXSP_SETTINGS) BUILD=$(FIXSP_DIR) \
                  RTL_FILES="$(FIXSP_RTL)" TB_DIR=$(FIXSP_SOURCE)/tb \
                  GATE_SOURCE=$(FIXSP_SOURCE) GATE_DESIGN=$(FIXSP_DESIGN) GATE_DIR=$(FIXSP_DIR) \
                  SCAN_BAD_CASE=$(CMB12_CASES)/scan_shift_bad.v RESET_BAD_CASE=$(CMB12_CASES)/reset_state_bad.v \
                  HANDOFF_CASE_DIR=$(CMB135_CASES) REPORTS_DIR=runs/reports/fixsp PICTURE_DIR=runs/fixsp \
                  ENGINE_GATE_CASE=$(LP_CASES)/engine_gate_stuck.patch \
                  CROSSING_BESIDE=runs/reports/sp/crossing_report.txt

.PHONY: fix_source fix135_source fixsp_source

$(eval $(call fix_source_rules,fix,$(FIX_DIR),$(FIX_PATCHES),--flow-config $(FIX_SETTINGS) --flow-sdc constraints/func.sdc))
$(eval $(call fix_source_rules,fix135,$(FIX135_DIR),$(FIX135_PATCHES),--top $(CMB12_TOP) --rename $(CMB12_RENAME) --plusargs $(CMB12_RUNS) --periods $(CMB135_PERIODS) --flow-config $(FIX135_SETTINGS) --flow-sdc constraints/func_135.sdc))
$(eval $(call fix_source_rules,fixsp,$(FIXSP_DIR),$(FIXSP_PATCHES),--top $(CMB12_TOP) --rename $(CMB12_RENAME) --plusargs $(CMB12_RUNS) --flow-config $(FIXSP_SETTINGS) --flow-sdc constraints/func.sdc))

# The bench with the mends' tests on the released RTL of each hand-off, in
# copies of their own. Each case of FIX_RELEASED_CASES names a level, a run
# of its bench and a line; the run must fail on the released RTL with that
# line in its log, and passes in the level's own bench check.
FIX_RELEASED_DIR   = $(BUILD)/fix_released
FIX_RELEASED_CASES = tests/cases/fixes/released_runs.txt

$(eval $(call fix_source_rules,released_fix,$(FIX_RELEASED_DIR)/fix,$(ECO_PATCHES) $(FIX_BENCH),))
$(eval $(call fix_source_rules,released_fix135,$(FIX_RELEASED_DIR)/fix135,$(ECO_PATCHES) $(CMB12_PATCHES) $(CMB135_PATCHES) $(FIX_BENCH),--top $(CMB12_TOP) --rename $(CMB12_RENAME) --plusargs $(CMB12_RUNS) --periods $(CMB135_PERIODS)))
$(eval $(call fix_source_rules,released_fixsp,$(FIX_RELEASED_DIR)/fixsp,$(ECO_PATCHES) $(CMB12_PATCHES) $(CMB135_ASSERTION_PATCH) $(LP_PATCHES) $(SPE_PATCHES) $(FIX_BENCH),--top $(CMB12_TOP) --rename $(CMB12_RENAME) --plusargs $(CMB12_RUNS)))

# bench_run design description, run name, folder: one run of a copy's bench
# at the description's clk_main period
bench_run = rm -rf $(3) && mkdir -p $(3) && \
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
    $(1) > $(3)/design.f && \
  { printf '%s\n' $(GATE_MODELS); cat $(3)/design.f; } > $(3)/files.f && \
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
    runs = [run.split() for run in d["bench"]["plusargs"] if "+test=" + sys.argv[2] in run.split()]; \
    periods = [clock["period_ns"] for clock in d["clocks"] if clock["port"] == "clk_main"]; \
    sys.exit("bench_run: not one run " + sys.argv[2]) if len(runs) != 1 else None; \
    print("\n".join([arg for arg in runs[0] if not arg.startswith("+verilator")] + ["+period_ns=%s" % periods[0]]))' \
    $(1) $(2) > $(3)/plusargs.f && \
  python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(1) > $(3)/top.txt && \
  $(call sim_gate,$(3)/files.f,$$(cat $(3)/top.txt),$$(sed -n 's/^+seed=//p' $(3)/plusargs.f),$(3)/plusargs.f) \
    > $(3)/sim.txt 2>&1 && \
  tail -1 $(3)/sim.txt | grep -q '^BENCH PASS'

.PHONY: fix_tests_released

fix_tests_released: released_fix_source released_fix135_source released_fixsp_source
	@test -s $(FIX_RELEASED_CASES) || { echo "fix_tests_released: no cases in $(FIX_RELEASED_CASES)"; exit 1; }
	@status=0; count=0; \
	while read -r level run expected; do \
	  case "$$level" in ''|'#'*) continue ;; esac; \
	  count=$$((count + 1)); \
	  folder=$(FIX_RELEASED_DIR)/runs/$$level-$$run; \
	  if $(call bench_run,$(FIX_RELEASED_DIR)/$$level/design.json,$$run,$$folder); then \
	    echo "FAIL  $$level $$run passed on the released RTL: $$folder/sim.txt"; status=1; \
	  elif ! grep -q -F -- "$$expected" $$folder/sim.txt; then \
	    echo "FAIL  $$level $$run failed, but not on '$$expected': $$folder/sim.txt"; status=1; \
	  else \
	    echo "pass  $$level $$run failed on the released RTL at: $$(grep -m1 -F -- "$$expected" $$folder/sim.txt)"; \
	  fi; \
	done < $(FIX_RELEASED_CASES); \
	echo "fix_tests_released: $$count cases"; \
	exit $$status

# The memory control bench of the mends' tests (tb/tb_memory_controls.sv)
# reads the control pins of the banks and code memories inside the design
# while rst_main_n falls at several points of a clk_main cycle, and fails
# when one changes between clock edges. The sign-off command's benches may
# not reach inside the design, so it runs here, on a level's copy. Its bad
# case is the same bench on the level's released RTL, which must fail on
# the line that the case file expects.
MEMORY_BENCH     = tb_memory_controls
MEMORY_RELEASED ?=
MEMORY_CASE      = tests/cases/fixes/memory_controls_released.txt

# memory_controls_run design description, folder
memory_controls_run = rm -rf $(2) && mkdir -p $(2) && \
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("+define+CMB_TOP=" + d["top"]); \
    print("\n".join(d["files"]))' $(1) > $(2)/design.f && \
  { printf '%s\n' $(GATE_MODELS); cat $(2)/design.f; \
    dirname $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["files"][0])' $(1)) | \
      sed 's|$$|/$(MEMORY_BENCH).sv|'; } > $(2)/files.f && \
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
    print("+period_ns=%s" % [clock["period_ns"] for clock in d["clocks"] if clock["port"] == "clk_main"][0])' \
    $(1) > $(2)/plusargs.f && \
  $(call sim_gate,$(2)/files.f,$(MEMORY_BENCH),1,$(2)/plusargs.f) > $(2)/sim.txt 2>&1 && \
  tail -1 $(2)/sim.txt | grep -q '^BENCH PASS'

.PHONY: memory_controls memory_controls_bad

memory_controls: $(GATE_DESIGN)
	@$(call memory_controls_run,$(GATE_DESIGN),$(GATE_DIR)/memory_controls); status=$$?; \
	  grep -E 'FAIL|BENCH (PASS|FAIL)' $(GATE_DIR)/memory_controls/sim.txt | tail -4; exit $$status

memory_controls_bad: $(MEMORY_RELEASED)
	@test -n "$(MEMORY_RELEASED)" || { echo "memory_controls_bad: MEMORY_RELEASED is needed"; exit 1; }
	@check=$$(sed -n 's/^# expect: *//p' $(MEMORY_CASE)); \
	log=$(GATE_DIR)/memory_controls_bad/sim.txt; \
	if $(call memory_controls_run,$(MEMORY_RELEASED),$(GATE_DIR)/memory_controls_bad); then \
	  echo "memory_controls passed the released RTL: $$log"; exit 1; \
	elif [ -z "$$check" ] || ! grep -q -F -- "$$check" $$log; then \
	  echo "memory_controls did not refuse the released RTL on '$$check': $$log"; exit 1; \
	fi; \
	grep -m 3 -F -- "$$check" $$log; \
	echo "memory_controls refused the released RTL, as it must"

fix_%: $(FIX_DESIGN)
	@$(FIX_MAKE) $*

fix135_%: $(FIX135_DESIGN)
	@$(FIX135_MAKE) $*

fixsp_%: $(FIXSP_DESIGN)
	@$(FIXSP_MAKE) $*

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF_FLAGS       ?=
ECO_SIGNOFF_FLAGS   ?= $(SIGNOFF_FLAGS)
CMB12_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
CMB135_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
LP_SIGNOFF_FLAGS     ?= $(SIGNOFF_FLAGS)
SP_SIGNOFF_FLAGS     ?= $(SIGNOFF_FLAGS)
SPE_SIGNOFF_FLAGS    ?= $(SIGNOFF_FLAGS)
FIX_SIGNOFF_FLAGS    ?= $(SIGNOFF_FLAGS)
FIX135_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
FIXSP_SIGNOFF_FLAGS  ?= $(SIGNOFF_FLAGS)
OWN_CHECKS           = scan_shift reset_state clock_report crossing_report check_floorplan_routed \
                       handoff_check
OWN_BAD_CHECKS       = scan_shift_bad reset_state_bad clock_report_bad crossing_report_bad \
                       check_floorplan_bad handoff_check_bad
ECO_OWN_CHECKS       = $(OWN_CHECKS) engine_gate survivor_proof $(OWN_BAD_CHECKS) engine_gate_bad \
                       survivor_proof_bad
CMB12_OWN_CHECKS     = $(OWN_CHECKS) sram_report engine_gate bench_count survivor_proof \
                       $(OWN_BAD_CHECKS) sram_report_bad engine_gate_bad bench_count_bad survivor_proof_bad
CMB135_OWN_CHECKS    = $(OWN_CHECKS) sram_report check_footprint engine_gate bench_count survivor_proof \
                       reset_run $(OWN_BAD_CHECKS) sram_report_bad check_footprint_bad engine_gate_bad \
                       bench_count_bad survivor_proof_bad reset_run_bad
LP_OWN_CHECKS        = $(OWN_CHECKS) sram_report check_footprint engine_gate slot_gates slot_gates_held \
                       bench_count survivor_proof apply_probe power_split $(OWN_BAD_CHECKS) sram_report_bad \
                       check_footprint_bad engine_gate_bad slot_gates_bad slot_gates_held_bad bench_count_bad \
                       survivor_proof_bad apply_probe_bad power_split_bad
SP_OWN_CHECKS        = $(LP_OWN_CHECKS) spare_report spare_report_bad
SPE_OWN_CHECKS       = $(SP_OWN_CHECKS)

# The levels are signed off at most LEVEL_SLOTS side by side, each
# level with this many cores for the sign-off command and its own checks, so
# that memory stays within the machine's. The layouts are built first, at
# THREADS, since the router repeats a run exactly only at a fixed count.
LEVEL_THREADS ?= 7
LEVEL_SLOTS   ?= 2

# signoff_level configuration, out folder, flags, make command and target
# prefix, own folder, excerpt folder, own checks. Every check runs, even after one fails, and the level
# fails at the end if any did.
define signoff_level
status=0; \
echo "signoff: $(2)_log.txt"; \
signoff run signoff/$(1).toml -D build=$(BUILD) --out $(2) -j $(LEVEL_THREADS) $(3) \
  > $(2)_log.txt 2>&1 || status=1; \
tail -1 $(2)_log.txt; \
mkdir -p $(5); \
for check in $(7); do \
  $(4)$$check > $(5)/$$check.txt 2>&1; code=$$?; \
  echo "exit $$code" >> $(5)/$$check.txt; \
  test $$code -eq 0 || status=1; \
  echo "$$check: exit $$code"; \
done; \
python3 scripts/signoff_excerpts.py --signoff $(2)/report.json \
  --signoff-log $(2)_log.txt --own $(5) --checks $(7) \
  --out $(6) || status=1; \
test $$status -eq 0
endef

LEVEL_MAKE = $(MAKE) --no-print-directory THREADS=$(LEVEL_THREADS)

# The own checks of the ECO layout run in a make of the ECO's build folder,
# and the engine gate bench and the survivor proof in this one, on the
# patched copy.
eco_check_engine_gate eco_check_engine_gate_bad eco_check_survivor_proof eco_check_survivor_proof_bad:
	@$(MAKE) --no-print-directory $(patsubst eco_check_%,%,$@)

eco_check_%:
	@$(ECO_MAKE) $*

# The SRAM slack report of the derivative is written to its reports folder
# under the run that RUN names.
own12_sram_report:
	@$(CMB12_MAKE) sram_report RUN="$(or $(RUN),of make signoff)"

# The survivor proof of release 1.1 on the derivative's copy of clips().
own12_survivor_proof own12_survivor_proof_bad: $(CMB12_DESIGN)
	@$(MAKE) --no-print-directory $(patsubst own12_%,%,$@) SURVIVOR_DIR=$(CMB12_DIR) \
	  SURVIVOR_DESIGN=$(CMB12_DESIGN) SURVIVOR_SOURCE=$(CMB12_SOURCE)/rtl/cmb_combiner.sv

own12_%:
	@$(CMB12_MAKE) $*

# The speed grade's own checks. The footprint is compared with release
# 1.2's routed abstract and layout, and the resets run and its bad case run
# in this make, on the speed grade's copy.
own135_sram_report:
	@$(CMB135_MAKE) sram_report RUN="$(or $(RUN),of make signoff)"

own135_check_footprint own135_check_footprint_bad: $(CMB12_DIR)/finish/$(CMB12_TOP).lef
	@$(CMB135_MAKE) $(patsubst own135_%,%,$@) FOOTPRINT_LEF=$(CMB12_DIR)/finish/$(CMB12_TOP).lef \
	  FOOTPRINT_DEF=$(CMB12_DIR)/finish/$(CMB12_TOP).def

own135_survivor_proof own135_survivor_proof_bad: $(CMB135_DESIGN)
	@$(MAKE) --no-print-directory $(patsubst own135_%,%,$@) SURVIVOR_DIR=$(CMB135_DIR) \
	  SURVIVOR_DESIGN=$(CMB135_DESIGN) SURVIVOR_SOURCE=$(CMB135_SOURCE)/rtl/cmb_combiner.sv

own135_reset_run own135_reset_run_bad:
	@$(MAKE) --no-print-directory $(patsubst own135_%,cmb135_%,$@)

own135_%:
	@$(CMB135_MAKE) $*

# The power recovery's own checks. The footprint is compared with release
# 1.2's routed abstract and layout, the apply probe runs its engines beside
# release 1.2's, and the power split reads the level's sign-off folder.
ownlp_sram_report:
	@$(LP_MAKE) sram_report RUN="$(or $(RUN),of make signoff)"

ownlp_check_footprint ownlp_check_footprint_bad: $(CMB12_DIR)/finish/$(CMB12_TOP).lef
	@$(LP_MAKE) $(patsubst ownlp_%,%,$@) FOOTPRINT_LEF=$(CMB12_DIR)/finish/$(CMB12_TOP).lef \
	  FOOTPRINT_DEF=$(CMB12_DIR)/finish/$(CMB12_TOP).def

ownlp_survivor_proof ownlp_survivor_proof_bad: $(LP_DESIGN)
	@$(MAKE) --no-print-directory $(patsubst ownlp_%,%,$@) SURVIVOR_DIR=$(LP_DIR) \
	  SURVIVOR_DESIGN=$(LP_DESIGN) SURVIVOR_SOURCE=$(LP_SOURCE)/rtl/cmb_combiner.sv

ownlp_apply_probe ownlp_apply_probe_bad ownlp_slot_gates ownlp_slot_gates_bad: $(LP_DESIGN) $(CMB12_DESIGN)
	@$(MAKE) --no-print-directory $(patsubst ownlp_%,lp_%,$@) THREADS=1

ownlp_slot_gates_held ownlp_slot_gates_held_bad: $(LP_DESIGN)
	@$(MAKE) --no-print-directory $(patsubst ownlp_%,%,$@) THREADS=1

ownlp_power_split ownlp_power_split_bad:
	@$(MAKE) --no-print-directory $(patsubst ownlp_%,%,$@) POWER_SPLIT_DIR=$(SIGNOFF_DIR)/lp \
	  POWER_SPLIT_OUT=$(LP_DIR)/own/power_split.txt OWN_DIR=$(LP_DIR)/own

ownlp_%:
	@$(LP_MAKE) $*

# The spare base's own checks are release 1.4's, on the base's copy and
# layout, and the spare report. The probe and the slot gate checks run
# release 1.4's rules with the base's folders.
ownsp_sram_report:
	@$(SP_MAKE) sram_report RUN="$(or $(RUN),of make signoff)"

ownsp_spare_report:
	@$(SP_MAKE) spare_report RUN="$(or $(RUN),of make signoff)"

ownsp_check_footprint ownsp_check_footprint_bad: $(CMB12_DIR)/finish/$(CMB12_TOP).lef
	@$(SP_MAKE) $(patsubst ownsp_%,%,$@) FOOTPRINT_LEF=$(CMB12_DIR)/finish/$(CMB12_TOP).lef \
	  FOOTPRINT_DEF=$(CMB12_DIR)/finish/$(CMB12_TOP).def

ownsp_survivor_proof ownsp_survivor_proof_bad: $(SP_DESIGN)
	@$(MAKE) --no-print-directory $(patsubst ownsp_%,%,$@) SURVIVOR_DIR=$(SP_DIR) \
	  SURVIVOR_DESIGN=$(SP_DESIGN) SURVIVOR_SOURCE=$(SP_SOURCE)/rtl/cmb_combiner.sv

ownsp_apply_probe ownsp_apply_probe_bad ownsp_slot_gates ownsp_slot_gates_bad: $(SP_DESIGN) $(CMB12_DESIGN)
	@$(MAKE) --no-print-directory $(patsubst ownsp_%,lp_%,$@) LP_DIR=$(SP_DIR) LP_SOURCE=$(SP_SOURCE) THREADS=1

ownsp_slot_gates_held ownsp_slot_gates_held_bad: $(SP_DESIGN)
	@$(MAKE) --no-print-directory $(patsubst ownsp_%,%,$@) HELD_SOURCE=$(SP_SOURCE) HELD_DESIGN=$(SP_DESIGN) \
	  HELD_DIR=$(SP_DIR)/slot_gates_held THREADS=1

ownsp_power_split ownsp_power_split_bad:
	@$(MAKE) --no-print-directory $(patsubst ownsp_%,%,$@) POWER_SPLIT_DIR=$(SIGNOFF_DIR)/sp \
	  POWER_SPLIT_OUT=$(SP_DIR)/own/power_split.txt OWN_DIR=$(SP_DIR)/own

ownsp_%:
	@$(SP_MAKE) $*

# Release 1.5's own checks are the base's on the revision's copy and layout.
# The apply probe holds the fixed engines to the model in every case, and
# its bad case is release 1.4's engine. The spare report allows the spares
# that the ECO used and reads the base's cluster table.
SPE_SPARE_VARS = SPARE_ALLOW_USED=1 SPARE_CLUSTERS=$(SP_DIR)/spares/spare_clusters.txt

ownspe_sram_report:
	@$(SPE_MAKE) sram_report RUN="$(or $(RUN),of make signoff)"

ownspe_spare_report:
	@$(SPE_MAKE) spare_report $(SPE_SPARE_VARS) RUN="$(or $(RUN),of make signoff)"

ownspe_spare_report_bad:
	@$(SPE_MAKE) spare_report_bad $(SPE_SPARE_VARS)

ownspe_check_footprint ownspe_check_footprint_bad: $(CMB12_DIR)/finish/$(CMB12_TOP).lef
	@$(SPE_MAKE) $(patsubst ownspe_%,%,$@) FOOTPRINT_LEF=$(CMB12_DIR)/finish/$(CMB12_TOP).lef \
	  FOOTPRINT_DEF=$(CMB12_DIR)/finish/$(CMB12_TOP).def

ownspe_survivor_proof ownspe_survivor_proof_bad: $(SPE_DESIGN)
	@$(MAKE) --no-print-directory $(patsubst ownspe_%,%,$@) SURVIVOR_DIR=$(SPE_DIR) \
	  SURVIVOR_DESIGN=$(SPE_DESIGN) SURVIVOR_SOURCE=$(SPE_SOURCE)/rtl/cmb_combiner.sv

ownspe_apply_probe: $(SPE_DESIGN) $(CMB12_DESIGN)
	@$(MAKE) --no-print-directory fixed_apply_probe FIXED_SOURCE=$(SPE_SOURCE) FIXED_DIR=$(SPE_DIR) THREADS=1

ownspe_apply_probe_bad: $(SPE_DESIGN) $(CMB12_DESIGN) $(LP_DESIGN)
	@$(MAKE) --no-print-directory fixed_apply_probe_bad UNFIXED_SOURCE=$(LP_SOURCE) FIXED_DIR=$(SPE_DIR) THREADS=1

ownspe_slot_gates ownspe_slot_gates_bad: $(SPE_DESIGN) $(CMB12_DESIGN)
	@$(MAKE) --no-print-directory $(patsubst ownspe_%,lp_%,$@) LP_DIR=$(SPE_DIR) LP_SOURCE=$(SPE_SOURCE) THREADS=1

ownspe_slot_gates_held ownspe_slot_gates_held_bad: $(SPE_DESIGN)
	@$(MAKE) --no-print-directory $(patsubst ownspe_%,%,$@) HELD_SOURCE=$(SPE_SOURCE) HELD_DESIGN=$(SPE_DESIGN) \
	  HELD_DIR=$(SPE_DIR)/slot_gates_held THREADS=1

ownspe_power_split ownspe_power_split_bad:
	@$(MAKE) --no-print-directory $(patsubst ownspe_%,%,$@) POWER_SPLIT_DIR=$(SIGNOFF_DIR)/spe \
	  POWER_SPLIT_OUT=$(SPE_DIR)/own/power_split.txt OWN_DIR=$(SPE_DIR)/own

ownspe_%:
	@$(SPE_MAKE) $*

# ----------------------------------------------------------------------------
# Release 1.6: own checks
# ----------------------------------------------------------------------------

# Each level of release 1.6 runs the own checks of the release it mends, the
# memory control bench with the level's released RTL as its bad case, and
# the apply probe of the fixed engines with an engine that applies the
# listed channel 3 cases early as its bad case. maritime_cmb adds the resets
# run with its bad case and the runs of the new tests on the released RTL.
FIX_OWN_CHECKS    = $(OWN_CHECKS) engine_gate survivor_proof reset_run memory_controls apply_probe \
                    tests_released $(OWN_BAD_CHECKS) engine_gate_bad survivor_proof_bad reset_run_bad \
                    memory_controls_bad apply_probe_bad
FIX135_OWN_CHECKS = $(CMB135_OWN_CHECKS) memory_controls apply_probe memory_controls_bad apply_probe_bad
FIXSP_OWN_CHECKS  = $(SP_OWN_CHECKS) memory_controls memory_controls_bad
FIX_RESET_CASE    = tests/cases/fixes/reset_assertion_released.txt

# fix_reset_rules prefix, folder, source, design, released level, reverse:
# the resets run of a copy, and its bad case. The bad case is the level's
# released RTL with the ring mends that the run's earlier cases need
# (FIX_RESET_MENDS) and, where the release has it, the clocking patch taken
# back (reverse = yes), so that the run reaches the held-clock case with the
# released clk_qtr period check.
FIX_RESET_MENDS = fixes/02_bank_wait_bound.patch fixes/04_ring_reset_frame.patch

define fix_reset_rules
$(1)reset_run: CMB135_DESIGN = $(4)
$(1)reset_run: $(4)
	@$$(call cmb135_reset_run_in,$(3),$(2)/reset_run); status=$$$$?; \
	  tr '\n' ' ' < $(2)/reset_run/plusargs.f; echo; \
	  grep -h -E '^FIGURE|BENCH (PASS|FAIL)|\] FAIL ' $(2)/reset_run/sim.txt 2>/dev/null | head -8; \
	  test $$$$status -eq 0 || echo "reset_run failed: $(2)/reset_run/sim.txt"; exit $$$$status

$(1)reset_run_bad: CMB135_DESIGN = $$(FIX_RELEASED_DIR)/$(5)/design.json
$(1)reset_run_bad: CMB135_SOURCE = $$(FIX_RELEASED_DIR)/$(5)/source
$(1)reset_run_bad: released_$(5)_source
	@rm -rf $(2)/reset_run_case && cp -r $$(FIX_RELEASED_DIR)/$(5)/source $(2)/reset_run_case
	@for patch in $$(FIX_RESET_MENDS); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(2)/reset_run_case < $$$$patch || exit 1; \
	done
	@if [ "$(6)" = yes ]; then patch -R -f -p1 -s -d $(2)/reset_run_case < $$(CMB135_ASSERTION_PATCH) || exit 1; fi
	@check=$$$$(sed -n 's/^# expect: *//p' $$(FIX_RESET_CASE)); \
	log=$(2)/reset_run_bad/sim.txt; \
	if $$(call cmb135_reset_run_in,$(2)/reset_run_case,$(2)/reset_run_bad); then \
	  echo "reset_run passed the released assertion: $(2)/reset_run_bad"; exit 1; \
	elif [ -z "$$$$check" ] || ! grep -q -F "$$$$check" $$$$log 2>/dev/null || grep -q '\] FAIL ' $$$$log; then \
	  echo "reset_run did not refuse the released assertion alone on '$$$$check': $(2)/reset_run_bad"; exit 1; \
	fi; \
	echo "reset_run failed the released clocking unit at $$$$check, the clk_qtr period check"
endef

$(eval $(call fix_reset_rules,ownfix_,$(FIX_DIR),$(FIX_SOURCE),$(FIX_DESIGN),fix,no))
$(eval $(call fix_reset_rules,ownfix135_,$(FIX135_DIR),$(FIX135_SOURCE),$(FIX135_DESIGN),fix135,yes))

ownfix_survivor_proof ownfix_survivor_proof_bad: $(FIX_DESIGN)
	@$(MAKE) --no-print-directory $(patsubst ownfix_%,%,$@) SURVIVOR_DIR=$(FIX_DIR) \
	  SURVIVOR_DESIGN=$(FIX_DESIGN) SURVIVOR_SOURCE=$(FIX_SOURCE)/rtl/cmb_combiner.sv

ownfix_memory_controls_bad: released_fix_source
	@$(FIX_MAKE) memory_controls_bad MEMORY_RELEASED=$(FIX_RELEASED_DIR)/fix/design.json

ownfix_apply_probe: $(FIX_DESIGN) $(CMB12_DESIGN)
	@$(MAKE) --no-print-directory fixed_apply_probe FIXED_SOURCE=$(FIX_SOURCE) FIXED_DIR=$(FIX_DIR) THREADS=1

ownfix_apply_probe_bad: $(FIX_DESIGN) $(CMB12_DESIGN) $(LP_DESIGN)
	@$(MAKE) --no-print-directory fixed_apply_probe_bad UNFIXED_SOURCE=$(LP_SOURCE) FIXED_DIR=$(FIX_DIR) THREADS=1

ownfix_tests_released:
	@$(MAKE) --no-print-directory fix_tests_released THREADS=1

ownfix_%:
	@$(FIX_MAKE) $*

ownfix135_sram_report:
	@$(FIX135_MAKE) sram_report RUN="$(or $(RUN),of make signoff)"

ownfix135_check_footprint ownfix135_check_footprint_bad: $(CMB12_DIR)/finish/$(CMB12_TOP).lef
	@$(FIX135_MAKE) $(patsubst ownfix135_%,%,$@) FOOTPRINT_LEF=$(CMB12_DIR)/finish/$(CMB12_TOP).lef \
	  FOOTPRINT_DEF=$(CMB12_DIR)/finish/$(CMB12_TOP).def

ownfix135_survivor_proof ownfix135_survivor_proof_bad: $(FIX135_DESIGN)
	@$(MAKE) --no-print-directory $(patsubst ownfix135_%,%,$@) SURVIVOR_DIR=$(FIX135_DIR) \
	  SURVIVOR_DESIGN=$(FIX135_DESIGN) SURVIVOR_SOURCE=$(FIX135_SOURCE)/rtl/cmb_combiner.sv

ownfix135_memory_controls_bad: released_fix135_source
	@$(FIX135_MAKE) memory_controls_bad MEMORY_RELEASED=$(FIX_RELEASED_DIR)/fix135/design.json

ownfix135_apply_probe: $(FIX135_DESIGN) $(CMB12_DESIGN)
	@$(MAKE) --no-print-directory fixed_apply_probe FIXED_SOURCE=$(FIX135_SOURCE) FIXED_DIR=$(FIX135_DIR) THREADS=1

ownfix135_apply_probe_bad: $(FIX135_DESIGN) $(CMB12_DESIGN) $(LP_DESIGN)
	@$(MAKE) --no-print-directory fixed_apply_probe_bad UNFIXED_SOURCE=$(LP_SOURCE) FIXED_DIR=$(FIX135_DIR) THREADS=1

ownfix135_%:
	@$(FIX135_MAKE) $*

ownfixsp_sram_report:
	@$(FIXSP_MAKE) sram_report RUN="$(or $(RUN),of make signoff)"

ownfixsp_spare_report:
	@$(FIXSP_MAKE) spare_report RUN="$(or $(RUN),of make signoff)"

ownfixsp_check_footprint ownfixsp_check_footprint_bad: $(CMB12_DIR)/finish/$(CMB12_TOP).lef
	@$(FIXSP_MAKE) $(patsubst ownfixsp_%,%,$@) FOOTPRINT_LEF=$(CMB12_DIR)/finish/$(CMB12_TOP).lef \
	  FOOTPRINT_DEF=$(CMB12_DIR)/finish/$(CMB12_TOP).def

ownfixsp_survivor_proof ownfixsp_survivor_proof_bad: $(FIXSP_DESIGN)
	@$(MAKE) --no-print-directory $(patsubst ownfixsp_%,%,$@) SURVIVOR_DIR=$(FIXSP_DIR) \
	  SURVIVOR_DESIGN=$(FIXSP_DESIGN) SURVIVOR_SOURCE=$(FIXSP_SOURCE)/rtl/cmb_combiner.sv

ownfixsp_memory_controls_bad: released_fixsp_source
	@$(FIXSP_MAKE) memory_controls_bad MEMORY_RELEASED=$(FIX_RELEASED_DIR)/fixsp/design.json

ownfixsp_apply_probe: $(FIXSP_DESIGN) $(CMB12_DESIGN)
	@$(MAKE) --no-print-directory fixed_apply_probe FIXED_SOURCE=$(FIXSP_SOURCE) FIXED_DIR=$(FIXSP_DIR) THREADS=1

ownfixsp_apply_probe_bad: $(FIXSP_DESIGN) $(CMB12_DESIGN) $(LP_DESIGN)
	@$(MAKE) --no-print-directory fixed_apply_probe_bad UNFIXED_SOURCE=$(LP_SOURCE) FIXED_DIR=$(FIXSP_DIR) THREADS=1

ownfixsp_slot_gates ownfixsp_slot_gates_bad: $(FIXSP_DESIGN) $(CMB12_DESIGN)
	@$(MAKE) --no-print-directory $(patsubst ownfixsp_%,lp_%,$@) LP_DIR=$(FIXSP_DIR) LP_SOURCE=$(FIXSP_SOURCE) THREADS=1

ownfixsp_slot_gates_held ownfixsp_slot_gates_held_bad: $(FIXSP_DESIGN)
	@$(MAKE) --no-print-directory $(patsubst ownfixsp_%,%,$@) HELD_SOURCE=$(FIXSP_SOURCE) HELD_DESIGN=$(FIXSP_DESIGN) \
	  HELD_DIR=$(FIXSP_DIR)/slot_gates_held THREADS=1

ownfixsp_power_split ownfixsp_power_split_bad:
	@$(MAKE) --no-print-directory $(patsubst ownfixsp_%,%,$@) POWER_SPLIT_DIR=$(SIGNOFF_DIR)/fixsp \
	  POWER_SPLIT_OUT=$(FIXSP_DIR)/own/power_split.txt OWN_DIR=$(FIXSP_DIR)/own

ownfixsp_%:
	@$(FIXSP_MAKE) $*

# The databases of releases 1.0, 1.2, 1.3 and 1.4 and of the three levels of
# release 1.6 are built, and the seven levels are then signed off, each with
# its own checks, in the order of SIGNOFF_LEVELS: a
# level starts as soon as one of the LEVEL_SLOTS runs before it ends. The
# levels' lines are printed once all have ended. A run that moves the
# recorded figures takes SIGNOFF_FLAGS=--record.
SIGNOFF_DIR = $(BUILD)/signoff

level_full   = $(call signoff_level,$(DESIGN_TOP),$(SIGNOFF_DIR)/full,$(SIGNOFF_FLAGS),$(LEVEL_MAKE) ,$(OWN_DIR),runs/signoff,$(OWN_CHECKS) $(OWN_BAD_CHECKS))
level_eco    = $(call signoff_level,$(DESIGN_TOP)_eco,$(SIGNOFF_DIR)/eco,$(ECO_SIGNOFF_FLAGS),$(LEVEL_MAKE) eco_check_,$(ECO_DIR)/own,runs/signoff/eco,$(ECO_OWN_CHECKS))
level_cmb12  = $(call signoff_level,$(CMB12_TOP),$(SIGNOFF_DIR)/cmb12,$(CMB12_SIGNOFF_FLAGS),$(LEVEL_MAKE) own12_,$(CMB12_DIR)/own,runs/signoff/cmb12,$(CMB12_OWN_CHECKS))
level_cmb135 = $(call signoff_level,$(CMB135_LEVEL),$(SIGNOFF_DIR)/cmb135,$(CMB135_SIGNOFF_FLAGS),$(LEVEL_MAKE) own135_,$(CMB135_DIR)/own,runs/signoff/cmb135,$(CMB135_OWN_CHECKS))
level_lp     = $(call signoff_level,$(LP_LEVEL),$(SIGNOFF_DIR)/lp,$(LP_SIGNOFF_FLAGS),$(LEVEL_MAKE) ownlp_,$(LP_DIR)/own,runs/signoff/lp,$(LP_OWN_CHECKS))
level_sp     = $(call signoff_level,$(SP_LEVEL),$(SIGNOFF_DIR)/sp,$(SP_SIGNOFF_FLAGS),$(LEVEL_MAKE) ownsp_,$(SP_DIR)/own,runs/signoff/sp,$(SP_OWN_CHECKS))
level_spe    = $(call signoff_level,$(SPE_LEVEL),$(SIGNOFF_DIR)/spe,$(SPE_SIGNOFF_FLAGS),$(LEVEL_MAKE) ownspe_,$(SPE_DIR)/own,runs/signoff/spe,$(SPE_OWN_CHECKS))
level_fix    = $(call signoff_level,$(FIX_LEVEL),$(SIGNOFF_DIR)/fix,$(FIX_SIGNOFF_FLAGS),$(LEVEL_MAKE) ownfix_,$(FIX_DIR)/own,runs/signoff/fix,$(FIX_OWN_CHECKS))
level_fix135 = $(call signoff_level,$(FIX135_LEVEL),$(SIGNOFF_DIR)/fix135,$(FIX135_SIGNOFF_FLAGS),$(LEVEL_MAKE) ownfix135_,$(FIX135_DIR)/own,runs/signoff/fix135,$(FIX135_OWN_CHECKS))
level_fixsp  = $(call signoff_level,$(FIXSP_LEVEL),$(SIGNOFF_DIR)/fixsp,$(FIXSP_SIGNOFF_FLAGS),$(LEVEL_MAKE) ownfixsp_,$(FIXSP_DIR)/own,runs/signoff/fixsp,$(FIXSP_OWN_CHECKS))

SIGNOFF_LEVELS = fixsp fix135 fix lp full cmb135 cmb12

# signoff_pool levels; each level leaves its exit status in a file of its own
define signoff_pool
running=0; \
$(foreach level,$(1),rm -f $(SIGNOFF_DIR)/$(level)_status; \
  if [ $$running -ge $(LEVEL_SLOTS) ]; then wait -n; running=$$((running - 1)); fi; \
  ( ($(level_$(level))); echo $$? > $(SIGNOFF_DIR)/$(level)_status ) > $(SIGNOFF_DIR)/$(level)_level.txt 2>&1 & \
  running=$$((running + 1)); ) \
wait; \
for level in $(1); do \
  echo "== level $$level"; cat $(SIGNOFF_DIR)/$${level}_level.txt; \
  test "$$(cat $(SIGNOFF_DIR)/$${level}_status 2>/dev/null)" = 0 || status=1; \
done
endef

# memory_watch file: the machine's largest memory in use, in MB, sampled
# every 10 s into the file while the levels run
memory_watch = echo 0 > $(1); \
  ( peak=0; while sleep 10; do \
      used=$$(awk '/^MemTotal/ {total = $$2} /^MemAvailable/ {free = $$2} END {print int((total - free) / 1024)}' /proc/meminfo); \
      if [ $$used -gt $$peak ]; then peak=$$used; echo $$peak > $(1); fi; \
    done ) & watch=$$!; disown $$watch

# The pool waits for whichever run ends first, which needs bash.
signoff: SHELL := /bin/bash

signoff:
	$(MAKE) handoff
	$(MAKE) cmb12_handoff
	$(MAKE) cmb135_handoff
	$(MAKE) lp_handoff
	$(MAKE) fix_handoff
	$(MAKE) fix135_handoff
	$(MAKE) fixsp_handoff
	$(MAKE) signoff_levels

# The levels of SIGNOFF_LEVELS alone, on views that are already built.
signoff_levels: SHELL := /bin/bash

signoff_levels:
	@if ps -eo args | grep '^[^ ]*python[^ ]* .*[s]ignoff run' | grep -v -e '--only' -e '--early' | \
	    grep -o 'signoff run.*'; then \
	  echo "another whole sign-off run is going on; wait for it"; exit 1; \
	fi
	@mkdir -p $(SIGNOFF_DIR)
	@status=0; start=$$(date +%s); \
	$(call memory_watch,$(SIGNOFF_DIR)/memory.txt); \
	$(call signoff_pool,$(SIGNOFF_LEVELS)); \
	kill $$watch 2>/dev/null; \
	echo "signoff: $(words $(SIGNOFF_LEVELS)) levels in $$(( ($$(date +%s) - start) / 60 )) min," \
	  "peak memory in use $$(cat $(SIGNOFF_DIR)/memory.txt) MB of $$(awk '/^MemTotal/ {print int($$2 / 1024)}' /proc/meminfo) MB"; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_OUT        = $(BUILD)/ci
CI_CHECKS     = lock,design,bench,coverage,mutants
ECO_CHECKS    = lock,design,frozen,equiv

# The three function groups and the four lanes share the machine's 15 cores
# at these fixed counts, whatever THREADS says.
CI_JOBS         = 4
CI_THREADS      = 4
CI_SIDE_THREADS = 1
CI12_THREADS    = 2

.PHONY: early_signoff eco_early_signoff eco_function

early_signoff: $(PLACED_DEF)
	signoff run signoff/$(LEVEL).toml --early $(PLACED_DEF) --out $(CI_OUT)/early \
	  -j $(THREADS)

# The ECO of release 1.1 on the routed layout: its constraints, and its
# frozen layout and equivalence with the patched RTL's synthesis. Its bench
# runs in release 1.1's function group.
eco_early_signoff: eco_finish
	signoff run signoff/$(DESIGN_TOP)_eco.toml --early $(ECO_FINISH)/$(DESIGN_TOP).def \
	  --out $(CI_OUT)/eco_early -j $(THREADS)

eco_function: eco_finish eco_synth $(BUILD)/finish/$(DESIGN_TOP).def
	signoff run signoff/$(DESIGN_TOP)_eco.toml --only $(ECO_CHECKS) --out $(CI_OUT)/eco_function \
	  -j $(THREADS)

# The steps and their lanes are listed in scripts/ci_run.sh. Each step
# writes its log to build/ci/, and the target prints each step's verdict and
# time. It fails if any step failed.
ci:
	signoff lock
	@MAKE="$(MAKE)" CI_OUT=$(CI_OUT) DESIGN_TOP=$(DESIGN_TOP) \
	  CI_CHECKS=$(CI_CHECKS) CI_JOBS=$(CI_JOBS) CI_THREADS=$(CI_THREADS) \
	  CI_SIDE_THREADS=$(CI_SIDE_THREADS) CI12_THREADS=$(CI12_THREADS) bash scripts/ci_run.sh

clean:
	rm -rf $(SYNTH_DIR) $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/place $(EQUIV_DIR) \
	  $(BUILD)/scan_stitch $(BUILD)/cts $(BUILD)/route $(BUILD)/finish \
	  $(BUILD)/check_flow_bad $(OWN_DIR)
