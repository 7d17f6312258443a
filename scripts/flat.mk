.PHONY: flat-timing flat-timing-kit flat-timing-shift budget-report flat-ir check-top-floorplan check-clock-skew flat-views flat-checks

FLAT_OUT := build/flat
FLAT_THREADS := 4
FLAT_TOP_RESULTS := build/top/results/ihp-sg13g2/lfsu_top/base
FLAT_PART_RESULTS := build/part/results/ihp-sg13g2/lfsu_part/base

# final: each level's signoff outputs; placed: views written here from the placed databases,
# with estimated parasitics and ideal clocks
FLAT_STAGE ?= final
FLAT_PART_SIGNOFF ?= build/signoff/lfsu_part
FLAT_TOP_SIGNOFF ?= build/signoff/lfsu_top

ifeq ($(FLAT_STAGE),placed)
FLAT_PART_NETLIST ?= $(FLAT_OUT)/placed/part.v
FLAT_TOP_NETLIST ?= $(FLAT_OUT)/placed/top.v
FLAT_PART_SPEF ?= $(FLAT_OUT)/placed/part.spef
FLAT_TOP_SPEF ?= $(FLAT_OUT)/placed/top.spef
FLAT_CLOCKS ?= ideal
FLAT_IR_PART_ODB ?= build/part/placed.odb
FLAT_IR_TOP_ODB ?= $(FLAT_TOP_RESULTS)/3_place.odb
FLAT_IR_PART_SPEF ?=
FLAT_IR_TOP_SPEF ?=
FLAT_IR_PART_POWER ?=
FLAT_IR_TOP_POWER ?=
else
FLAT_PART_NETLIST ?= $(FLAT_PART_SIGNOFF)/layout/final.v
FLAT_TOP_NETLIST ?= $(FLAT_TOP_SIGNOFF)/layout/final.v
FLAT_PART_SPEF ?= $(FLAT_PART_SIGNOFF)/parasitics/CORNER_*.spef
FLAT_TOP_SPEF ?= $(FLAT_TOP_SIGNOFF)/parasitics/CORNER_*.spef
FLAT_CLOCKS ?= propagated
FLAT_IR_PART_ODB ?= $(FLAT_PART_RESULTS)/6_final.odb
FLAT_IR_TOP_ODB ?= $(FLAT_TOP_RESULTS)/6_final.odb
FLAT_IR_PART_SPEF ?= $(wildcard $(FLAT_PART_SIGNOFF)/parasitics/typ_*.spef)
FLAT_IR_TOP_SPEF ?= $(wildcard $(FLAT_TOP_SIGNOFF)/parasitics/typ_*.spef)
FLAT_IR_PART_POWER ?= $(FLAT_PART_SIGNOFF)/power/instances.tsv
FLAT_IR_TOP_POWER ?= $(FLAT_TOP_SIGNOFF)/power/instances.tsv
endif

FLAT_SDC ?= flow/top/constraints/func.sdc
FLAT_BUDGET_INSTANCES ?= u_part0 u_part1 u_part2 u_part3
FLAT_BUDGET_SDCS ?= flow/part/constraints/func.sdc flow/part/constraints/shift.sdc
FLAT_BUDGET_DOC ?= doc/budgets.rst
FLAT_FLOORPLAN_ODB ?= $(FLAT_TOP_RESULTS)/3_place.odb
FLAT_PART_VIEW ?= build/part/views/lfsu_part_typ.lib

# One corner a session. A SPEF path may hold the word CORNER, which is replaced by the corner,
# and a wildcard, which the shell expands. The third and fourth arguments name another results
# folder and the standard-cell Liberty (platform or kit), which is the platform's unless given.
flat_sta = FLAT_OUT=$(or $(3),$(FLAT_OUT)) FLAT_STDCELL=$(or $(4),platform) FLAT_CORNER=$$corner FLAT_CLOCKS=$(2) FLAT_SDC=$(FLAT_SDC) \
  FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  FLAT_PART_SPEF=$$(echo $(subst CORNER,$${corner},$(FLAT_PART_SPEF))) FLAT_TOP_SPEF=$$(echo $(subst CORNER,$${corner},$(FLAT_TOP_SPEF))) \
  FLAT_BUDGET_INSTANCES="$(FLAT_BUDGET_INSTANCES)" \
  sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/$(1).tcl >$(or $(3),$(FLAT_OUT))/$(1)_$$corner.log 2>&1

