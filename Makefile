SHELL := /bin/bash
export TMPDIR ?= /tmp

.PHONY: all ci model-check signoff-part signoff-top signoff

all: bench

include tb/bench.mk
include flow/part/part.mk
include flow/top/top.mk
-include tests/checks.mk
-include scripts/flat.mk
-include scripts/views.mk
-include scripts/views_compare.mk

model-check:
	mkdir -p build/model
	verilator --binary --timing -Wno-fatal -j 2 --Mdir build/model/obj \
	  --top-module lfsu_model_check model/lfsu_model_pkg.sv tb/lfsu_model_check.sv >build/model/build.log
	build/model/obj/Vlfsu_model_check

# A level's sign-off runs again when its layout, views, configuration or testbench change. The
# stamp is written only when the run ends without FAIL (PASS or OPEN), so a failed run repeats.
SIGNOFF_COMMON := $(wildcard tb/*.sv tb/bench.mk model/*.sv) signoff/decks_main.toml
SIGNOFF_PART_INPUTS := $(wildcard signoff/lfsu_part*.toml designs/lfsu_part.json flow/part/constraints/*)
SIGNOFF_TOP_INPUTS := $(wildcard signoff/lfsu_top*.toml designs/lfsu_top.json flow/top/constraints/*)

build/stamps/signoff_part: $(PART_WORK)/final.odb $(PART_VIEWS)/lfsu_part.lef $(SIGNOFF_PART_INPUTS) $(SIGNOFF_COMMON)
	@mkdir -p $(@D)
	signoff run signoff/lfsu_part.toml -j 4
	touch $@

build/stamps/signoff_top: $(TOP_RESULTS)/6_final.gds build/stamps/signoff_part $(SIGNOFF_TOP_INPUTS) $(SIGNOFF_COMMON)
	@mkdir -p $(@D)
	signoff run signoff/lfsu_top.toml -j 4
	touch $@

signoff-part: build/stamps/signoff_part

signoff-top: build/stamps/signoff_top

# every level from a clean checkout to GDS, sign-off of both, then the own checks
# The partition's sign-off runs beside the top's flow, which needs only the partition's views,
# and -k keeps going past a failure so that every miss is reported.
signoff:
	@status=0; \
	$(MAKE) -k -j 2 signoff-part top-final || status=1; \
	$(MAKE) -k signoff-top check-floorplan checks flat-checks flat-timing-kit flat-timing-shift antenna-strict || status=1; \
	exit $$status

ci:
	bash scripts/ci.sh

# layout pictures for the documents, from a level's final database
PICTURE_WIDTH ?= 640

doc/images/lfsu_part_routed.png: build/part/results/ihp-sg13g2/lfsu_part/base/6_final.odb scripts/layout_picture.tcl scripts/layout_view.tcl
	PICTURE_DB=$< PICTURE_FILE=$(abspath $@) PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/layout_picture.tcl

doc/images/lfsu_top_routed.png: build/top/results/ihp-sg13g2/lfsu_top/base/6_final.odb scripts/layout_picture.tcl scripts/layout_view.tcl
	PICTURE_DB=$< PICTURE_FILE=$(abspath $@) PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/layout_picture.tcl

# the assembled engine from its GDS, with the partitions' contents
doc/images/lfsu_engine.png: build/top/results/ihp-sg13g2/lfsu_top/base/6_final.gds scripts/gds_picture.py
	PICTURE_WIDTH=$(PICTURE_WIDTH) $(or $(PYTHON_EXE),python3) scripts/gds_picture.py $< $@

pictures: doc/images/lfsu_engine.png doc/images/lfsu_part_routed.png doc/images/lfsu_top_routed.png
