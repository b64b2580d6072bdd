include flow/common/kit.mk
include tools/tools.mk

BUILD := build
PICTURE := openroad -no_init -no_splash -exit

.PHONY: all model bench clean
all: place-tile equiv-tile early-tile

# MODEL
model:
	python3 model/test_model.py

# BENCH
bench: $(patsubst designs/%.json,bench-%,$(wildcard designs/*.json))

bench-%: designs/%.json
	$(call bench,$<,$(BUILD)/bench/$*)

# SPEED GRADES
# GRADE=1100 builds the 1.1 GHz grade, in folders of its own and with its own constraints and
# settings; without it the 1.0 GHz design is built.
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))

# A grade's RTL is the checkout's, with the grade's own patches in grade/GRADE/ where it has
# any, each applied to a copy without offset or fuzz.
GRADE_SRC := $(BUILD)/grade$(GRADE_SUFFIX)/src
GRADE_PATCHES := $(sort $(wildcard grade/$(GRADE)/*.patch))
GRADE_SOURCES_DONE := $(GRADE_SRC)/sources.done
grade_rtl = $(if $(GRADE),$(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(1)),$(1))

ifneq ($(GRADE),)
.PHONY: grade-sources
grade-sources: $(GRADE_SOURCES_DONE)

$(GRADE_SOURCES_DONE): $(GRADE_PATCHES) $(wildcard rtl/*.sv)
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r rtl $(GRADE_SRC)/
	$(call apply_patches,$(GRADE_SRC),$(GRADE_PATCHES))
	touch $@

$(call grade_rtl,$(wildcard rtl/*.sv)): $(GRADE_SOURCES_DONE)
endif

# TILE
TILE_LEVEL := mlsd_tile$(GRADE_SUFFIX)
TILE_BUILD := $(BUILD)/tile$(GRADE_SUFFIX)
TILE_SOURCES := $(call grade_rtl,rtl/mlsd_pkg.sv rtl/clock_gate.sv \
  $(sort $(filter-out rtl/mlsd_tile.sv,$(wildcard rtl/mlsd_tile_*.sv))) rtl/mlsd_tile.sv)
TILE_FUNC_SDC := constraints/mlsd_tile$(GRADE_SUFFIX).func.sdc
TILE_SHIFT_SDC := constraints/mlsd_tile.shift.sdc
TILE_NETLIST := $(TILE_BUILD)/synth/mlsd_tile.v
TILE_CONFIG := flow/tile/config$(GRADE_SUFFIX).mk
TILE_RESULTS := $(TILE_BUILD)/results/asap7/mlsd_tile/base
TILE_REPORTS := $(TILE_BUILD)/reports/asap7/mlsd_tile/base
TILE_LOGS := $(TILE_BUILD)/logs/asap7/mlsd_tile/base
TILE_SETTINGS := $(TILE_CONFIG) flow/common/kit.mk $(if $(GRADE),flow/tile/config.mk flow/tile/grade_$(GRADE).mk)

.PHONY: synth-tile place-tile

# Synthesis
synth-tile: $(TILE_NETLIST)

$(TILE_NETLIST): $(TILE_SOURCES) $(TILE_FUNC_SDC) tools/synth.tcl
	rm -rf $(TILE_BUILD)/synth
	mkdir -p $(TILE_BUILD)/synth
	$(call synthesize,mlsd_tile,$(TILE_FUNC_SDC),$(TILE_BUILD)/synth,$(TILE_SOURCES))
	cat $(TILE_BUILD)/synth/cell_counts.txt

# Layout stages
# Each stage is redone when its input or its own scripts change, and leaves a database and a DEF.
$(TILE_RESULTS)/1_2_yosys.v: $(TILE_NETLIST)
	mkdir -p $(TILE_RESULTS)
	cp $< $@

$(TILE_RESULTS)/1_2_yosys.sdc: $(TILE_FUNC_SDC)
	mkdir -p $(TILE_RESULTS)
	cp $< $@

define tile_stage
$(TILE_RESULTS)/$(1).odb: $(addprefix $(TILE_RESULTS)/,$(2)) $(3) $(TILE_SETTINGS)
	$$(call layout,$(TILE_CONFIG),$(TILE_BUILD),$(4))
	LAYOUT_ODB=$$@ LAYOUT_DEF=$$(@:.odb=.def) $(LAYOUT_SHELL) flow/common/write_def.tcl > $$(@:.odb=.def.log) 2>&1
endef

$(eval $(call tile_stage,1_synth,1_2_yosys.v 1_2_yosys.sdc,,do-1_synth))
$(eval $(call tile_stage,2_1_floorplan,1_synth.odb constraints.ok,$(addprefix flow/tile/,outline.tcl pins.tcl floorplan.tcl tracks.tcl) flow/common/scan.tcl,do-2_1_floorplan))
$(eval $(call tile_stage,2_2_floorplan_macro,2_1_floorplan.odb,,do-2_2_floorplan_macro))
$(eval $(call tile_stage,2_3_floorplan_tapcell,2_2_floorplan_macro.odb,,do-2_3_floorplan_tapcell))
$(eval $(call tile_stage,2_4_floorplan_pdn,2_3_floorplan_tapcell.odb,flow/tile/pdn.tcl flow/tile/m6_straps.tcl flow/tile/tracks.tcl,do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))
$(eval $(call tile_stage,3_1_place_gp_skip_io,2_4_floorplan_pdn.odb,flow/tile/scan_chains.tcl flow/common/scan.tcl,do-3_1_place_gp_skip_io))
$(eval $(call tile_stage,3_2_place_iop,3_1_place_gp_skip_io.odb,,do-3_2_place_iop))
$(eval $(call tile_stage,3_3_place_gp,3_2_place_iop.odb,,do-3_3_place_gp))
$(eval $(call tile_stage,3_4_place_resized,3_3_place_gp.odb,,do-3_4_place_resized))
$(eval $(call tile_stage,3_5_place_dp,3_4_place_resized.odb,flow/tile/placed.tcl flow/common/scan.tcl,do-3_5_place_dp do-3_place do-3_place.sdc))

# Every SDC line matches something
$(TILE_RESULTS)/constraints.ok: $(TILE_RESULTS)/1_synth.odb
	$(call constraints_matched,$(TILE_LOGS)/1_synth.log)
	touch $@

place-tile: $(TILE_RESULTS)/3_5_place_dp.odb $(TILE_REPORTS)/placed_timing.txt $(TILE_BUILD)/mlsd_tile.png

$(TILE_REPORTS)/placed_timing.txt: $(TILE_RESULTS)/3_5_place_dp.odb flow/tile/placed_timing.tcl $(TILE_FUNC_SDC)
	TIMING_LIBS="$(KIT_SS_LIBS)" LAYOUT_ODB=$< SDC=$(TILE_FUNC_SDC) RC=$(KIT_DIR)/setRC.tcl REPORT=$@ \
	  $(LAYOUT_SHELL) flow/tile/placed_timing.tcl > $(@:.txt=.log) 2>&1
	cat $@ | head -12

$(TILE_BUILD)/mlsd_tile.png: $(TILE_RESULTS)/3_5_place_dp.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(KIT_LEFS)" \
	  DEF=$(<:.odb=.def) PNG=$(abspath $@) $(PICTURE) flow/common/picture.tcl > $(@:.png=.png.log) 2>&1
	test -s $@

# Stages after placement
# These read route.mk, which adds the fast corner and the settings of the tree and the router.
TILE_ROUTE_CONFIG := flow/tile/route$(GRADE_SUFFIX).mk
TILE_ROUTE_SETTINGS := $(TILE_SETTINGS) $(TILE_ROUTE_CONFIG) $(if $(GRADE),flow/tile/route.mk)

define tile_route_stage
$(TILE_RESULTS)/$(1).odb: $(addprefix $(TILE_RESULTS)/,$(2)) $(3) $(TILE_ROUTE_SETTINGS)
	$$(call layout,$(TILE_ROUTE_CONFIG),$(TILE_BUILD),$(4))
	LAYOUT_ODB=$$@ LAYOUT_DEF=$$(@:.odb=.def) $(LAYOUT_SHELL) flow/common/write_def.tcl > $$(@:.odb=.def.log) 2>&1
endef

$(eval $(call tile_route_stage,4_1_cts,3_5_place_dp.odb,$(TILE_FUNC_SDC) $(TILE_SHIFT_SDC) \
  $(addprefix flow/common/,clock_wires.tcl clock_tree.tcl modes.tcl scan.tcl) flow/tile/clock_prepare.tcl flow/tile/clock_tree.tcl,do-4_1_cts do-4_cts))
$(eval $(call tile_route_stage,5_1_grt,4_1_cts.odb,flow/tile/global_route.tcl flow/common/global_route.tcl flow/common/modes.tcl,do-5_1_grt))
$(eval $(call tile_route_stage,5_2_route,5_1_grt.odb,,do-5_2_route))
$(eval $(call tile_route_stage,5_3_fillcell,5_2_route.odb,,do-5_3_fillcell do-5_route do-5_route.sdc))
$(eval $(call tile_route_stage,6_1_fill,5_3_fillcell.odb,,do-6_1_fill do-6_1_fill.sdc))
# The flow's own DEF of this stage has lost the M6 reservation, so the stage's DEF is written again from its database.
$(eval $(call tile_route_stage,6_final,6_1_fill.odb,flow/common/final_spef.tcl,do-6_final.sdc do-6_report))

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/6_final.odb
	$(call layout,$(TILE_ROUTE_CONFIG),$(TILE_BUILD),do-gds)

.PHONY: route-tile
route-tile: $(TILE_RESULTS)/6_final.gds $(TILE_REPORTS)/reserved_tracks.txt $(TILE_BUILD)/mlsd_tile_routed.png \
  $(foreach stage,cts grt final,$(foreach corner,SS FF,$(TILE_REPORTS)/$(stage)_timing_$(corner).txt))

# Stage timing
# One corner a session, on the committed functional constraints and the stage's parasitics.
# The scan flip-flops' SI checks carry no condition on SE in the kit's Liberty, so the shift
# paths are timed for hold with scan_en held low too.
tile_stage_timing = TIMING_LIBS="$(KIT_$(2)_LIBS)" LAYOUT_ODB=$(3) SDC=$(TILE_FUNC_SDC) RC=$(KIT_DIR)/setRC.tcl \
  PARASITICS=$(4) REPORT=$(1) $(LAYOUT_SHELL) flow/tile/stage_timing.tcl > $(1:.txt=.log) 2>&1

$(TILE_REPORTS)/cts_timing_%.txt: $(TILE_RESULTS)/4_1_cts.odb flow/tile/stage_timing.tcl $(TILE_FUNC_SDC)
	$(call tile_stage_timing,$@,$*,$<,placement)
	head -6 $@

$(TILE_REPORTS)/grt_timing_%.txt: $(TILE_RESULTS)/5_1_grt.odb flow/tile/stage_timing.tcl $(TILE_FUNC_SDC)
	$(call tile_stage_timing,$@,$*,$<,$(TILE_RESULTS)/route.guide)
	head -6 $@

$(TILE_REPORTS)/final_timing_%.txt: $(TILE_RESULTS)/6_final.odb flow/tile/stage_timing.tcl $(TILE_FUNC_SDC)
	$(call tile_stage_timing,$@,$*,$<,$(TILE_RESULTS)/6_final.spef)
	head -6 $@

# Reserved tracks and picture
$(TILE_REPORTS)/reserved_tracks.txt: $(TILE_RESULTS)/6_final.odb scripts/check_reserved_tracks.tcl flow/tile/tracks.tcl
	LEFS="$(KIT_LEFS)" DEF=$(TILE_RESULTS)/6_final.def REPORT=$@ $(LAYOUT_SHELL) scripts/check_reserved_tracks.tcl > $(@:.txt=.log) 2>&1
	cat $@

$(TILE_BUILD)/mlsd_tile_routed.png: $(TILE_RESULTS)/6_final.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(KIT_LEFS)" \
	  DEF=$(<:.odb=.def) PNG=$(abspath $@) $(PICTURE) flow/common/picture.tcl > $(@:.png=.png.log) 2>&1
	test -s $@

# Equivalence
# Both netlists against the RTL, with the scan outputs left out and scan_en held low.
.PHONY: equiv-tile
equiv-tile: $(TILE_BUILD)/equivalence/synth.ok $(TILE_BUILD)/equivalence/placed.ok

$(TILE_RESULTS)/3_place.v: $(TILE_RESULTS)/3_5_place_dp.odb flow/common/write_netlist.tcl
	LAYOUT_ODB=$< NETLIST=$@ PHYSICAL_CELLS="TAPCELL*" $(LAYOUT_SHELL) flow/common/write_netlist.tcl > $@.log 2>&1

tile_equivalence = $(call equivalence,$(TILE_BUILD)/equivalence/$(1),mlsd_tile,$(2),$(TILE_BUILD)/synth/stages,\
  $(TILE_SOURCES),dsp_clk,scan_out,scan_en=0)

$(TILE_BUILD)/equivalence/synth.ok: $(TILE_NETLIST) tools/equivalence.sh flow/common/drop_outputs.py
	$(call tile_equivalence,synth,$<)
	touch $@

$(TILE_BUILD)/equivalence/placed.ok: $(TILE_RESULTS)/3_place.v $(TILE_NETLIST) tools/equivalence.sh flow/common/drop_outputs.py
	$(call tile_equivalence,placed,$<)
	touch $@

# Early sign-off
.PHONY: early-tile
early-tile: $(TILE_RESULTS)/3_5_place_dp.odb signoff/$(TILE_LEVEL).toml
	signoff run signoff/$(TILE_LEVEL).toml --early $(<:.odb=.def)

# Views for the top
# Abstract and timing views come from one stage of the tile's layout, its SPEF read where
# the stage has one. Each corner's view is written in a session of its own, because with
# several corners loaded the fast view takes the slow clock-to-output.
TILE_VIEW_STAGE ?= 6_final
TILE_VIEWS := $(TILE_BUILD)/views
TILE_VIEW_ODB := $(TILE_RESULTS)/$(TILE_VIEW_STAGE).odb
TILE_VIEW_SDC := $(TILE_VIEWS)/mlsd_tile.views.sdc
TILE_VIEW_TREE := $(if $(filter 1 2 3,$(firstword $(subst _, ,$(TILE_VIEW_STAGE)))),0,1)
TILE_VIEW_LIBS_slow := $(KIT_SS_LIBS)
TILE_VIEW_LIBS_typ := $(KIT_TT_LIBS)
TILE_VIEW_LIBS_fast := $(KIT_FF_LIBS)

.PHONY: views-tile
views-tile: $(TILE_VIEWS)/mlsd_tile.lef $(foreach corner,slow typ fast,$(TILE_VIEWS)/mlsd_tile_$(corner).lib)

$(TILE_VIEWS)/mlsd_tile.lef: $(TILE_VIEW_ODB) flow/tile/views_lef.tcl flow/tile/tracks.tcl
	mkdir -p $(TILE_VIEWS)
	LAYOUT_ODB=$< VIEW_LEF=$@ $(LAYOUT_SHELL) flow/tile/views_lef.tcl > $(@:.lef=.lef.log) 2>&1 \
	  || (tail -20 $(@:.lef=.lef.log); rm -f $@; false)
	grep '^Views:' $(@:.lef=.lef.log)

# The top drives the tile's pins itself, and a driving cell here would count a port buffer into
# every arc. The derates stay: the top derates the view's delay arcs but not its setup and hold
# checks, which were 12 to 15 ps optimistic at the tile's inputs without them.
$(TILE_VIEW_SDC): $(TILE_FUNC_SDC)
	mkdir -p $(TILE_VIEWS)
	grep -v -E '^\s*set_driving_cell\s' $< > $@

$(TILE_VIEWS)/mlsd_tile_%.lib: $(TILE_VIEW_ODB) $(TILE_VIEW_SDC) flow/tile/views_timing.tcl
	TIMING_LIBS="$(TILE_VIEW_LIBS_$*)" LAYOUT_ODB=$< VIEW_SDC=$(TILE_VIEW_SDC) VIEW_CLOCK_TREE=$(TILE_VIEW_TREE) \
	  VIEW_SPEF=$(wildcard $(TILE_RESULTS)/$(TILE_VIEW_STAGE).spef) RC=$(KIT_DIR)/setRC.tcl \
	  VIEW_LIBRARY=mlsd_tile_$* VIEW_LIB=$@ $(LAYOUT_SHELL) flow/tile/views_timing.tcl > $(@:.lib=.log) 2>&1 \
	  || (tail -20 $(@:.lib=.log); rm -f $@; false)

clean::
	rm -rf $(TILE_BUILD)

-include flow/top/top.mk
include flow/eco/eco.mk
include flow/metal/metal.mk

# DELIVERED TOP
# The own checks and the hand-off of both grades read the top as its scripted ECO stage leaves
# it. The chain lengths come from the first stitching; restitching along the tree keeps them.
# The release 1.2 and 1.3 stages included above run from commit 7329758, whose RTL they match.
TOP_FINAL_RESULTS := $(TOP_ECO_RESULTS)
TOP_FINAL_LEVEL := $(TOP_LEVEL)
TOP_FINAL_CONFIG := signoff/$(TOP_LEVEL).toml
TOP_FINAL_STITCHING := $(TOP_BUILD)/logs/asap7/pam4_mlsd/base/3_1_place_gp_skip_io.log
TOP_FINAL_RTL := $(TOP_SOURCES)

# PICTURES
# The routed tile and top committed under runs/, reduced to 64 colours, for either grade
.PHONY: pictures
pictures: $(TILE_BUILD)/mlsd_tile_routed.png $(TOP_BUILD)/pam4_mlsd_routed.png
	convert $(TILE_BUILD)/mlsd_tile_routed.png -colors 64 runs/mlsd_tile$(GRADE_SUFFIX)_routed.png
	convert $(TOP_BUILD)/pam4_mlsd_routed.png -resize 1200x -colors 64 runs/pam4_mlsd$(GRADE_SUFFIX)_routed.png

# FLOORPLAN CHECKS
# The placed tile against its floorplan and scan targets, and the check itself
# against a top floorplan made with faults, on which it must fail.
TILE_CHECK_ENV = CHECK_LEVEL=tile CHECK_DEF=$(1) CHECK_LEFS="$(KIT_LEFS)" \
  CHECK_CONFIG="$(TILE_SETTINGS)" CHECK_REPORT=$(2)

.PHONY: check-tile check-bad-inputs
check-tile: $(TILE_REPORTS)/placed_check.txt

$(TILE_REPORTS)/placed_check.txt: $(TILE_RESULTS)/3_5_place_dp.odb scripts/check_floorplan.tcl
	$(call TILE_CHECK_ENV,$(<:.odb=.def),$@) CHECK_PLACED=1 $(LAYOUT_SHELL) scripts/check_floorplan.tcl > $(@:.txt=.log) 2>&1 \
	  || (tail -20 $(@:.txt=.log); rm -f $@; false)
	tail -1 $@

check-bad-inputs:
	mkdir -p $(BUILD)/bad_inputs
	! CHECK_LEVEL=top CHECK_DEF=tests/cases/floorplan/bad_top.def \
	  CHECK_LEFS="$(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/lef/fakeregfile_128x64.lef $(KIT_DIR)/lef/fakeram_256x64.lef tests/cases/floorplan/mlsd_tile_small.lef" \
	  CHECK_CONFIG=tests/cases/floorplan/bad_top.mk $(LAYOUT_SHELL) scripts/check_floorplan.tcl > $(BUILD)/bad_inputs/floorplan.log 2>&1
	grep -E '^check_floorplan: [0-9]+ passed, [1-9][0-9]* failed$$' $(BUILD)/bad_inputs/floorplan.log

# RESERVED TRACKS
# Both levels' final DEFs against their reserved M6 tracks
RESERVED_REPORTS ?= $(BUILD)/reserved_tracks
.PHONY: reserved-tracks-tile reserved-tracks-top

reserved-tracks-tile:
	mkdir -p $(RESERVED_REPORTS)
	LEFS="$(KIT_LEFS)" DEF=$(TILE_RESULTS)/6_final.def REPORT=$(RESERVED_REPORTS)/reserved_tracks_tile$(GRADE_SUFFIX).txt \
	  $(LAYOUT_SHELL) scripts/check_reserved_tracks.tcl

reserved-tracks-top:
	mkdir -p $(RESERVED_REPORTS)
	LEFS="$(KIT_LEFS) $(TOP_MACRO_LEFS)" DEF=$(TOP_FINAL_RESULTS)/6_final.def TILE_MASTER=mlsd_tile \
	  REPORT=$(RESERVED_REPORTS)/reserved_tracks_top$(GRADE_SUFFIX).txt $(LAYOUT_SHELL) scripts/check_reserved_tracks.tcl

# CONTINUOUS INTEGRATION
# The test command: the model's self-test, the patched model's self-test and the vectors it
# writes for the top's bench, the function checks of both levels, the 1.1 GHz grade's lock,
# design and bench checks at both levels,
# then the tile through placement with its floorplan check, equivalence and early
# sign-off, the tile's views, the top placed on them with its early sign-off, the
# grade's tile through placement with its floorplan check and early sign-off, and the
# aimed reads on every clock phase and against release 1.4's fixed fetch, on the RTL.
# The parts run side by side, CI_JOBS at a time, the longest first: each writes a folder of
# its own, the sign-off command runs the top's mutants apart from its bench and coverage,
# and make prints each part's output when it ends.
CI_JOBS ?= 4
CI_PARTS := ci-top-mutants ci-layout ci-grade-layout ci-top-function ci-tile-function ci-model-vectors ci-grade-function \
  ci-aimed-reads
.PHONY: ci ci-function $(CI_PARTS)
ci:
	$(MAKE) -j $(CI_JOBS) --output-sync=target $(CI_PARTS)

ci-function: ci-top-mutants ci-top-function ci-tile-function ci-model-vectors ci-grade-function ci-aimed-reads

ci-top-mutants: model $(ECO_SOURCES_DONE)
	signoff run signoff/pam4_mlsd.toml --only mutants --out $(BUILD)/ci/pam4_mlsd_mutants

ci-top-function: model $(ECO_SOURCES_DONE)
	signoff run signoff/pam4_mlsd.toml --only lock,design,bench,coverage --out $(BUILD)/ci/pam4_mlsd

ci-tile-function: model
	signoff run signoff/mlsd_tile.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/mlsd_tile

ci-model-vectors: $(ECO_SOURCES_DONE)
	python3 $(ECO_SRC)/model/test_model.py

# The grade's sources are made once, before either grade part reads them.
.PHONY: ci-grade-sources
ci-grade-sources:
	$(MAKE) GRADE=1100 grade-sources

ci-grade-function: $(ECO_SOURCES_DONE) ci-grade-sources
	signoff run signoff/mlsd_tile_1100.toml --only lock,design,bench --out $(BUILD)/ci/mlsd_tile_1100
	signoff run signoff/pam4_mlsd_1100.toml --only lock,design,bench --out $(BUILD)/ci/pam4_mlsd_1100

ci-aimed-reads: $(ECO_SOURCES_DONE) ci-grade-sources
	$(MAKE) bench-phases aim-compare PHASES_JOBS=2

# The layout flow's stages run one after another, so the layout part takes no jobs from the others.
ci-layout:
	$(MAKE) -j1 place-tile check-tile equiv-tile early-tile check-bad-inputs
	$(MAKE) -j1 route-tile views-tile
	$(MAKE) -j1 place-top early-top

ci-grade-layout: ci-grade-sources
	$(MAKE) -j1 GRADE=1100 place-tile check-tile early-tile

include flow/common/signoff.mk
include flow/common/checks.mk
include flow/common/handoff.mk
include flow/common/tile_coupling.mk
include flow/common/crosstalk.mk
include flow/common/coupling.mk
include flow/common/glitch.mk
include flow/common/noise.mk
include flow/common/clock_spacing.mk
include flow/common/aimed_reads.mk
