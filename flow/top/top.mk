include flow/top/rtl.mk

TOP_WORK := build/top
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/lfsu_top/base
TOP_PART_VIEWS ?= build/part/views
TOP_PART_GDS ?= build/part/results/ihp-sg13g2/lfsu_part/base/6_final.gds
TOP_RTL ?= $(addprefix rtl/,$(TOP_RTL_FILES))

TOP_ORFS = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(CURDIR)/$(TOP_WORK) NUM_CORES=8 \
  TOP_PART_VIEWS=$(abspath $(TOP_PART_VIEWS)) TOP_PART_GDS=$(abspath $(TOP_PART_GDS)) TOP_RTL="$(abspath $(TOP_RTL))"

TOP_PART_FILES = $(addprefix $(TOP_PART_VIEWS)/,lfsu_part.lef lfsu_part_slow.lib lfsu_part_typ.lib lfsu_part_fast.lib)
top_synth_inputs = flow/top/config.mk flow/top/rtl.mk flow/top/constraints/func.sdc $(TOP_RTL) $(TOP_PART_FILES)
top_floorplan_inputs = flow/top/config.mk $(addprefix flow/top/, scan.tcl \
  outline.tcl tracks.tcl fastroute.tcl pins.tcl partitions.tcl guides.tcl rows.tcl pdn.tcl)
top_place_inputs = flow/top/config.mk flow/top/keepout.tcl flow/top/stitch.tcl flow/top/place.tcl flow/top/crossings.tcl
top_cts_inputs = flow/top/config.mk flow/top/top.mk flow/top/release_guides.tcl flow/top/clock_regions.tcl flow/top/clock_gates.tcl flow/top/clock_balance.tcl flow/top/hold_mend.tcl flow/top/cts.tcl flow/top/constraints/flow.sdc flow/top/constraints/func.sdc
top_grt_inputs = flow/top/config.mk flow/top/top.mk flow/top/antennas.tcl flow/top/fastroute.tcl flow/top/global_route.tcl
top_route_inputs = flow/top/config.mk
top_eco_inputs = flow/top/config.mk flow/top/top.mk flow/top/eco_common.tcl flow/top/eco_repair.tcl flow/top/eco_route.tcl flow/top/eco_check.tcl flow/top/eco_final_edits.txt
top_gds_inputs = flow/top/config.mk $(TOP_PART_GDS)

# The timing repair of the tree and global-route stages, and the ECO's repair and check sessions,
# add the corner kit: the slow corner with the kit's own standard-cell Liberty, a later revision
# than the flow platform's, which reads register reads of u_regs about 0.16 ns slower
# (flow/top/eco_common.tcl). Sizing alone in the ECO could not reach it on the build of 6b50890.
TOP_KIT = CORNERS="slow fast kit" \
  KIT_LIB_FILES="$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(abspath $(TOP_PART_VIEWS))/lfsu_part_slow.lib"

# The ECO's repair and check sessions also load kitfast, the fast corner with the kit's Liberty,
# so that the hold floor of its delay cells holds there too: flat hold at fast with that Liberty
# read +0.009 ns on scan_in[18] to u_rowseq.lost_rows[10] in the release 1.2 run, where the
# platform's fast corner, the only one that the floor judged, read +0.028 ns.
TOP_KIT_ECO = CORNERS="slow fast kit kitfast" \
  KIT_LIB_FILES="$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(abspath $(TOP_PART_VIEWS))/lfsu_part_slow.lib" \
  KITFAST_LIB_FILES="$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(abspath $(TOP_PART_VIEWS))/lfsu_part_fast.lib"

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final top-clean top-force

top-synth: $(TOP_WORK)/synth.v
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_3_fillcell.odb
top-eco: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.gds

# A stamp is rewritten only when the content of its stage's inputs changes, so that a stage
# reruns on a real change and never on a touched file.
$(TOP_WORK)/stamps/%.sha256: top-force
	@mkdir -p $(@D)
	@sha256sum $(top_$*_inputs) >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the partition views come from its own flow
$(TOP_WORK)/stamps/synth.sha256: $(TOP_PART_VIEWS)/lfsu_part.lef