# a script's own result lines and any tool error, from its log
flat_show = grep -E '^($(1):|Error|\[ERROR)' $(2)

# The placed databases are read as they stand. Naming them as prerequisites would let make
# rerun the levels' own flows, which other runs may be using at the same time.
FLAT_VIEW_PART_ODB ?= build/part/placed.odb
FLAT_VIEW_TOP_ODB ?= $(FLAT_TOP_RESULTS)/3_place.odb
FLAT_VIEW_PART_LIB ?= build/part/abstract/lfsu_part_slow.lib

flat-views:
	@mkdir -p $(FLAT_OUT)/placed
	@for level in part top; do \
	  if [ $$level = part ]; then odb=$(FLAT_VIEW_PART_ODB); libs=; else odb=$(FLAT_VIEW_TOP_ODB); libs=$(FLAT_VIEW_PART_LIB); fi; \
	  view=$(FLAT_OUT)/placed/$$level; \
	  test -f $$odb || { echo "flat_views: $$odb not found: FAIL"; exit 1; }; \
	  if [ $$odb -nt $$view.v ] || [ scripts/flat_views.tcl -nt $$view.v ]; then \
	    echo "flat_views: $$view.v and $$view.spef from $$odb"; \
	    FLAT_VIEW_ODB=$$odb FLAT_VIEW_LIBS=$$libs FLAT_VIEW_OUT=$$view \
	      openroad -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_views.tcl >$$view.log 2>&1 \
	      || { echo "flat_views: $$level failed, see $$view.log: FAIL"; exit 1; }; \
	  fi; \
	done

ifeq ($(FLAT_STAGE),placed)
flat-timing flat-timing-kit flat-timing-shift budget-report check-clock-skew: flat-views
endif

flat-timing:
	@mkdir -p $(FLAT_OUT)
	@status=0; \
	for corner in slow fast; do \
	  $(call flat_sta,flat_timing,$(FLAT_CLOCKS)) || status=1; \
	  $(call flat_show,flat_timing,$(FLAT_OUT)/flat_timing_$$corner.log); \
	done; \
	exit $$status

# the same check on the kit's later standard-cell Liberty, kept apart from the results above
flat-timing-kit:
	@mkdir -p $(FLAT_OUT)/kit
	@status=0; \
	for corner in slow fast; do \
	  $(call flat_sta,flat_timing,$(FLAT_CLOCKS),$(FLAT_OUT)/kit,kit) || status=1; \
	  $(call flat_show,flat_timing,$(FLAT_OUT)/kit/flat_timing_$$corner.log); \
	done; \
	exit $$status

# the same check in the shift mode (scan enable and test mode held high, 40 ns clocks)
flat-timing-shift: FLAT_SDC = flow/top/constraints/shift.sdc
flat-timing-shift:
	@mkdir -p $(FLAT_OUT)/shift
	@status=0; \
	for corner in slow fast; do \
	  $(call flat_sta,flat_timing,$(FLAT_CLOCKS),$(FLAT_OUT)/shift) || status=1; \
	  $(call flat_show,flat_timing,$(FLAT_OUT)/shift/flat_timing_$$corner.log); \
	done; \
	exit $$status

