# Gorizia-TBC implementation: synthesis, floorplan, power grid and placement
#
#   make place-slice       one stage of one level (synth, floorplan, pdn,
#                          place, abstract, image; slice, extract, top)
#   make flow              every level through placement
#   make ci-flow           the slice through global placement, with checks
#   make ci                the checks of every landing, in parallel

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export PROJECT_DIR := $(CURDIR)

OPENROAD = openroad -threads 4 -no_init -exit
# Detailed routing's result depends on its thread count, which stays fixed
# for each level. The slice and the extractor route side by side, with about
# the same work each (5.2 and 5.4 hours of processor time in run r8), the
# top alone.
ROUTE_THREADS = 6
ROUTE_THREADS_tbc_slice = 7
ROUTE_THREADS_tbc_extract = 8
ROUTE_THREADS_tbc_top = 13
# ORFS runs its own steps one at a time: two of them share mem.json
ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# A clean checkout has no build folder
$(shell [ -d build ] || mkdir build)

.SECONDARY:
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.PHONY: FORCE
FORCE:

# Content stamp: the hash of a stage's inputs, rewritten only when the
# content changes, so that a stage reruns on new content and not on a new date.
# The own checks run as makes of their own side by side, and two of them can
# hash the same stamp at once, so each writes a file named by its process.
define stamp
	@mkdir -p $(@D)/reports $(@D)/logs
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