$(TOP_WORK)/synth.v: $(TOP_WORK)/stamps/synth.sha256
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(TOP_RESULTS)/1_2_yosys.v $@

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_WORK)/synth.v $(TOP_WORK)/stamps/floorplan.sha256
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_WORK)/stamps/place.sha256
	$(TOP_ORFS) do-place

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/stamps/cts.sha256
	$(TOP_ORFS) do-cts $(TOP_KIT)

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_WORK)/stamps/grt.sha256
	$(TOP_ORFS) do-grt $(TOP_KIT)

$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_RESULTS)/5_1_grt.odb $(TOP_WORK)/stamps/route.sha256
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell

# The setup ECO (flow/top/eco_common.tcl) writes 5_route.odb itself, in three sessions:
# repair on a fresh extraction, routing of the edits, and a report on a second extraction.
# Each output is removed first and must exist afterwards.
TOP_ECO_EDITS := $(TOP_RESULTS)/5_4_eco_edits.txt
TOP_ECO_LOGS := $(TOP_WORK)/logs/ihp-sg13g2/lfsu_top/base
# Where the first round's check reads setup under its floor (eco_common.tcl), a second round
# repairs and routes again from the first round's result. Last, the edits of TOP_ECO_FINAL, written
# by hand for one build from the check's paths, are routed on the result (see that file).
TOP_ECO_FINAL := flow/top/eco_final_edits.txt
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_WORK)/stamps/eco.sha256
	rm -f $@ $(TOP_ECO_EDITS) $(TOP_RESULTS)/5_4_eco_round1.odb $(TOP_RESULTS)/5_4_eco_edits_round1.txt \
	  $(TOP_RESULTS)/5_4_eco_rounds.odb $(TOP_RESULTS)/5_4_eco_edits_rounds.txt
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco_repair $(TOP_KIT_ECO)
	test -f $(TOP_ECO_EDITS)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route
	test -f $@
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_check.tcl RUN_LOG_NAME_STEM=5_4_eco_check $(TOP_KIT_ECO) || { rm -f $@; exit 1; }
	if grep -q '^eco: another round' $(TOP_ECO_LOGS)/5_4_eco_check.log; then \
	  mv $@ $(TOP_RESULTS)/5_4_eco_round1.odb && mv $(TOP_ECO_EDITS) $(TOP_RESULTS)/5_4_eco_edits_round1.txt && \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco_repair_round2 \
	    TOP_ECO_ROUND=2 TOP_ECO_INPUT=5_4_eco_round1.odb $(TOP_KIT_ECO) && \
	  test -f $(TOP_ECO_EDITS) && \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route_round2 \
	    TOP_ECO_ROUND=2 TOP_ECO_INPUT=5_4_eco_round1.odb && \
	  test -f $@ && \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_check.tcl RUN_LOG_NAME_STEM=5_4_eco_check_round2 \
	    TOP_ECO_ROUND=2 $(TOP_KIT_ECO) || { rm -f $@; exit 1; }; \
	fi
	if grep -q '^[^#]' $(TOP_ECO_FINAL); then \
	  mv $@ $(TOP_RESULTS)/5_4_eco_rounds.odb && mv $(TOP_ECO_EDITS) $(TOP_RESULTS)/5_4_eco_edits_rounds.txt && \
	  cp $(TOP_ECO_FINAL) $(TOP_ECO_EDITS) && \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route_final \
	    TOP_ECO_ROUND=3 TOP_ECO_INPUT=5_4_eco_rounds.odb && \
	  test -f $@ && \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_check.tcl RUN_LOG_NAME_STEM=5_4_eco_check_final \
	    TOP_ECO_ROUND=3 $(TOP_KIT_ECO) || { rm -f $@; exit 1; }; \
	fi
	$(TOP_ORFS) do-5_route.sdc

# The partition's GDS comes with its views and is merged as the cell of all four instances.
$(TOP_WORK)/stamps/gds.sha256: $(TOP_PART_VIEWS)/lfsu_part.lef

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(TOP_WORK)/stamps/gds.sha256
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds

top-clean:
	rm -rf $(TOP_WORK)