# The corners' figures and the partition's constraints as read are removed first, so that a
# session that stops early leaves no earlier run's files for the table.
budget-report:
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_OUT)/budget_slow.* $(FLAT_OUT)/budget_fast.* \
	  $(foreach sdc,$(FLAT_BUDGET_SDCS),$(FLAT_OUT)/budget_$(basename $(notdir $(sdc))).sdc)
	@status=0; \
	for corner in slow fast; do \
	  FLAT_BUDGET_SDCS="$(FLAT_BUDGET_SDCS)" $(call flat_sta,budget_report,$(FLAT_CLOCKS)) || status=1; \
	  $(call flat_show,budget_report,$(FLAT_OUT)/budget_report_$$corner.log); \
	done; \
	test $$status = 0 || { echo "budget_report: a corner did not finish: FAIL"; exit 1; }; \
	FLAT_OUT=$(FLAT_OUT) FLAT_SDC=$(FLAT_SDC) FLAT_BUDGET_INSTANCES="$(FLAT_BUDGET_INSTANCES)" \
	  FLAT_BUDGET_SDCS="$(FLAT_BUDGET_SDCS)" FLAT_BUDGET_DOC=$(FLAT_BUDGET_DOC) tclsh scripts/budget_report.tcl

# the skew is measured on the built trees whatever FLAT_CLOCKS says
check-clock-skew:
	@mkdir -p $(FLAT_OUT)
	@status=0; \
	for corner in slow fast; do \
	  $(call flat_sta,check_clock_skew,propagated) || status=1; \
	  $(call flat_show,check_clock_skew,$(FLAT_OUT)/check_clock_skew_$$corner.log); \
	done; \
	exit $$status

flat-ir:
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_OUT)/ir_part_power.txt $(FLAT_OUT)/ir_part_drops.txt
	@status=0; \
	FLAT_OUT=$(FLAT_OUT) FLAT_IR_LEVEL=part FLAT_IR_ODB=$(FLAT_IR_PART_ODB) FLAT_IR_SDC=flow/part/constraints/func.sdc \
	  FLAT_IR_SPEF=$(FLAT_IR_PART_SPEF) FLAT_IR_POWER=$(FLAT_IR_PART_POWER) FLAT_IR_LIMIT_PCT=1.5 FLAT_PART_VIEW= \
	  openroad -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_ir.tcl >$(FLAT_OUT)/flat_ir_part.log 2>&1 || status=1; \
	$(call flat_show,flat_ir,$(FLAT_OUT)/flat_ir_part.log); \
	FLAT_OUT=$(FLAT_OUT) FLAT_IR_LEVEL=top FLAT_IR_ODB=$(FLAT_IR_TOP_ODB) FLAT_IR_SDC=$(FLAT_SDC) \
	  FLAT_IR_SPEF=$(FLAT_IR_TOP_SPEF) FLAT_IR_POWER=$(FLAT_IR_TOP_POWER) FLAT_IR_LIMIT_PCT=1.5 FLAT_PART_VIEW=$(FLAT_PART_VIEW) \
	  openroad -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_ir.tcl >$(FLAT_OUT)/flat_ir_top.log 2>&1 || status=1; \
	$(call flat_show,flat_ir,$(FLAT_OUT)/flat_ir_top.log); \
	exit $$status

check-top-floorplan:
	@mkdir -p $(FLAT_OUT)
	@layer=$$(MAKEFLAGS= $(MAKE) --no-print-directory -s -f flow/top/config.mk \
	  --eval 'print-layer: ; @echo $$(MAX_ROUTING_LAYER)' print-layer); \
	FLAT_TOP_ODB=$(FLAT_FLOORPLAN_ODB) TOP_MAX_ROUTING_LAYER=$$layer \
	  openroad -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/check_top_floorplan.tcl \
	  >$(FLAT_OUT)/check_top_floorplan.log 2>&1; \
	status=$$?; \
	$(call flat_show,check_top_floorplan,$(FLAT_OUT)/check_top_floorplan.log); \
	exit $$status

flat-checks: check-top-floorplan flat-timing budget-report check-clock-skew flat-ir

# Stricter antenna deck on the top's GDS, which holds the partition's as the cell of all four
# instances (scripts/antenna_strict.py). About 11 minutes on one core.
PYTHON_EXE ?= python3
ANTENNA_STRICT_OUT := build/flat/antenna_strict
.PHONY: antenna-strict
antenna-strict: $(TOP_RESULTS)/6_final.gds
	$(PYTHON_EXE) scripts/antenna_strict.py $(TOP_RESULTS)/6_final.gds lfsu_top $(ANTENNA_STRICT_OUT)
