.PHONY: views pin-tables cell-count check-views-sdc

VIEWS_OUT := build/views
VIEWS_THREADS := 2
VIEWS_CORNERS := slow typ fast
VIEWS_PART_SIGNOFF := build/signoff/lfsu_part
VIEWS_TOP_SIGNOFF := build/signoff/lfsu_top

# sign-off's name for each corner's extraction
VIEWS_EXTRACTION_slow := slow_1p08V_125C
VIEWS_EXTRACTION_typ := typ_1p20V_25C
VIEWS_EXTRACTION_fast := fast_1p32V_m40C
views_sources = $(1)/layout/final.v $(1)/layout/final.odb $(foreach corner,$(VIEWS_CORNERS),$(1)/parasitics/$(VIEWS_EXTRACTION_$(corner)).spef)

# the netlist and parasitics of the views are sign-off's own
$(call views_sources,$(VIEWS_PART_SIGNOFF)): build/stamps/signoff_part ;
$(call views_sources,$(VIEWS_TOP_SIGNOFF)): build/stamps/signoff_top ;

# one openroad session a Liberty corner: level, corner, database, sign-off folder
views_liberty = mkdir -p $(VIEWS_OUT)/logs && \
  VIEWS_VIEW=liberty VIEWS_LEVEL=$(1) VIEWS_CORNER=$(2) VIEWS_ODB=$(3) VIEWS_OUT=$(@D) \
  VIEWS_SPEF=$(4)/parasitics/$(VIEWS_EXTRACTION_$(2)).spef VIEWS_SDC=$(VIEWS_SDC_$(1)) \
  VIEWS_WORK=$(VIEWS_OUT)/work/$(1)_$(2) VIEWS_PART_LIB=$(VIEWS_OUT)/lfsu_part/lfsu_part_$(2).lib \
  VIEWS_PART_LEF=$(VIEWS_OUT)/lfsu_part/lfsu_part.lef \
  openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/views.tcl \
  >$(VIEWS_OUT)/logs/$(1)_$(2).log 2>&1 \
  || { tail -5 $(VIEWS_OUT)/logs/$(1)_$(2).log; echo "views: $(1) Liberty at $(2) failed"; exit 1; }

# The SDC views are written as plain SDC, one openroad session a mode with the timing corners
# One corner a session, on sign-off's own layout and extraction: level, mode, database, sign-off
# folder, corner. The constraints ask sign-off's SDC procedures for the mean clock arrival, so those
# are an input too. Each port delay names one register clock pin whose arrival stands for the mean.
# The mean moves between corners by more than the registers' spread allows one pin to follow: on
# the build of a399836 the top's clk pin nearest the mean at slow and fast together read 5.2 ps
# from it at slow and 4.6 ps at fast, and the shift view's setup at slow then read 5.5 ps from
# sign-off's. So each mode has one SDC view for each corner, and its pin is the one that sign-off's
# own session of that corner takes.
VIEWS_SDC_HELPER := /opt/signoff/sdc.tcl
VIEWS_SDC_INPUTS := scripts/views_sdc.tcl $(VIEWS_SDC_HELPER)
VIEWS_CELL_LIBS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C, \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(corner).lib)
VIEWS_SRAM_LIBS := $(foreach sram,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist, \
  $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C, \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_$(corner).lib))
views_sdc = mkdir -p $(VIEWS_OUT)/logs && \
  VIEWS_LEVEL=$(1) VIEWS_MODE=$(2) VIEWS_ODB=$(3) VIEWS_SDC=$(VIEWS_CONSTRAINTS_$(1))/$(2).sdc \
  VIEWS_SPEFS="$(5) $(4)/parasitics/$(VIEWS_EXTRACTION_$(5)).spef" \
  VIEWS_PART_LIB=$(VIEWS_OUT)/lfsu_part/lfsu_part_CORNER.lib VIEWS_WORK=$(VIEWS_OUT)/work/$(1)_$(2)_$(5)_sdc VIEWS_FILE=$@ \
  openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/views_sdc.tcl \
  >$(VIEWS_OUT)/logs/$(1)_$(2)_$(5)_sdc.log 2>&1 \
  || { rm -f $@; tail -5 $(VIEWS_OUT)/logs/$(1)_$(2)_$(5)_sdc.log; echo "views: $(1) $(2) $(5) SDC failed"; exit 1; }

