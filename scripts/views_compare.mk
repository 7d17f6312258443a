.PHONY: views-compare views-compare-part

# The Liberty views against flat timing of both levels, at every corner. VIEWS_COMPARE_BEFORE
# may name the folder of earlier views, which are then shown beside these but not judged.
VIEWS_COMPARE_OUT ?= $(VIEWS_OUT)/compare
VIEWS_COMPARE_VIEWS ?= $(VIEWS_OUT)
VIEWS_COMPARE_BEFORE ?=
VIEWS_COMPARE_THREADS := 2
VIEWS_COMPARE_SDC := flow/top/constraints/func.sdc

# one sta session: session, corner, views folder, figures file
views_compare_sta = mkdir -p $(dir $(4)) && \
  COMPARE_SESSION=$(1) COMPARE_CORNER=$(2) COMPARE_OUT=$(4) COMPARE_WORK=$(basename $(4)) \
  COMPARE_SDC=$(VIEWS_COMPARE_SDC) COMPARE_NETLIST=$(VIEWS_TOP_SIGNOFF)/layout/final.v \
  COMPARE_SPEF=$(VIEWS_TOP_SIGNOFF)/parasitics/$(VIEWS_EXTRACTION_$(2)).spef \
  COMPARE_LIB=$(3)/$(if $(filter part,$(1)),lfsu_part/lfsu_part,lfsu_top/lfsu_top)_$(2).lib \
  FLAT_PART_NETLIST=$(VIEWS_PART_SIGNOFF)/layout/final.v FLAT_TOP_NETLIST=$(VIEWS_TOP_SIGNOFF)/layout/final.v \
  FLAT_PART_SPEF=$(VIEWS_PART_SIGNOFF)/parasitics/$(VIEWS_EXTRACTION_$(2)).spef \
  FLAT_TOP_SPEF=$(VIEWS_TOP_SIGNOFF)/parasitics/$(VIEWS_EXTRACTION_$(2)).spef \
  sta -no_init -no_splash -threads $(VIEWS_COMPARE_THREADS) -exit scripts/views_compare.tcl \
  >$(basename $(4)).log 2>&1 || { tail -5 $(basename $(4)).log; echo "views_compare: $(1) at $(2) failed: FAIL"; exit 1; }

# A view must read without a warning. The flat sessions read only the kit's Liberty.
views_compare_clean = ! grep -H -m 3 -i 'warning' $(basename $(1)).log || { echo "views_compare: warnings in $(basename $(1)).log: FAIL"; exit 1; }

VIEWS_COMPARE_FILES := $(foreach corner,$(VIEWS_CORNERS),$(foreach session,flat part top, \
  $(VIEWS_COMPARE_OUT)/$(session)_$(corner).txt)) \
  $(if $(VIEWS_COMPARE_BEFORE),$(foreach corner,$(VIEWS_CORNERS),$(foreach session,part top, \
  $(VIEWS_COMPARE_OUT)/before/$(session)_$(corner).txt)))

# The sessions read sign-off's outputs as they stand, so nothing upstream is named here.
$(VIEWS_COMPARE_OUT)/flat_%.txt: scripts/views_compare.tcl scripts/flat_load.tcl
	$(call views_compare_sta,flat,$*,,$@)

$(VIEWS_COMPARE_OUT)/part_%.txt: $(VIEWS_COMPARE_VIEWS)/lfsu_part/lfsu_part_%.lib scripts/views_compare.tcl
	$(call views_compare_sta,part,$*,$(VIEWS_COMPARE_VIEWS),$@)
	@$(call views_compare_clean,$@)

$(VIEWS_COMPARE_OUT)/top_%.txt: $(VIEWS_COMPARE_VIEWS)/lfsu_top/lfsu_top_%.lib scripts/views_compare.tcl
	$(call views_compare_sta,top,$*,$(VIEWS_COMPARE_VIEWS),$@)
	@$(call views_compare_clean,$@)

$(VIEWS_COMPARE_OUT)/before/part_%.txt: $(VIEWS_COMPARE_BEFORE)/lfsu_part/lfsu_part_%.lib scripts/views_compare.tcl
	$(call views_compare_sta,part,$*,$(VIEWS_COMPARE_BEFORE),$@)

$(VIEWS_COMPARE_OUT)/before/top_%.txt: $(VIEWS_COMPARE_BEFORE)/lfsu_top/lfsu_top_%.lib scripts/views_compare.tcl
	$(call views_compare_sta,top,$*,$(VIEWS_COMPARE_BEFORE),$@)

views-compare: $(VIEWS_COMPARE_FILES)
	tclsh scripts/views_report.tcl $(VIEWS_COMPARE_OUT) "$(VIEWS_CORNERS)" "$(VIEWS_COMPARE_BEFORE)"

# The partition's view against the partition alone, timed flat with its own constraints.
VIEWS_COMPARE_PART_OUT := $(VIEWS_COMPARE_OUT)/part

views_compare_part_sta = mkdir -p $(dir $(4)) && \
  COMPARE_SESSION=$(1) COMPARE_CORNER=$(2) COMPARE_OUT=$(4) COMPARE_WORK=$(basename $(4)) \
  COMPARE_SDC=flow/part/constraints/func.sdc COMPARE_NETLIST=$(VIEWS_PART_SIGNOFF)/layout/final.v \
  COMPARE_SPEF=$(VIEWS_PART_SIGNOFF)/parasitics/$(VIEWS_EXTRACTION_$(2)).spef COMPARE_LIB=$(3)/lfsu_part/lfsu_part_$(2).lib \
  sta -no_init -no_splash -threads $(VIEWS_COMPARE_THREADS) -exit scripts/views_compare.tcl \
  >$(basename $(4)).log 2>&1 || { tail -5 $(basename $(4)).log; echo "views_compare: $(1) at $(2) failed: FAIL"; exit 1; }

VIEWS_COMPARE_PART_FILES := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_COMPARE_PART_OUT)/flat_$(corner).txt \
  $(VIEWS_COMPARE_PART_OUT)/part_$(corner).txt $(if $(VIEWS_COMPARE_BEFORE),$(VIEWS_COMPARE_PART_OUT)/before/part_$(corner).txt))

$(VIEWS_COMPARE_PART_OUT)/flat_%.txt: scripts/views_compare.tcl
	$(call views_compare_part_sta,alone_flat,$*,,$@)

$(VIEWS_COMPARE_PART_OUT)/part_%.txt: $(VIEWS_COMPARE_VIEWS)/lfsu_part/lfsu_part_%.lib scripts/views_compare.tcl
	$(call views_compare_part_sta,alone_view,$*,$(VIEWS_COMPARE_VIEWS),$@)
	@$(call views_compare_clean,$@)

$(VIEWS_COMPARE_PART_OUT)/before/part_%.txt: $(VIEWS_COMPARE_BEFORE)/lfsu_part/lfsu_part_%.lib scripts/views_compare.tcl
	$(call views_compare_part_sta,alone_view,$*,$(VIEWS_COMPARE_BEFORE),$@)

views-compare-part: $(VIEWS_COMPARE_PART_FILES)
	tclsh scripts/views_report.tcl $(VIEWS_COMPARE_PART_OUT) "$(VIEWS_CORNERS)" "$(VIEWS_COMPARE_BEFORE)" lfsu_part
