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
# content changes, so that a stage reruns on new content and not on a new date
define stamp
	@mkdir -p $(@D)/reports $(@D)/logs
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

COMMON_RTL = $(sort $(wildcard rtl/common/*.v))
SLICE_RTL = $(sort $(wildcard rtl/slice/*.v))
EXTRACT_RTL = $(sort $(wildcard rtl/extract/*.v))
TOP_RTL = $(sort $(wildcard rtl/top/*.v))
SYNTH_SETTINGS = flow/synthesis.mk flow/$$*/config.mk flow/constraints/$$*.func.sdc

SYNTH_INPUTS_tbc_slice = $(SLICE_RTL) $(COMMON_RTL)
SYNTH_INPUTS_tbc_extract = $(EXTRACT_RTL) $(COMMON_RTL)
SYNTH_INPUTS_tbc_top = $(TOP_RTL) $(COMMON_RTL) $(VIEWS_tbc_top)

# The top places the partitions by their abstracts
VIEWS_tbc_top = build/tbc_slice/tbc_slice.lef build/tbc_slice/tbc_slice_slow.lib \
                build/tbc_extract/tbc_extract.lef build/tbc_extract/tbc_extract_slow.lib

LOAD_SCRIPTS = flow/scripts/libraries.tcl flow/$$*/settings.tcl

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
                         flow/constraints/%.func.sdc $$(VIEWS_$$*) FORCE
	$(stamp)

build/%/2_floorplan.odb: build/%/floorplan.stamp
	LEVEL=$* $(OPENROAD) -log build/$*/logs/floorplan.log flow/scripts/floorplan.tcl

build/%/pdn.stamp: build/%/2_floorplan.odb flow/scripts/pdn.tcl $(LOAD_SCRIPTS) FORCE
	$(stamp)

build/%/3_pdn.odb: build/%/pdn.stamp
	LEVEL=$* $(OPENROAD) -log build/$*/logs/pdn.log flow/scripts/pdn.tcl

build/%/place.stamp: build/%/3_pdn.odb flow/scripts/place.tcl $(LOAD_SCRIPTS) \
                     flow/constraints/%.func.sdc FORCE
	$(stamp)

build/%/4_place.odb: build/%/place.stamp
	LEVEL=$* $(OPENROAD) -log build/$*/logs/place.log flow/scripts/place.tcl

build/%/3_3_global.odb: build/%/place.stamp
	LEVEL=$* PLACE_STOP=global $(OPENROAD) -log build/$*/logs/global_place.log flow/scripts/place.tcl

# Abstract of a placed partition: LEF, and Liberty at each corner in a
# session of its own
build/%/abstract.stamp: build/%/4_place.odb flow/scripts/abstract.tcl $(LOAD_SCRIPTS) \
                        flow/constraints/%.func.sdc FORCE
	$(stamp)

ABSTRACT = for corner in SS TT FF; do \
	    LEVEL=$(1) CORNER=$$corner $(OPENROAD) -log build/$(1)/logs/abstract_$$corner.log flow/scripts/abstract.tcl || exit 1; \
	done

build/tbc_slice/tbc_slice.lef build/tbc_slice/tbc_slice_slow.lib \
build/tbc_slice/tbc_slice_typ.lib build/tbc_slice/tbc_slice_fast.lib &: build/tbc_slice/abstract.stamp
	$(call ABSTRACT,tbc_slice)

build/tbc_extract/tbc_extract.lef build/tbc_extract/tbc_extract_slow.lib \
build/tbc_extract/tbc_extract_typ.lib build/tbc_extract/tbc_extract_fast.lib &: build/tbc_extract/abstract.stamp
	$(call ABSTRACT,tbc_extract)

# Layout picture
build/%/image.stamp: build/%/4_place.odb flow/scripts/image.tcl flow/scripts/image.py FORCE
	$(stamp)

build/%/4_place.png: build/%/image.stamp
	LEVEL=$* $(OPENROAD) -log build/$*/logs/image.log flow/scripts/image.tcl
	klayout -zz -r flow/scripts/image.py -rd outlines=build/$*/4_place.outlines -rd png=$@

# Targets by stage and level
.PHONY: synth-slice floorplan-slice pdn-slice place-slice abstract-slice image-slice
synth-slice: build/tbc_slice/1_synth.v
floorplan-slice: build/tbc_slice/2_floorplan.odb
pdn-slice: build/tbc_slice/3_pdn.odb
place-slice: build/tbc_slice/4_place.odb
abstract-slice: build/tbc_slice/tbc_slice.lef
image-slice: build/tbc_slice/4_place.png

.PHONY: synth-extract floorplan-extract pdn-extract place-extract abstract-extract image-extract
synth-extract: build/tbc_extract/1_synth.v
floorplan-extract: build/tbc_extract/2_floorplan.odb
pdn-extract: build/tbc_extract/3_pdn.odb
place-extract: build/tbc_extract/4_place.odb
abstract-extract: build/tbc_extract/tbc_extract.lef
image-extract: build/tbc_extract/4_place.png

.PHONY: synth-top floorplan-top pdn-top place-top image-top
synth-top: build/tbc_top/1_synth.v
floorplan-top: build/tbc_top/2_floorplan.odb
pdn-top: build/tbc_top/3_pdn.odb
place-top: build/tbc_top/4_place.odb
image-top: build/tbc_top/4_place.png

.PHONY: flow
flow: place-slice place-extract place-top image-slice image-extract image-top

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
BAD_SETTINGS = ! SETTINGS=tests/cases/slice_settings_wrong_layer.tcl PLACED=build/tbc_slice/3_3_global.odb \
	    $(call CHECK,tbc_slice,check_bad_settings) > build/tbc_slice/logs/check_bad_settings.txt \
	&& grep "FAIL  top routing layer setting M7, target M6" build/tbc_slice/logs/check_bad_settings.txt

.PHONY: check-detects-bad-settings
check-detects-bad-settings: build/tbc_slice/3_3_global.odb
	$(BAD_SETTINGS)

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
CI_CHECKS = lock,design,bench,mutants
CI_PARTS = signoff-slice signoff-extract signoff-top flow-slice bad-settings \
           early-slice early-extract early-top check-extract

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