# the SDC views: LEVEL_MODE_CORNER.sdc
VIEWS_MODES := func shift
views_sdc_files = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),_$(mode)_$(corner).sdc))
views_sdc_mode = $(word 1,$(subst _, ,$(1)))
views_sdc_corner = $(word 2,$(subst _, ,$(1)))
VIEWS_CONSTRAINTS_lfsu_part := flow/part/constraints
VIEWS_CONSTRAINTS_lfsu_top := flow/top/constraints

# the Liberty views are of the functional mode
VIEWS_SDC_lfsu_part := flow/part/constraints/func.sdc
VIEWS_SDC_lfsu_top := flow/top/constraints/func.sdc

# partition
VIEWS_PART := $(VIEWS_OUT)/lfsu_part
VIEWS_PART_FILES := $(addprefix $(VIEWS_PART)/lfsu_part,.gds .lef .v $(views_sdc_files) _antenna.txt \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef))

$(VIEWS_PART)/lfsu_part.gds: $(PART_WORK)/final.odb
	@mkdir -p $(@D)
	cp $(PART_RESULTS)/6_final.gds $@

# The partition's abstract is the one that the top was built with, written from its final
# database by the partition's own view rule.
$(VIEWS_PART)/lfsu_part.lef: $(PART_VIEWS)/lfsu_part.lef
	@mkdir -p $(@D)
	cp $< $@

# The input pins' antenna table that the top's antenna repair read (scripts/partition_antenna_table.py).
$(VIEWS_PART)/lfsu_part_antenna.txt: $(PART_VIEWS)/lfsu_part_antenna.txt
	@mkdir -p $(@D)
	cp $< $@

# Sign-off's netlist keeps the antenna diodes, which the flow's 6_final.v leaves out and
# the extraction names.
$(VIEWS_PART)/lfsu_part.v: $(VIEWS_PART_SIGNOFF)/layout/final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_PART)/lfsu_part_%.spef: $(call views_sources,$(VIEWS_PART_SIGNOFF))
	@mkdir -p $(@D)
	cp $(VIEWS_PART_SIGNOFF)/parasitics/$(VIEWS_EXTRACTION_$*).spef $@

