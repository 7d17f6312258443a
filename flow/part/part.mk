.PHONY: part-synth part-floorplan part-place part-cts part-grt part-route part-finish part-views part-final \
  part-abstract part-abstract-cts part-ci-place check-floorplan

PART_CONFIG := $(CURDIR)/flow/part/config.mk
PART_WORK ?= build/part
PART_RESULTS = $(PART_WORK)/results/ihp-sg13g2/lfsu_part/base
PART_CORES := 4

part_orfs = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(PART_CONFIG) \
  WORK_HOME=$(abspath $(1)) NUM_CORES=$(PART_CORES)

# run-time SRAM LEFs for antenna repair (flow/part/config.mk)
PART_SRAM_GATE_SCALE := 0.8
PART_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
PART_SRAM_LEF_DIR ?= $(CURDIR)/build/sram_lef
export PART_SRAM_LEF_DIR
PART_SRAM_LEFS = $(foreach cell,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist,$(PART_SRAM_LEF_DIR)/$(cell).lef)

$(PART_SRAM_LEF_DIR)/%.lef: $(PART_SRAM_DIR)/%.lef scripts/sram_antenna_lef.py flow/part/part.mk
	@mkdir -p $(dir $@)
	python3 scripts/sram_antenna_lef.py $(PART_SRAM_GATE_SCALE) $< $@.new
	mv $@.new $@

# stage inputs, tracked by content
PART_RTL := $(shell MAKEFLAGS= $(MAKE) --no-print-directory -s -f $(PART_CONFIG) --eval 'part-rtl: ; @echo $$(VERILOG_FILES)' part-rtl)
PART_SDC = flow/part/constraints/flow.sdc flow/part/constraints/budget.tcl
PART_SYNTH_INPUTS = $(PART_RTL) $(PART_SDC) $(PART_CONFIG)
PART_FLOORPLAN_HOOKS = $(addprefix flow/part/,floorplan.tcl scan.tcl pins.tcl macro_place.tcl tapcell.tcl pdn.tcl \
  make_tracks.tcl fastroute.tcl)
PART_PLACE_HOOKS = flow/part/place.tcl flow/part/scan_stitch.tcl
PART_CTS_HOOKS = flow/part/cts.tcl $(PART_SDC)
PART_GRT_HOOKS = flow/part/fastroute.tcl flow/part/antenna_ports.tcl