COMMON_RTL = $(sort $(wildcard rtl/common/*.v))
SLICE_RTL = $(sort $(wildcard rtl/slice/*.v))
EXTRACT_RTL = $(sort $(wildcard rtl/extract/*.v))
TOP_RTL = $(sort $(wildcard rtl/top/*.v))
SYNTH_SETTINGS = flow/synthesis.mk flow/$$*/config.mk flow/constraints/$$*.func.sdc

SYNTH_INPUTS_tbc_slice = $(SLICE_RTL) $(COMMON_RTL)
SYNTH_INPUTS_tbc_extract = $(EXTRACT_RTL) $(COMMON_RTL)
SYNTH_INPUTS_tbc_top = $(TOP_RTL) $(COMMON_RTL) $(PLACED_VIEWS_tbc_top)

# The top is synthesized against its partitions' placed abstracts, laid
# out up to routing against their routed ones, so that it runs beside
# their ECO, and taken from its own ECO on against their final ones. The
# partitions' pins and blockages stay as routed, so both LEFs must agree.
PLACED_VIEWS_tbc_top = build/tbc_slice/place/tbc_slice.lef build/tbc_slice/place/tbc_slice_slow.lib \
                       build/tbc_extract/place/tbc_extract.lef build/tbc_extract/place/tbc_extract_slow.lib
ROUTED_VIEWS_tbc_top = $(foreach level,tbc_slice tbc_extract,build/$(level)/route/$(level).lef \
                         $(foreach view,slow typ fast,build/$(level)/route/$(level)_$(view).lib))
VIEWS_tbc_top = $(foreach level,tbc_slice tbc_extract,build/$(level)/$(level).lef \
                  $(foreach view,slow typ fast,build/$(level)/$(level)_$(view).lib))
SAME_LEFS_tbc_top = for level in tbc_slice tbc_extract; do \
	    cmp build/$$level/route/$$level.lef build/$$level/$$level.lef \
	        || { echo "$$level: the final LEF differs from the routed one that the top was laid out on"; exit 1; }; \
	done
ROUTED = PARTITION_VIEWS=route

LOAD_SCRIPTS = flow/scripts/libraries.tcl flow/scripts/gate_arcs.tcl flow/$$*/settings.tcl

# Final netlist and parasitics of every level
FINAL_VIEWS = $(foreach level,tbc_slice tbc_extract tbc_top,build/$(level)/6_final.v build/$(level)/6_final.spef)

# Synthesis (ORFS)
build/%/synth.stamp: $$(SYNTH_INPUTS_$$*) $(SYNTH_SETTINGS) FORCE
	$(stamp)

build/%/1_synth.v: build/%/synth.stamp
	rm -rf build/$*/orfs
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk WORK_HOME=$(CURDIR)/build/$*/orfs \
	    NUM_CORES=4 DONT_USE_CELLS="$(DONT_USE)" synth > build/$*/logs/synth.log 2>&1 \
	    || { tail -20 build/$*/logs/synth.log; exit 1; }
	cp build/$*/orfs/results/asap7/$*/base/1_2_yosys.v $@
	cp build/$*/orfs/reports/asap7/$*/base/synth_stat.txt build/$*/reports/
	LEVEL=$* $(OPENROAD) -log build/$*/logs/cells.log flow/scripts/cells.tcl

# Floorplan, power grid and placement (own stages)
build/%/floorplan.stamp: build/%/1_synth.v flow/scripts/floorplan.tcl $(LOAD_SCRIPTS) \
                         flow/constraints/%.func.sdc $$(ROUTED_VIEWS_$$*) FORCE
	$(stamp)

build/%/2_floorplan.odb: build/%/floorplan.stamp
	LEVEL=$* $(ROUTED) $(OPENROAD) -log build/$*/logs/floorplan.log flow/scripts/floorplan.tcl

build/%/pdn.stamp: build/%/2_floorplan.odb flow/scripts/pdn.tcl $$(wildcard flow/$$*/grid.tcl) $(LOAD_SCRIPTS) FORCE
	$(stamp)

build/%/3_pdn.odb: build/%/pdn.stamp
	LEVEL=$* $(ROUTED) $(OPENROAD) -log build/$*/logs/pdn.log flow/scripts/pdn.tcl

build/%/place.stamp: build/%/3_pdn.odb flow/scripts/place.tcl $$(wildcard flow/$$*/place.tcl) $(LOAD_SCRIPTS) \
                     flow/constraints/%.func.sdc FORCE
	$(stamp)

build/%/4_place.odb: build/%/place.stamp
	LEVEL=$* $(ROUTED) $(OPENROAD) -log build/$*/logs/place.log flow/scripts/place.tcl

build/%/3_3_global.odb: build/%/place.stamp
	LEVEL=$* PLACE_STOP=global $(ROUTED) $(OPENROAD) -log build/$*/logs/global_place.log flow/scripts/place.tcl

# Clock tree, routing and finish (own stages)
build/%/cts.stamp: build/%/4_place.odb flow/scripts/cts.tcl flow/scripts/tree.tcl flow/scripts/clock_cells.tcl $$(wildcard flow/$$*/tree.tcl) \
                   flow/scripts/hold.tcl flow/scripts/session.tcl $(LOAD_SCRIPTS) \
                   flow/constraints/%.func.sdc FORCE
	$(stamp)

# The top repairs with one corner a session: with both loaded, clk_axi
# takes the slow corner's latency up to its divider at the fast corner too.
REPAIR_CORNERS_tbc_top = SS
HOLD_CORNER_tbc_top = FF
REPAIR_CORNERS = CORNERS="$(or $(REPAIR_CORNERS_$*),SS FF)"

build/%/5_cts.odb: build/%/cts.stamp
	LEVEL=$* $(REPAIR_CORNERS) $(ROUTED) $(OPENROAD) -log build/$*/logs/cts.log flow/scripts/cts.tcl
	$(if $(HOLD_CORNER_$*),LEVEL=$* CORNER=$(HOLD_CORNER_$*) $(ROUTED) $(OPENROAD) -log build/$*/logs/hold.log flow/scripts/hold.tcl)

build/%/route.stamp: build/%/5_cts.odb flow/scripts/route.tcl flow/scripts/session.tcl $(LOAD_SCRIPTS) \
                     flow/constraints/%.func.sdc FORCE
	$(stamp)

build/%/5_3_route.odb: build/%/route.stamp
	LEVEL=$* $(REPAIR_CORNERS) THREADS=$(or $(ROUTE_THREADS_$*),$(ROUTE_THREADS)) $(ROUTED) $(OPENROAD) -log build/$*/logs/route.log flow/scripts/route.tcl

build/%/5_2_global_repaired.odb: build/%/route.stamp
	LEVEL=$* $(REPAIR_CORNERS) ROUTE_STOP=global $(ROUTED) $(OPENROAD) -log build/$*/logs/global_route.log flow/scripts/route.tcl

# ECO on the routed database: setup at SS, then hold at FF in func and in
# shift, one corner and mode a session, with a session at SS between the
# two hold rounds that records the setup slack left for the second; each
# hold round's slew and hold repairs keep within that allowance. The
# routed input is extracted in a
# session of its own, and the last session times the result at SS again. A
# round that the router stops on a pin without access point (DRT-1231), or
# that ends with routing violations, lists those nets and runs again in a
# new session, up to six times, with their wires taken out too.
build/%/eco.stamp: build/%/5_3_route.odb flow/scripts/eco.tcl flow/scripts/setup_allowance.tcl flow/scripts/eco_write.tcl flow/scripts/eco_place.tcl flow/scripts/session.tcl flow/scripts/net_names.tcl $(LOAD_SCRIPTS) \
                   flow/constraints/%.func.sdc flow/constraints/%.shift.sdc $$(VIEWS_$$*) FORCE
	$(stamp)

ECO = $(OPENROAD) -log build/$*/logs/eco_$(1).log flow/scripts/eco.tcl
ECO_ROUND = for attempt in 1 2 3 4 5 6; do \
	    LEVEL=$* ECO_STEP=$(1) CORNER=$(2) THREADS=$(or $(ROUTE_THREADS_$*),$(ROUTE_THREADS)) $(call ECO,$(1)_$$attempt) && break; \
	    [ $$attempt -lt 6 ] || exit 1; \
	done

build/%/5_4_eco.odb: build/%/eco.stamp
	$(SAME_LEFS_$*)
	LEVEL=$* ECO_STEP=extract $(call ECO,extract)
	$(call ECO_ROUND,setup,SS)
	$(call ECO_ROUND,hold,FF)
	LEVEL=$* ECO_STEP=slack CORNER=SS $(call ECO,slack)
	$(call ECO_ROUND,shift,FF)
	LEVEL=$* ECO_STEP=check CORNER=SS $(call ECO,check)

# Slew at SS after the ECO, read on its extracted routes: the pins over
# their limit and the clock leaves and branches that miss the clock bars
# are repaired and their nets routed again, in up to three rounds that each
# read the last one's extracted routes (a stop or violations list nets for
# the next session, as in the ECO). Sessions at FF and then at SS repair
# hold on the result, the one at FF within the setup allowance at SS that
# the slew session records at its end. With nothing to repair, the ECO's database and SPEF pass
# through unchanged, copied with the ECO's dates, so the database is
# touched to stand after its stamp.
build/%/slew.stamp: build/%/5_4_eco.odb flow/scripts/eco_slew.tcl flow/scripts/setup_allowance.tcl flow/scripts/clock_cells.tcl flow/scripts/eco_write.tcl flow/scripts/eco_place.tcl flow/scripts/session.tcl flow/scripts/net_names.tcl \
                    $(LOAD_SCRIPTS) flow/constraints/%.func.sdc FORCE
	$(stamp)

build/%/5_5_slew.odb: build/%/slew.stamp
	rm -f build/$*/reports/eco_blocked_slew.txt build/$*/reports/eco_blocked_slew_hold.txt
	for session in SS:slew FF:hold SS:hold; do corner=$${session%:*}; for attempt in 1 2 3 4 5 6; do \
	    LEVEL=$* CORNER=$$corner SLEW_SESSION=$${session#*:} THREADS=$(or $(ROUTE_THREADS_$*),$(ROUTE_THREADS)) \
	        $(OPENROAD) -log build/$*/logs/eco_slew_$${corner}_$${session#*:}_$$attempt.log flow/scripts/eco_slew.tcl && break; \
	    [ $$attempt -lt 6 ] || exit 1; \
	done; done
	touch $@

build/%/final.stamp: build/%/5_5_slew.odb flow/scripts/final.tcl flow/scripts/net_names.tcl flow/scripts/timing.tcl $(LOAD_SCRIPTS) \
                     flow/constraints/%.func.sdc FORCE
	$(stamp)

build/%/6_final.odb: build/%/final.stamp
	LEVEL=$* $(OPENROAD) -log build/$*/logs/final.log flow/scripts/final.tcl
	for corner in SS FF; do \
	    LEVEL=$* CORNER=$$corner $(OPENROAD) -log build/$*/logs/timing_$$corner.log flow/scripts/timing.tcl || exit 1; \
	done

# The final stage writes these with the database. As targets of the same
# pattern rule, GNU make 4.4 ran the stage again in each new make that asked
# for more than one of them, and the SPEF's new date then made every
# sign-off run again.
build/%/6_final.def build/%/6_final.v build/%/6_final.spef: build/%/6_final.odb ;

# GDS: the routed DEF streamed with the cells' layouts, and the partitions'
# own GDS at the top. The memories have no layout.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
PARTITION_GDS_tbc_top = build/tbc_slice/6_final.gds build/tbc_extract/6_final.gds
PARTITION_LEFS_tbc_top = build/tbc_slice/tbc_slice.lef build/tbc_extract/tbc_extract.lef

build/%/gds.stamp: build/%/6_final.def $$(PARTITION_GDS_$$*) $$(PARTITION_LEFS_$$*) FORCE
	$(stamp)

build/%/6_final.gds: build/%/gds.stamp
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output build/$*/klayout.lyt --lef-files $(CELL_LEFS) $(PARTITION_LEFS_$*) --reference-dir build/$*
	GDS_ALLOW_EMPTY="fake.*" klayout -zz -rd design_name=$* -rd in_def=build/$*/6_final.def \
	    -rd in_files="$(CELL_GDS) $(PARTITION_GDS_$*)" -rd seal_file="" -rd out_file=$@ \
	    -rd tech_file=build/$*/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > build/$*/logs/gds.log 2>&1 || { tail -20 build/$*/logs/gds.log; exit 1; }

# Abstracts of a partition: LEF, and Liberty at each corner in a session
# of its own. The placed ones serve the top's synthesis.
ABSTRACT = for corner in SS TT FF; do \
	    LEVEL=$(1) CORNER=$$corner ABSTRACT_STAGE=$(2) $(OPENROAD) -log build/$(1)/logs/abstract_$(2)_$$corner.log flow/scripts/abstract.tcl || exit 1; \
	done

build/%/place_abstract.stamp: build/%/4_place.odb flow/scripts/abstract.tcl $(LOAD_SCRIPTS) \
                              flow/constraints/%.func.sdc FORCE
	$(stamp)

build/tbc_slice/place/tbc_slice.lef build/tbc_slice/place/tbc_slice_slow.lib &: build/tbc_slice/place_abstract.stamp
	$(call ABSTRACT,tbc_slice,place)

build/tbc_extract/place/tbc_extract.lef build/tbc_extract/place/tbc_extract_slow.lib &: build/tbc_extract/place_abstract.stamp
	$(call ABSTRACT,tbc_extract,place)

build/%/abstract.stamp: build/%/6_final.odb build/%/6_final.spef flow/scripts/abstract.tcl $(LOAD_SCRIPTS) \
                        flow/constraints/%.func.sdc FORCE
	$(stamp)

build/tbc_slice/tbc_slice.lef build/tbc_slice/tbc_slice_slow.lib \
build/tbc_slice/tbc_slice_typ.lib build/tbc_slice/tbc_slice_fast.lib &: build/tbc_slice/abstract.stamp
	$(call ABSTRACT,tbc_slice,final)

build/tbc_extract/tbc_extract.lef build/tbc_extract/tbc_extract_slow.lib \
build/tbc_extract/tbc_extract_typ.lib build/tbc_extract/tbc_extract_fast.lib &: build/tbc_extract/abstract.stamp
	$(call ABSTRACT,tbc_extract,final)

build/%/route_abstract.stamp: build/%/5_3_route.odb flow/scripts/abstract.tcl $(LOAD_SCRIPTS) \
                              flow/constraints/%.func.sdc FORCE
	$(stamp)

build/tbc_slice/route/tbc_slice.lef build/tbc_slice/route/tbc_slice_slow.lib \
build/tbc_slice/route/tbc_slice_typ.lib build/tbc_slice/route/tbc_slice_fast.lib &: build/tbc_slice/route_abstract.stamp
	$(call ABSTRACT,tbc_slice,route)

build/tbc_extract/route/tbc_extract.lef build/tbc_extract/route/tbc_extract_slow.lib \
build/tbc_extract/route/tbc_extract_typ.lib build/tbc_extract/route/tbc_extract_fast.lib &: build/tbc_extract/route_abstract.stamp
	$(call ABSTRACT,tbc_extract,route)

# Layout picture
build/%/image.stamp: build/%/4_place.odb flow/scripts/image.tcl flow/scripts/image.py FORCE
	$(stamp)

build/%/4_place.png: build/%/image.stamp
	LEVEL=$* $(OPENROAD) -log build/$*/logs/image.log flow/scripts/image.tcl
	klayout -zz -r flow/scripts/image.py -rd outlines=build/$*/4_place.outlines -rd png=$@

build/tbc_top/tbc_top.lef build/tbc_top/tbc_top_slow.lib \
build/tbc_top/tbc_top_typ.lib build/tbc_top/tbc_top_fast.lib &: build/tbc_top/abstract.stamp
	$(call ABSTRACT,tbc_top,final)

# Hand-off views for chip integration: the GDS of the top with both
# partitions merged in and of each partition, the LEF and Liberty (SS, TT
# and FF, one corner a session) of every level, and the netlist with scan,
# parasitics and constraints (both modes, each corner) of every level. The
# kit has one set of extraction rules, so one SPEF serves every corner.
# Shift mode also needs the kit's sequential libraries with the clock
# gates' plain arc open (flow/scripts/gate_arcs.tcl), so the hand-off
# holds them for each corner and each shift SDC names them.
HANDOFF = build/handoff
LEVELS = tbc_slice tbc_extract tbc_top
HANDOFF_FILES = $(foreach level,$(LEVELS),build/$(level)/6_final.gds build/$(level)/$(level).lef \
                  $(foreach view,slow typ fast,build/$(level)/$(level)_$(view).lib)) $(FINAL_VIEWS)

# The hand-off constraints need no file of the sign-off tool.
# Each is the project's SDC of one mode with the port budgets resolved to
# numbers at one corner, in a session of its own, since the mean clock
# arrival that they count from differs between corners.
HANDOFF_SDC = for level in $(LEVELS); do for mode in func shift; do for corner in SS TT FF; do \
	    LEVEL=$$level MODE=$$mode CORNER=$$corner HANDOFF_DIR=$(CURDIR)/$(HANDOFF) $(OPENROAD) \
	        -log build/$$level/logs/handoff_sdc_$${mode}_$$corner.log flow/scripts/handoff_sdc.tcl > /dev/null || exit 1; \
	done; done; done

.PHONY: handoff
handoff: $(HANDOFF_FILES)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	for level in $(LEVELS); do \
	    cp build/$$level/6_final.gds $(HANDOFF)/$$level.gds; \
	    cp build/$$level/$$level.lef build/$$level/$${level}_slow.lib build/$$level/$${level}_typ.lib \
	       build/$$level/$${level}_fast.lib $(HANDOFF)/; \
	    cp build/$$level/6_final.v $(HANDOFF)/$$level.v; \
	    cp build/$$level/6_final.spef $(HANDOFF)/$$level.spef; \
	done
	HANDOFF_DIR=$(CURDIR)/$(HANDOFF) $(OPENROAD) -log $(CHECKS)/handoff_liberty.log flow/scripts/handoff_liberty.tcl > /dev/null
	$(HANDOFF_SDC)
	ls -l $(HANDOFF)
	$(MAKE) --no-print-directory check-handoff-sdc

# Each hand-off SDC, read with the hand-off's own netlist, SPEF and
# Liberty and the kit's, timed against the project's SDC of its mode on the
# final layout, in sessions of their own. Two bad inputs must fail: a
# hand-off SDC with one budget changed, and a shift SDC that names no
# sequential libraries, so that the kit's own are read.
.PHONY: check-handoff-sdc
check-handoff-sdc: $(FINAL_VIEWS) $(VIEWS_tbc_top)
	set -o pipefail; flow/checks/handoff_sdc.sh $(CHECKS)/handoff_sdc | tee $(CHECKS)/handoff_sdc.log
	$(call must_fail,handoff_sdc,CHECK_LEVELS=tbc_slice CHECK_MODES=func CHECK_CORNERS=SS EDIT=tests/cases/handoff_sdc_ingest_budget.sed \
	    flow/checks/handoff_sdc.sh $(CHECKS)/handoff_sdc_bad,^FAIL  tbc_slice func SS: the hand-off SDC times differently: in_)
	$(call must_fail,handoff_sdc_kit_liberty,CHECK_LEVELS=tbc_slice CHECK_MODES=shift CHECK_CORNERS=FF EDIT=tests/cases/handoff_sdc_kit_liberty.sed \
	    flow/checks/handoff_sdc.sh $(CHECKS)/handoff_sdc_kit_liberty,^FAIL  tbc_slice shift FF: [0-9]+ of [0-9]+ clock pins of registers and memories .* without their clock edge)

# Congestion of the top's channels and east column, read from the global
# router's map (the map needs the GUI, drawn offscreen)
build/tbc_top/reports/congestion_regions.txt: build/tbc_top/5_cts.odb flow/scripts/congestion.tcl
	LEVEL=tbc_top $(ROUTED) QT_QPA_PLATFORM=offscreen openroad -gui -threads 4 -no_init \
	    -log build/tbc_top/logs/congestion.log flow/scripts/congestion.tcl > /dev/null

.PHONY: congestion-top
congestion-top: build/tbc_top/reports/congestion_regions.txt

# Picture of the final layout
build/%/6_final.png: build/%/6_final.odb flow/scripts/image.tcl flow/scripts/image.py
	LEVEL=$* STAGE=6_final $(OPENROAD) -log build/$*/logs/image_final.log flow/scripts/image.tcl
	klayout -zz -r flow/scripts/image.py -rd outlines=build/$*/6_final.outlines -rd png=$@

# Picture of the final clock tree: its buffers and gates, and a line from
# each clock driver to each load
build/%/6_final_clock.png: build/%/6_final.odb flow/scripts/image.tcl flow/scripts/image.py
	LEVEL=$* STAGE=6_final CLOCK_TREE=1 $(OPENROAD) -log build/$*/logs/image_clock.log flow/scripts/image.tcl
	klayout -zz -r flow/scripts/image.py -rd outlines=build/$*/6_final.clock.outlines -rd png=$@

# Targets by stage and level
STAGES = synth floorplan pdn place cts route eco slew final gds image
STAGE_FILE_synth = 1_synth.v
STAGE_FILE_floorplan = 2_floorplan.odb
STAGE_FILE_pdn = 3_pdn.odb
STAGE_FILE_place = 4_place.odb
STAGE_FILE_cts = 5_cts.odb
STAGE_FILE_global = 5_2_global_repaired.odb
STAGE_FILE_route = 5_3_route.odb
STAGE_FILE_eco = 5_4_eco.odb
STAGE_FILE_slew = 5_5_slew.odb
STAGE_FILE_final = 6_final.odb
STAGE_FILE_gds = 6_final.gds
STAGE_FILE_image = 4_place.png
define stage_targets
.PHONY: $(addsuffix -$(1),$(STAGES) global)
$(foreach stage,$(STAGES) global,$(stage)-$(1): build/tbc_$(1)/$(STAGE_FILE_$(stage))
)
endef
$(foreach level,slice extract top,$(eval $(call stage_targets,$(level))))

.PHONY: abstract-slice abstract-extract
abstract-slice: build/tbc_slice/tbc_slice.lef
abstract-extract: build/tbc_extract/tbc_extract.lef

.PHONY: flow
flow: place-slice place-extract place-top image-slice image-extract image-top

# Every level to GDS, partitions first
.PHONY: layout
layout: gds-slice gds-extract abstract-slice abstract-extract gds-top

# Floorplan and scan targets
CHECK = LEVEL=$(1) $(OPENROAD) -log build/$(1)/logs/$(or $(2),check_floorplan).log flow/checks/check_floorplan.tcl

.PHONY: check-slice check-extract check-top
check-slice: build/tbc_slice/4_place.odb
	$(call CHECK,tbc_slice)
check-extract: build/tbc_extract/4_place.odb
	$(call CHECK,tbc_extract)
check-top: build/tbc_top/4_place.odb
	$(call CHECK,tbc_top)

# The check must reject a settings file with a wrong value
BAD_SETTINGS = sed -f tests/cases/slice_settings_wrong_layer.sed flow/tbc_slice/settings.tcl > build/tbc_slice/settings_wrong_layer.tcl \
	&& grep -q "^set max_routing_layer M7$$" build/tbc_slice/settings_wrong_layer.tcl \
	&& ! SETTINGS=build/tbc_slice/settings_wrong_layer.tcl PLACED=build/tbc_slice/3_3_global.odb \
	    $(call CHECK,tbc_slice,check_bad_settings) > build/tbc_slice/logs/check_bad_settings.txt \
	&& grep "FAIL  top routing layer setting M7, target M6" build/tbc_slice/logs/check_bad_settings.txt

.PHONY: check-detects-bad-settings
check-detects-bad-settings: build/tbc_slice/3_3_global.odb
	$(BAD_SETTINGS)

# Own checks of the targets that signoff does not measure
# Each writes its log under build/checks and fails with a FAIL line. The
# bad-input targets show that each check fails on a case from tests/cases.
CHECKS = build/checks
$(shell mkdir -p $(CHECKS))

.PHONY: check-scan check-slvt check-utilization check-channels check-ir-split
check-scan: $(foreach level,tbc_slice tbc_extract tbc_top,build/$(level)/6_final.v)
	for level in tbc_slice tbc_extract tbc_top; do \
	    LEVEL=$$level $(OPENROAD) -log $(CHECKS)/scan_$$level.log tb/scan/scan_shift.tcl > /dev/null || exit 1; \
	    grep -E "^(PASS|FAIL)  $$level scan shift" $(CHECKS)/scan_$$level.log; \
	done

check-slvt: $(foreach level,tbc_slice tbc_extract tbc_top,build/$(level)/6_final.odb)
	for level in tbc_slice tbc_extract tbc_top; do \
	    LEVEL=$$level $(OPENROAD) -log $(CHECKS)/slvt_$$level.log flow/checks/slvt_share.tcl > /dev/null || { grep FAIL $(CHECKS)/slvt_$$level.log; exit 1; }; \
	    grep -i -E "^(pass|fail)" $(CHECKS)/slvt_$$level.log; \
	done

check-utilization: build/tbc_slice/2_floorplan.odb build/tbc_extract/2_floorplan.odb build/tbc_top/2_floorplan.odb
	for level in tbc_slice tbc_extract tbc_top; do \
	    LEVEL=$$level $(OPENROAD) -log $(CHECKS)/utilization_$$level.log flow/checks/utilization.tcl > /dev/null || { grep FAIL $(CHECKS)/utilization_$$level.log; exit 1; }; \
	    grep -i -E "^(pass|fail)|no utilization target" $(CHECKS)/utilization_$$level.log; \
	done

check-channels: build/tbc_top/6_final.odb
	$(OPENROAD) -log $(CHECKS)/channels.log flow/checks/channels.tcl > /dev/null || { grep FAIL $(CHECKS)/channels.log; exit 1; }
	grep -i -E "^(pass|fail)" $(CHECKS)/channels.log

check-ir-split:
	set -o pipefail; $(PYTHON) flow/checks/ir_split.py build/signoff/tbc_top/report.json build/signoff/tbc_slice/report.json \
	    build/signoff/tbc_extract/report.json | tee $(CHECKS)/ir_split.log


# Flat timing in both modes at SS and FF, and the clock tree's insertion
# and skew over every register of every level
check-flat: $(FINAL_VIEWS)
	set -o pipefail; flow/checks/flat_checks.sh build/flat | tee $(CHECKS)/flat.log

# No control output unknown after reset, in a four-state RTL run
.PHONY: check-reset-x check-idle-power
check-reset-x:
	set -o pipefail; BUILD_DIR=$(CHECKS)/reset_x tb/reset_x/run.sh | tee $(CHECKS)/reset_x.log

# The return gate's test-enable mutant, which signoff's mutants check on the
# top leaves a survivor (signoff/pending), changes no output of the
# extractor's return stage: a sequential equivalence proof, then the same
# proof on a change that does alter the records, which must fail
.PHONY: check-return-gate
check-return-gate:
	set -o pipefail; BUILD_DIR=$(CHECKS)/return_gate flow/checks/return_gate_mutant.sh | tee $(CHECKS)/return_gate.log
	$(call must_fail,return_gate,BUILD_DIR=$(CHECKS)/return_gate_bad flow/checks/return_gate_mutant.sh tests/cases/return_gate_enable_other_slice.sed,^FAIL  return gate: .* changes an output)

# Idle standard-cell power against full load, over the workload's windows
check-idle-power: $(FINAL_VIEWS)
	set -o pipefail; BUILD_DIR=build/power flow/checks/idle_power.sh | tee $(CHECKS)/idle_power.log

# The same windows' power by level and class
.PHONY: power-breakdown
power-breakdown: $(FINAL_VIEWS)
	set -o pipefail; BUILD_DIR=build/power-breakdown flow/checks/idle_power.sh --breakdown | tee $(CHECKS)/power_breakdown.log

# The same checks on bad inputs: each must fail, with its own FAIL line
define must_fail
	@echo "bad input: $(1)"
	@if { $(2); } > $(CHECKS)/bad_$(1).log 2>&1; then echo "FAIL  $(1): the check passed a bad input"; exit 1; fi
	@grep -q -E "$(3)" $(CHECKS)/bad_$(1).log || { echo "FAIL  $(1): no failure line matching '$(3)'"; tail -5 $(CHECKS)/bad_$(1).log; exit 1; }
	@echo "pass  $(1) fails as it should: $$(grep -m1 -E '$(3)' $(CHECKS)/bad_$(1).log)"
endef

PLACED_LEFS = build/tbc_slice/place/tbc_slice.lef build/tbc_extract/place/tbc_extract.lef

.PHONY: check-bad-inputs
check-bad-inputs: build/tbc_slice/2_floorplan.odb build/tbc_slice/4_place.odb build/checks/tbc_slice.place.v $(PLACED_LEFS)
	$(call must_fail,slvt,LEVEL=tbc_slice DATABASE=tests/cases/slvt_share_over.def $(OPENROAD) flow/checks/slvt_share.tcl,^FAIL  tbc_slice: SLVT)
	$(call must_fail,utilization,LEVEL=tbc_slice NETLIST=tests/cases/utilization_slice_without_logic.v $(OPENROAD) flow/checks/utilization.tcl,^FAIL  tbc_slice starting utilization)
	$(call must_fail,channels,DATABASE=tests/cases/channels_wide_and_abutted.def PARTITION_LEFS="$(PLACED_LEFS)" $(OPENROAD) flow/checks/channels.tcl,^FAIL )
	sed -f tests/cases/tbc_clock_divider_no_reset.sed rtl/top/tbc_clock_divider.v > $(CHECKS)/tbc_clock_divider.v
	@if cmp -s rtl/top/tbc_clock_divider.v $(CHECKS)/tbc_clock_divider.v; then echo "FAIL  reset_x: the bad-input edit changed nothing"; exit 1; fi
	$(call must_fail,reset_x,BUILD_DIR=$(CHECKS)/reset_x_bad tb/reset_x/run.sh --replace $(CHECKS)/tbc_clock_divider.v,FAIL axi_phase is x)
	$(call must_fail,ir_split,$(PYTHON) flow/checks/ir_split.py tests/cases/ir_report_top_over.json tests/cases/ir_report_slice.json tests/cases/ir_report_extract.json,^FAIL )
	$(call must_fail,scan_input,LEVEL=tbc_slice NETLIST=build/checks/%.place.v EDIT=tests/cases/scan_open_scan_input.sed $(OPENROAD) tb/scan/scan_shift.tcl,FAIL  chain [0-9]* is broken after)
	$(call must_fail,scan_enable,LEVEL=tbc_slice NETLIST=build/checks/%.place.v EDIT=tests/cases/scan_open_scan_enable.sed $(OPENROAD) tb/scan/scan_shift.tcl,FAIL  chain [0-9]* cycle [0-9]* bit [0-9]*: expected)
	$(call must_fail,scan_input_cone,LEVEL=tbc_slice NETLIST=build/checks/%.place.v EDIT=tests/cases/scan_input_into_data.sed $(OPENROAD) tb/scan/scan_shift.tcl,FAIL  scan_in.0. reaches reset_n.*/D. which is no scan data input)

STA = sta -no_init -no_splash -threads 4 -exit
FLAT_BAD = REPORTS=build/flat/bad CORNER=SS MODE=func

.PHONY: check-bad-inputs-layout
check-bad-inputs-layout: $(FINAL_VIEWS)
	$(call must_fail,idle_power,BUILD_DIR=build/power/bad flow/checks/idle_power.sh --windows tests/cases/idle_power_windows_full_load.txt,IDLE_POWER FAIL idle power above the limit)
	$(call must_fail,flat_period,$(FLAT_BAD) EXTRA_CONSTRAINTS=tests/cases/flat_tight_period.sdc $(STA) flow/checks/flat_timing.tcl,^FAIL  setup WNS)
	$(call must_fail,flat_stopped_gate,$(FLAT_BAD) EXTRA_CONSTRAINTS=tests/cases/flat_stopped_gate.sdc $(STA) flow/checks/flat_timing.tcl,^FAIL  unconstrained endpoints)
	$(call must_fail,flat_gate_without_rise,$(FLAT_BAD) MODE=shift EXTRA_CONSTRAINTS=tests/cases/flat_gate_without_rise.tcl $(STA) flow/checks/flat_timing.tcl,^FAIL  registers and memories without their clock edge)
	$(call must_fail,clock_stopped_gate,$(FLAT_BAD) EXTRA_CONSTRAINTS=tests/cases/flat_stopped_gate.sdc $(STA) flow/checks/clock_tree.tcl,^FAIL  sinks reached by no clock)
	$(call must_fail,clock_small_target,$(FLAT_BAD) EXTRA_CONSTRAINTS=tests/cases/clock_tree_small_target.tcl $(STA) flow/checks/clock_tree.tcl,^FAIL  clk insertion .*target at most 100 ps)
	$(call must_fail,flat_partial_spef,$(FLAT_BAD) SPEF_tbc_top=tests/cases/flat_partial.spef $(STA) flow/checks/flat_timing.tcl,^FAIL  loaded drivers without parasitics)
	$(call must_fail,scan_lockup,LEVEL=tbc_top EDIT=tests/cases/scan_lockup_into_data.sed $(OPENROAD) tb/scan/scan_shift.tcl,FAIL  lockup latch .* reaches .* which is no scan data input)
	$(call must_fail,flat_missing_spef,$(FLAT_BAD) SPEF_tbc_slice=build/flat/absent.spef $(STA) flow/checks/flat_timing.tcl,^FAIL  flat_timing func_ss: missing)

# The scan bad inputs run on the placed slice's netlist
build/checks/tbc_slice.place.v: build/tbc_slice/4_place.odb flow/scripts/netlist.tcl
	LEVEL=tbc_slice DATABASE=$< NETLIST_OUT=$@ $(OPENROAD) -log $(CHECKS)/netlist.log flow/scripts/netlist.tcl

# Sign-off of every level
# Both partitions are laid out side by side, with the top's synthesis. Each
# partition's signoff run then goes alongside the top's layout, and the
# top's run (whose check levels reads the partitions' runs in build/signoff)
# alongside the own checks; the IR split reads all three runs, so it comes
# last. It takes hours, so it runs outside CI. Every part runs whatever
# failed before it, and the summary lists what failed. Each level's run
# applies the release bars (--release), under which no item may be open and
# the main figures must lie within 2% of runs/signoff.csv. signoff refuses to
# record and release in one run, so after a change that moves those figures
# make signoff-record writes the record in runs of their own, and the file
# is committed.
#
# A level's run is redone when the content of a committed file other than
# the records and documents, or of the level's layout, changes, so that a
# stopped sign-off goes on from the last level that finished.
SIGNOFF_OUT = build/signoff
OWN_CHECKS = check-reset-x check-scan check-slvt check-utilization check-channels \
             check-flat check-idle-power check-bad-inputs-layout check-return-gate check-ir-split
SIGNOFF_JOBS = 4
SIGNOFF_JOBS_tbc_top = 11
SIGNOFF_SOURCES := $(filter-out runs/% doc/% %.md %.rst,$(shell git ls-files 2>/dev/null))

$(SIGNOFF_OUT)/%.stamp: $(SIGNOFF_SOURCES) build/%/6_final.odb build/%/6_final.gds build/%/6_final.v build/%/6_final.spef FORCE
	$(stamp)

$(SIGNOFF_OUT)/%.verdict: $(SIGNOFF_OUT)/%.stamp
	-signoff run -j $(or $(SIGNOFF_JOBS_$*),$(SIGNOFF_JOBS)) signoff/$*.toml --release --out $(SIGNOFF_OUT)/$* > $(SIGNOFF_OUT)/$*.log 2>&1
	@tail -1 $(SIGNOFF_OUT)/$*.log | tee $@

# The partitions first, since the top's check levels reads their runs. The
# stamps go, so that the next make signoff judges the release bars again.
.PHONY: signoff-record
signoff-record: $(foreach level,$(LEVELS),build/$(level)/6_final.gds)
	mkdir -p $(SIGNOFF_OUT)
	$(foreach level,$(LEVELS),signoff run -j $(or $(SIGNOFF_JOBS_$(level)),$(SIGNOFF_JOBS)) signoff/$(level).toml --record \
	    --out $(SIGNOFF_OUT)/$(level) > $(SIGNOFF_OUT)/$(level).log 2>&1; tail -1 $(SIGNOFF_OUT)/$(level).log;)
	rm -f $(SIGNOFF_OUT)/*.stamp $(SIGNOFF_OUT)/*.verdict

# Each own check's output and exit status
# The checks wait for the top's stamp, so that its signoff run takes the
# first free job. Without that make ran the checks first while it hashed
# the top's layout, and the top's run waited for them.
$(CHECKS)/%.status: FORCE | $(SIGNOFF_OUT)/tbc_top.stamp
	-$(MAKE) --no-print-directory $* > $(CHECKS)/$*.txt 2>&1; echo $$? > $@

.PHONY: signoff
signoff:
	-$(MAKE) --no-print-directory -j 3 gds-slice gds-extract abstract-slice abstract-extract route-top
	-$(MAKE) --no-print-directory -j 3 $(SIGNOFF_OUT)/tbc_slice.verdict $(SIGNOFF_OUT)/tbc_extract.verdict gds-top
	-$(MAKE) --no-print-directory -j 2 $(SIGNOFF_OUT)/tbc_top.verdict \
	    $(patsubst %,$(CHECKS)/%.status,$(filter-out check-ir-split,$(OWN_CHECKS)))
	-$(MAKE) --no-print-directory $(CHECKS)/check-ir-split.status
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    grep -q -x 0 $(CHECKS)/$$check.status || failed="$$failed $$check"; \
	    grep -h -i -E "^(pass|fail)" $(CHECKS)/$$check.txt; \
	done; \
	cat $(SIGNOFF_OUT)/*.verdict; \
	passed=$$(grep -l "SIGNOFF PASS" $(SIGNOFF_OUT)/tbc_*.verdict | wc -l); \
	echo "signoff PASS at $$passed of 3 levels; own checks failed:$${failed:- none}"; \
	[ $$passed -eq 3 ] && [ -z "$$failed" ]

# CI: the slice through global placement
CI_FLOW_CHECK = PLACED=build/tbc_slice/3_3_global.odb $(call CHECK,tbc_slice,check_global)

.PHONY: ci-flow
ci-flow: build/tbc_slice/3_3_global.odb
	$(CI_FLOW_CHECK)

# Checks of every landing
# Each part runs with its own log and result under build/ci, and make runs
# them in parallel, with the builds that they need in its log. The parts
# run the commands of ci-flow and the checks themselves, since a nested
# make would rewrite the content stamps beside this one. A part that
# fails, or whose inputs fail to build, doesn't stop the others and counts
# as failed. The slice is judged early on the database of ci-flow, the
# extractor on its placed database and the top on its synthesized netlist,
# which needs both partitions placed for their abstracts.
CI = build/ci
SIGNOFF = signoff run -j 4
CI_CHECKS = lock,design,bench,coverage,mutants
CI_PARTS = signoff-slice signoff-extract signoff-top flow-slice bad-settings bad-inputs reset-x \
           early-slice early-extract early-top check-extract return-gate

define ci_part
	@mkdir -p $(CI)
	@start=$$(date +%s); \
	if { $(2); } > $(CI)/$(1).log 2>&1; then result=pass; else result=FAIL; fi; \
	printf "%-5s %-16s %4d s  %s\n" $$result $(1) $$(( $$(date +%s) - start )) "$$(tail -1 $(CI)/$(1).log)" > $(CI)/$(1).result
endef

$(CI)/signoff-%.result: FORCE
	$(call ci_part,signoff-$*,$(SIGNOFF) signoff/tbc_$*.toml --only $(CI_CHECKS) --out $(CI)/signoff-$*)

$(CI)/flow-slice.result: build/tbc_slice/3_3_global.odb
	$(call ci_part,flow-slice,$(CI_FLOW_CHECK))

$(CI)/bad-settings.result: build/tbc_slice/3_3_global.odb
	$(call ci_part,bad-settings,$(BAD_SETTINGS))

$(CI)/return-gate.result: FORCE
	$(call ci_part,return-gate,$(MAKE) --no-print-directory check-return-gate)

$(CI)/reset-x.result: FORCE
	$(call ci_part,reset-x,$(MAKE) --no-print-directory check-reset-x)

$(CI)/bad-inputs.result: build/tbc_slice/2_floorplan.odb build/tbc_slice/4_place.odb build/checks/tbc_slice.place.v $(PLACED_LEFS)
	$(call ci_part,bad-inputs,$(MAKE) --no-print-directory check-bad-inputs)

$(CI)/early-slice.result: build/tbc_slice/3_3_global.odb
	$(call ci_part,early-slice,$(SIGNOFF) signoff/tbc_slice.toml --early $< --out $(CI)/early-slice)

$(CI)/early-extract.result: build/tbc_extract/4_place.odb
	$(call ci_part,early-extract,$(SIGNOFF) signoff/tbc_extract.toml --early $< --out $(CI)/early-extract)

$(CI)/check-extract.result: build/tbc_extract/4_place.odb
	$(call ci_part,check-extract,$(call CHECK,tbc_extract))

$(CI)/early-top.result: build/tbc_top/1_synth.v
	$(call ci_part,early-top,$(SIGNOFF) signoff/tbc_top.toml --early $< --out $(CI)/early-top)

.PHONY: ci
ci:
	@rm -rf $(CI)
	@mkdir -p $(CI)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(words $(CI_PARTS)) $(CI_PARTS:%=$(CI)/%.result) > $(CI)/make.log 2>&1; \
	passed=0; failed=0; \
	for part in $(CI_PARTS); do \
	    if [ -f $(CI)/$$part.result ]; then \
	        cat $(CI)/$$part.result; \
	    else \
	        printf "%-5s %-16s inputs failed to build, see %s\n" FAIL $$part $(CI)/make.log; \
	    fi; \
	    if grep -qs "^pass " $(CI)/$$part.result; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -gt 0 ]; then grep -E "^make.*\*\*\*" $(CI)/make.log | tail -10; fi; \
	echo "ci took $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Cell counts, outlines and placement timing of every level
.PHONY: summary
summary:
	@for level in tbc_slice tbc_extract tbc_top; do \
	    echo "== $$level"; \
	    cat build/$$level/cells.txt 2>/dev/null; \
	    head -5 build/$$level/reports/floorplan.txt 2>/dev/null; \
	    tail -1 build/$$level/reports/timing_summary.txt 2>/dev/null; \
	done