$(VIEWS_PART)/lfsu_part_%.lib: $(PART_WORK)/final.odb $(call views_sources,$(VIEWS_PART_SIGNOFF)) \
    scripts/views.tcl scripts/views_liberty.tcl $(wildcard flow/part/constraints/*)
	@mkdir -p $(@D)
	$(call views_liberty,lfsu_part,$*,$(PART_RESULTS)/6_final.odb,$(VIEWS_PART_SIGNOFF))

$(VIEWS_PART)/lfsu_part_%.sdc: $(call views_sources,$(VIEWS_PART_SIGNOFF)) \
    $(VIEWS_CELL_LIBS) $(VIEWS_SRAM_LIBS) $(VIEWS_SDC_INPUTS) $(wildcard flow/part/constraints/*)
	@mkdir -p $(@D)
	$(call views_sdc,lfsu_part,$(call views_sdc_mode,$*),$(VIEWS_PART_SIGNOFF)/layout/final.odb,$(VIEWS_PART_SIGNOFF),$(call views_sdc_corner,$*))
	grep '^views:' $(VIEWS_OUT)/logs/lfsu_part_$*_sdc.log

# top, with the partition merged into its GDS
VIEWS_TOP := $(VIEWS_OUT)/lfsu_top
VIEWS_TOP_FILES := $(addprefix $(VIEWS_TOP)/lfsu_top,.gds .lef .v $(views_sdc_files) _antenna.txt \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef))

$(VIEWS_TOP)/lfsu_top.gds: $(TOP_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# The abstract states every signal pin's antenna areas, from a table of the routed top
# (scripts/engine_antenna_table.py, scripts/engine_antenna_lef.py); a pin without them stops the rule.
$(VIEWS_TOP)/lfsu_top.lef: $(TOP_RESULTS)/6_final.gds $(PART_WORK)/final.odb scripts/views.tcl \
    scripts/antenna_graph.py scripts/engine_antenna_table.py scripts/engine_antenna_lef.py
	@mkdir -p $(@D)
	@mkdir -p $(VIEWS_OUT)/logs $(VIEWS_OUT)/work/lfsu_top_lef
	rm -f $@ $(VIEWS_TOP)/lfsu_top_antenna.txt
	VIEWS_VIEW=lef VIEWS_LEVEL=lfsu_top VIEWS_ODB=$(TOP_RESULTS)/6_final.odb VIEWS_OUT=$(VIEWS_OUT)/work/lfsu_top_lef \
	  openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/views.tcl \
	  >$(VIEWS_OUT)/logs/lfsu_top_lef.log 2>&1 \
	  || { tail -5 $(VIEWS_OUT)/logs/lfsu_top_lef.log; echo "views: lfsu_top lef failed"; exit 1; }
	openroad -python -no_init -exit scripts/engine_antenna_table.py $(TOP_RESULTS)/6_final.odb \
	  $(PART_RESULTS)/6_final.odb $(VIEWS_OUT)/work/lfsu_top_lef/lfsu_top_antenna.txt \
	  >$(VIEWS_OUT)/logs/lfsu_top_antenna.log 2>&1 \
	  || { tail -5 $(VIEWS_OUT)/logs/lfsu_top_antenna.log; echo "views: lfsu_top antenna table failed"; exit 1; }
	grep '^engine_antenna_table:' $(VIEWS_OUT)/logs/lfsu_top_antenna.log
	python3 scripts/engine_antenna_lef.py $(VIEWS_OUT)/work/lfsu_top_lef/lfsu_top_antenna.txt \
	  $(VIEWS_OUT)/work/lfsu_top_lef/lfsu_top.lef $@.new || { rm -f $@.new; exit 1; }
	cp $(VIEWS_OUT)/work/lfsu_top_lef/lfsu_top_antenna.txt $(VIEWS_TOP)/lfsu_top_antenna.txt
	mv $@.new $@

# the table comes with the abstract
$(VIEWS_TOP)/lfsu_top_antenna.txt: $(VIEWS_TOP)/lfsu_top.lef ;

$(VIEWS_TOP)/lfsu_top.v: $(VIEWS_TOP_SIGNOFF)/layout/final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_TOP)/lfsu_top_%.spef: $(call views_sources,$(VIEWS_TOP_SIGNOFF))
	@mkdir -p $(@D)
	cp $(VIEWS_TOP_SIGNOFF)/parasitics/$(VIEWS_EXTRACTION_$*).spef $@

$(VIEWS_TOP)/lfsu_top_%.lib: $(TOP_RESULTS)/6_final.gds $(call views_sources,$(VIEWS_TOP_SIGNOFF)) \
    $(VIEWS_PART)/lfsu_part_%.lib $(VIEWS_PART)/lfsu_part.lef scripts/views.tcl scripts/views_liberty.tcl $(wildcard flow/top/constraints/*)
	@mkdir -p $(@D)
	$(call views_liberty,lfsu_top,$*,$(TOP_RESULTS)/6_final.odb,$(VIEWS_TOP_SIGNOFF))

$(VIEWS_TOP)/lfsu_top_%.sdc: $(call views_sources,$(VIEWS_TOP_SIGNOFF)) \
    $(VIEWS_CELL_LIBS) $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_PART)/lfsu_part_$(corner).lib) $(VIEWS_SDC_INPUTS) \
    $(wildcard flow/top/constraints/*)
	@mkdir -p $(@D)
	$(call views_sdc,lfsu_top,$(call views_sdc_mode,$*),$(VIEWS_TOP_SIGNOFF)/layout/final.odb,$(VIEWS_TOP_SIGNOFF),$(call views_sdc_corner,$*))
	grep '^views:' $(VIEWS_OUT)/logs/lfsu_top_$*_sdc.log

views: $(VIEWS_PART_FILES) $(VIEWS_TOP_FILES)

# Each mode's SDC view of the slow and of the fast corner, with the view's netlist, extraction and
# Liberty, is timed in OpenSTA with sign-off, the project and its build hidden, and its worst setup
# and hold must be within 5 ps of sign-off's (scripts/check_views_sdc.py). The typical corner's
# views are written the same way and not judged, since sign-off reports no slack there. The views are read as they stand.
VIEWS_CHECK_VIEWS ?= $(VIEWS_OUT)
VIEWS_CHECK_LEVELS ?= lfsu_part lfsu_top
VIEWS_CHECK_HIDE ?=
VIEWS_CHECK_EDIT ?=
# The top's sign-off times the partitions by the flow's own views, and the hand-off models carry
# guard bands and derates on purpose (run record Hand-off Liberty views against flat timing), so the
# top's SDC is judged with the partition's Liberty that sign-off read.
VIEWS_CHECK_PART_LIBERTY ?= $(PART_VIEWS)

check-views-sdc:
	python3 scripts/check_views_sdc.py --views $(VIEWS_CHECK_VIEWS) --signoff build/signoff \
	  --levels $(VIEWS_CHECK_LEVELS) --hide $(VIEWS_CHECK_HIDE) $(if $(VIEWS_CHECK_EDIT),--edit $(VIEWS_CHECK_EDIT)) \
	  $(if $(VIEWS_CHECK_PART_LIBERTY),--part-liberty $(VIEWS_CHECK_PART_LIBERTY)) --keep $(VIEWS_OUT)/logs/check_sdc

# The pin tables and cell counts read the final databases as they stand. Naming them as
# prerequisites would let make rerun the levels' own flows.
VIEWS_PART_ODB ?= $(PART_RESULTS)/6_final.odb
VIEWS_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb

pin-tables:
	@mkdir -p $(VIEWS_OUT)/logs
	@for level in part top; do \
	  if [ $$level = part ]; then odb=$(VIEWS_PART_ODB); else odb=$(VIEWS_TOP_ODB); fi; \
	  test -f $$odb || { echo "pin_table: $$odb not found: FAIL"; exit 1; }; \
	  PIN_TABLE_ODB=$$odb PIN_TABLE_OUT=doc/pins_lfsu_$$level.rst \
	    openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/pin_table.tcl \
	    >$(VIEWS_OUT)/logs/pin_table_$$level.log 2>&1 \
	    || { tail -5 $(VIEWS_OUT)/logs/pin_table_$$level.log; echo "pin_table: $$level failed: FAIL"; exit 1; }; \
	  grep '^pin_table:' $(VIEWS_OUT)/logs/pin_table_$$level.log; \
	done

# The engine's estimate in the requirements is about 75,000 placed cells, four partitions of
# about 16,000 and 11,000 of the top's own.
VIEWS_CELL_ESTIMATE := 75000

cell-count:
	@mkdir -p $(VIEWS_OUT)/logs
	@for level in part top; do \
	  if [ $$level = part ]; then odb=$(VIEWS_PART_ODB); else odb=$(VIEWS_TOP_ODB); fi; \
	  test -f $$odb || { echo "cell_count: $$odb not found: FAIL"; exit 1; }; \
	  CELL_COUNT_ODB=$$odb openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/cell_count.tcl \
	    >$(VIEWS_OUT)/logs/cell_count_$$level.log 2>&1 \
	    || { tail -5 $(VIEWS_OUT)/logs/cell_count_$$level.log; echo "cell_count: $$level failed: FAIL"; exit 1; }; \
	  sed -n '/^cell_count: lfsu_[a-z]*,/,/^cell_count: .* total/p' $(VIEWS_OUT)/logs/cell_count_$$level.log; \
	done
	@part=$$(sed -n 's/^cell_count: lfsu_part total \([0-9]*\)$$/\1/p' $(VIEWS_OUT)/logs/cell_count_part.log); \
	top=$$(sed -n 's/^cell_count: lfsu_top total \([0-9]*\)$$/\1/p' $(VIEWS_OUT)/logs/cell_count_top.log); \
	test -n "$$part" -a -n "$$top" || { echo "cell_count: a level's total is missing: FAIL"; exit 1; }; \
	engine=$$((4 * part + top)); \
	printf "cell_count: engine 4 x %d + %d = %d placed cells, %+d%% against the estimate of about %d\n" \
	  $$part $$top $$engine $$((100 * (engine - $(VIEWS_CELL_ESTIMATE)) / $(VIEWS_CELL_ESTIMATE))) $(VIEWS_CELL_ESTIMATE)