# rewrite a stamp only when the hash of its inputs changes, so make's
# timestamps follow content
define part_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) | sha256sum >$(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(1): inputs changed"; fi
endef

.PHONY: part-force
part-force:

# synthesis
$(PART_WORK)/stamps/synth: part-force
	$(call part_stamp,$@,$(PART_SYNTH_INPUTS))

$(PART_WORK)/synth.v: $(PART_WORK)/stamps/synth | $(PART_SRAM_LEFS)
	$(call part_orfs,$(PART_WORK)) clean_synth
	$(call part_orfs,$(PART_WORK)) synth
	cp $(PART_RESULTS)/1_2_yosys.v $@

part-synth: $(PART_WORK)/synth.v

# floorplan: macros, pins, scan flops, grid
$(PART_WORK)/stamps/floorplan: $(PART_WORK)/synth.v $(PART_SRAM_LEFS) part-force
	$(call part_stamp,$@,$(PART_WORK)/synth.v $(PART_RESULTS)/1_synth.sdc $(PART_FLOORPLAN_HOOKS) $(PART_CONFIG) $(PART_SRAM_LEFS))

$(PART_WORK)/floorplan.odb: $(PART_WORK)/stamps/floorplan
	$(call part_orfs,$(PART_WORK)) do-floorplan
	cp $(PART_RESULTS)/2_floorplan.odb $@

part-floorplan: $(PART_WORK)/floorplan.odb

# placement
$(PART_WORK)/stamps/place: $(PART_WORK)/floorplan.odb part-force
	$(call part_stamp,$@,$(PART_WORK)/floorplan.odb $(PART_RESULTS)/2_floorplan.sdc $(PART_PLACE_HOOKS) $(PART_CONFIG))

$(PART_WORK)/placed.odb: $(PART_WORK)/stamps/place
	$(call part_orfs,$(PART_WORK)) do-place
	cp $(PART_RESULTS)/3_place.odb $@

part-place: $(PART_WORK)/placed.odb

# clock tree, SRAM clock lead, setup and hold repair
$(PART_WORK)/stamps/cts: $(PART_WORK)/placed.odb part-force
	$(call part_stamp,$@,$(PART_WORK)/placed.odb $(PART_CTS_HOOKS) $(PART_CONFIG))

$(PART_WORK)/cts.odb: $(PART_WORK)/stamps/cts
	$(call part_orfs,$(PART_WORK)) do-cts
	cp $(PART_RESULTS)/4_cts.odb $@

part-cts: $(PART_WORK)/cts.odb

# global route with port diodes, repair and antenna repair
$(PART_WORK)/stamps/grt: $(PART_WORK)/cts.odb part-force
	$(call part_stamp,$@,$(PART_WORK)/cts.odb $(PART_GRT_HOOKS) $(PART_CONFIG))

$(PART_WORK)/grt.odb: $(PART_WORK)/stamps/grt
	$(call part_orfs,$(PART_WORK)) do-5_1_grt
	cp $(PART_RESULTS)/5_1_grt.odb $@

part-grt: $(PART_WORK)/grt.odb

# detailed route and fill cells
$(PART_WORK)/stamps/route: $(PART_WORK)/grt.odb part-force
	$(call part_stamp,$@,$(PART_WORK)/grt.odb $(PART_CONFIG))

$(PART_WORK)/routed.odb: $(PART_WORK)/stamps/route
	$(call part_orfs,$(PART_WORK)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(PART_RESULTS)/5_route.odb $@

part-route: $(PART_WORK)/routed.odb

# final report, extraction and GDS
$(PART_WORK)/stamps/finish: $(PART_WORK)/routed.odb part-force
	$(call part_stamp,$@,$(PART_WORK)/routed.odb $(PART_CONFIG))

$(PART_WORK)/final.odb: $(PART_WORK)/stamps/finish
	$(call part_orfs,$(PART_WORK)) do-finish
	$(call part_orfs,$(PART_WORK)) do-gds
	cp $(PART_RESULTS)/6_final.odb $@

part-finish: $(PART_WORK)/final.odb

# abstract for the top, one corner a session
$(PART_WORK)/abstract/lfsu_part.lef: $(PART_WORK)/placed.odb flow/part/abstract.tcl
	@mkdir -p $(PART_WORK)/abstract
	for corner in slow typ fast; do \
	  $(call part_orfs,$(PART_WORK)) run CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/part/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner PART_ODB=$(abspath $<) PART_SDC=$(abspath $(PART_RESULTS)/3_place.sdc) \
	    PART_ABSTRACT_DIR=$(abspath $(PART_WORK)/abstract) || exit 1; \
	done

part-abstract: $(PART_WORK)/abstract/lfsu_part.lef

# the same after the clock tree, for a top that starts before routing ends
$(PART_WORK)/abstract_cts/lfsu_part.lef: $(PART_WORK)/cts.odb flow/part/abstract.tcl
	@mkdir -p $(PART_WORK)/abstract_cts
	for corner in slow typ fast; do \
	  $(call part_orfs,$(PART_WORK)) run CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/part/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_cts_$$corner PART_ODB=$(abspath $<) PART_SDC=$(abspath $(PART_RESULTS)/4_cts.sdc) \
	    PART_ABSTRACT_DIR=$(abspath $(PART_WORK)/abstract_cts) PART_CLOCK_TREE=1 || exit 1; \
	done

part-abstract-cts: $(PART_WORK)/abstract_cts/lfsu_part.lef

# views of the routed partition for the top, one corner a session
PART_VIEWS = $(PART_WORK)/views

# The abstract gets the input pins' antenna areas, from a table of the routed partition
# (scripts/partition_antenna_table.py, scripts/partition_antenna_lef.py), so that the top's antenna
# repair and sign-off's antenna check judge the top's wires into them.
$(PART_VIEWS)/lfsu_part.lef: $(PART_WORK)/final.odb flow/part/abstract.tcl scripts/partition_antenna_table.py scripts/antenna_graph.py \
    scripts/partition_antenna_lef.py
	@mkdir -p $(PART_VIEWS)
	rm -f $@ $(PART_VIEWS)/lfsu_part_antenna.txt
	for corner in slow typ fast; do \
	  $(call part_orfs,$(PART_WORK)) run CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/part/abstract.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner PART_ODB=$(abspath $<) PART_SDC=$(abspath $(PART_RESULTS)/6_final.sdc) \
	    PART_ABSTRACT_DIR=$(abspath $(PART_VIEWS)) PART_ROUTED=1 || exit 1; \
	done
	openroad -python -no_init -exit scripts/partition_antenna_table.py $< $(PART_VIEWS)/lfsu_part_antenna.txt.new \
	  || { rm -f $@; exit 1; }
	mv $(PART_VIEWS)/lfsu_part_antenna.txt.new $(PART_VIEWS)/lfsu_part_antenna.txt
	python3 scripts/partition_antenna_lef.py $(PART_VIEWS)/lfsu_part_antenna.txt $@ $@.new || { rm -f $@; exit 1; }
	mv $@.new $@
	cp $(PART_RESULTS)/6_final.v $(PART_VIEWS)/lfsu_part.v
	cp $(PART_RESULTS)/6_final.gds $(PART_VIEWS)/lfsu_part.gds

# the table comes with the abstract
$(PART_VIEWS)/lfsu_part_antenna.txt: $(PART_VIEWS)/lfsu_part.lef ;

part-views: $(PART_VIEWS)/lfsu_part.lef $(PART_VIEWS)/lfsu_part_antenna.txt

# everything from a clean checkout through GDS and views
part-final: part-views

# CI: the flow through placement, then constraints, SRAMs and supplies in every mode
part-ci-place: $(PART_WORK)/placed.odb flow/part/ci_checks.tcl
	@mkdir -p $(PART_WORK)/ci
	cp $< $(PART_WORK)/ci/placed.odb
	status=0; \
	for mode in flow func shift; do \
	  $(call part_orfs,$(PART_WORK)) run RUN_SCRIPT=$(CURDIR)/flow/part/ci_checks.tcl RUN_LOG_NAME_STEM=ci_$$mode \
	    PART_ODB=$(abspath $(PART_WORK)/ci/placed.odb) PART_SDC=$(CURDIR)/flow/part/constraints/$$mode.sdc \
	    PART_LAYOUT_CHECKS=$$(test $$mode = flow && echo 1 || echo 0) || status=1; \
	done; \
	exit $$status

# floorplan targets on the placed partition
PART_CHECK_ODB ?= $(PART_WORK)/placed.odb

check-floorplan: $(PART_CHECK_ODB)
	$(call part_orfs,$(PART_WORK)) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan PART_ODB=$(abspath $(PART_CHECK_ODB))
