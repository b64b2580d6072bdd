# TOP
TOP_LEVEL := pam4_mlsd$(GRADE_SUFFIX)
TOP_BUILD := $(BUILD)/top$(GRADE_SUFFIX)
TOP_SOURCES := $(call grade_rtl,rtl/mlsd_pkg.sv rtl/clock_gate.sv \
  $(sort $(filter-out rtl/mlsd_pkg.sv rtl/clock_gate.sv rtl/pam4_mlsd.sv rtl/mlsd_tile.sv rtl/mlsd_tile_%.sv,$(wildcard rtl/*.sv))) \
  rtl/pam4_mlsd.sv)
TOP_FUNC_SDC := constraints/$(TOP_LEVEL).func.sdc
TOP_SHIFT_SDC := constraints/$(TOP_LEVEL).shift.sdc
TOP_NETLIST := $(TOP_BUILD)/synth/pam4_mlsd.v
TOP_CONFIG := flow/top/config$(GRADE_SUFFIX).mk
TOP_RESULTS := $(TOP_BUILD)/results/asap7/pam4_mlsd/base
TOP_REPORTS := $(TOP_BUILD)/reports/asap7/pam4_mlsd/base
TOP_SETTINGS := $(TOP_CONFIG) flow/top/top.mk flow/common/kit.mk $(TOP_BUILD)/outline.mk \
  $(if $(GRADE),flow/top/config.mk flow/top/grade_$(GRADE).mk)

.PHONY: synth-top floorplan-top place-top early-top

# TILE VIEWS
# The tile's abstract and slow timing view once its flow has written them,
# else an outline estimated from its synthesized netlist and no timing view
TILE_VIEW_LEF ?= $(TILE_BUILD)/views/mlsd_tile.lef
TILE_VIEW_SLOW_LIB ?= $(TILE_BUILD)/views/mlsd_tile_slow.lib
TOP_TILE_LEF := $(if $(wildcard $(TILE_VIEW_LEF)),$(TOP_BUILD)/mlsd_tile.lef,$(TOP_BUILD)/mlsd_tile_estimate.lef)
TOP_TILE_LIB := $(wildcard $(TILE_VIEW_SLOW_LIB))
TOP_BUFFER_SRAM_LEF := $(TOP_BUILD)/fakeregfile_128x64.lef
TOP_MACRO_LEFS := $(TOP_BUFFER_SRAM_LEF) $(KIT_DIR)/lef/fakeram_256x64.lef $(TOP_TILE_LEF)
TOP_MACRO_LIBS := $(KIT_LIB_DIR)/fakeregfile_128x64.lib $(KIT_LIB_DIR)/fakeram_256x64.lib $(TOP_TILE_LIB)
TOP_LAYOUT_VARS := TILE_LEF=$(abspath $(TOP_TILE_LEF)) TILE_SLOW_LIB=$(abspath $(TOP_TILE_LIB)) \
  BUFFER_SRAM_LEF=$(abspath $(TOP_BUFFER_SRAM_LEF)) SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) \
  ROUTER_SETTINGS_TCL=$(abspath $(TOP_ROUTER_SETTINGS)) ROUTER_ESTIMATES_TCL=$(abspath $(TOP_ROUTER_ESTIMATES))

# The tile's abstract as the top reads it, with the cuts of its routed layout in its pins
TILE_VIEW_DEF ?= $(TILE_RESULTS)/6_final.def
$(TOP_BUILD)/mlsd_tile.lef: $(TILE_VIEW_LEF) $(TILE_VIEW_DEF) flow/top/tile_abstract.tcl
	mkdir -p $(TOP_BUILD)
	LEFS="$(KIT_LEFS)" TILE_DEF=$(TILE_VIEW_DEF) TILE_VIEW_LEF=$< TOP_TILE_LEF=$@ \
	  $(LAYOUT_SHELL) flow/top/tile_abstract.tcl > $(@:.lef=.lef.log) 2>&1 || (tail -5 $(@:.lef=.lef.log); rm -f $@; false)
	grep '^Tile abstract:' $(@:.lef=.lef.log)

# The kit's buffer SRAM leaves M4 open for 0.1 um inside its pin edge, where its own M4 supply
# pins begin. The router reached pins through that strip and shorted to them, so the top reads
# the SRAM with M4 closed up to its edge, as the log SRAM's view has it.
$(TOP_BUFFER_SRAM_LEF): $(KIT_DIR)/lef/fakeregfile_128x64.lef
	mkdir -p $(TOP_BUILD)
	sed -e '/^  OBS/,/^  END/ { /LAYER M4/,/RECT/ s/RECT 0\.1 0 /RECT 0 0 / }' $< > $@
	awk '/^  OBS/,/^  END/' $@ | grep -A1 'LAYER M4' | grep -q 'RECT 0 0 ' || (rm -f $@; false)

$(TOP_BUILD)/mlsd_tile_estimate.lef: $(TILE_NETLIST) flow/top/tile_estimate.tcl \
    $(addprefix flow/tile/,outline.tcl pins.tcl tracks.tcl) flow/common/scan.tcl
	mkdir -p $(TOP_BUILD)
	TILE_NETLIST=$(TILE_NETLIST) TILE_ESTIMATE_LEF=$@ PLATFORM_DIR=$(KIT_DIR) TILE_FLOW_DIR=flow/tile \
	  $(LAYOUT_SHELL) flow/top/tile_estimate.tcl > $(@:.lef=.log) 2>&1

# SYNTHESIS
# Without its timing view the tile stays a black box, declared by its ports alone
$(TOP_BUILD)/mlsd_tile_box.sv: rtl/mlsd_tile.sv
	mkdir -p $(TOP_BUILD)
	(echo '(* blackbox *)'; sed -n '/^module mlsd_tile/,/^);/p' $<; echo 'endmodule') > $@

TOP_SYNTH_SOURCES := $(TOP_SOURCES) $(if $(TOP_TILE_LIB),,$(TOP_BUILD)/mlsd_tile_box.sv)

# The macros' Liberty goes after the kit's, and the reset synchronizers need
# the one flip-flop with an asynchronous reset
$(TOP_NETLIST): KIT_SS_LIBS += $(TOP_MACRO_LIBS)
$(TOP_NETLIST): KIT_DONT_USE := $(filter-out DFFASRHQNx1_*,$(KIT_DONT_USE))

synth-top: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_SYNTH_SOURCES) $(TOP_TILE_LIB) $(TOP_FUNC_SDC) tools/synth.tcl
	rm -rf $(TOP_BUILD)/synth
	mkdir -p $(TOP_BUILD)/synth
	$(call synthesize,pam4_mlsd,$(TOP_FUNC_SDC),$(TOP_BUILD)/synth,$(TOP_SYNTH_SOURCES))
	cat $(TOP_BUILD)/synth/cell_counts.txt

# OUTLINE
$(TOP_BUILD)/outline.mk: $(TOP_MACRO_LEFS) flow/top/outline.tcl flow/top/write_outline.tcl
	mkdir -p $(TOP_BUILD)
	TECH_LEF=$(KIT_DIR)/lef/asap7_tech_1x_201209.lef SC_LEF=$(word 2,$(KIT_LEFS)) \
	  ADDITIONAL_LEFS="$(TOP_MACRO_LEFS)" OUTLINE_MK=$@ \
	  $(LAYOUT_SHELL) flow/top/write_outline.tcl > $(TOP_BUILD)/outline.log 2>&1
	cat $@

# LAYOUT STAGES
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST)
	mkdir -p $(TOP_RESULTS)
	cp $< $@

$(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_FUNC_SDC)
	mkdir -p $(TOP_RESULTS)
	cp $< $@

define top_stage
$(TOP_RESULTS)/$(1).odb: $(addprefix $(TOP_RESULTS)/,$(2)) $(3) $(TOP_SETTINGS)
	$$(call layout,$(TOP_CONFIG),$(TOP_BUILD),$(TOP_LAYOUT_VARS) $(4))
	LAYOUT_ODB=$$@ LAYOUT_DEF=$$(@:.odb=.def) $(LAYOUT_SHELL) flow/common/write_def.tcl > $$(@:.odb=.def.log) 2>&1
endef

$(eval $(call top_stage,1_synth,1_2_yosys.v 1_2_yosys.sdc,$(TOP_MACRO_LEFS),do-1_synth))
$(eval $(call top_stage,2_1_floorplan,1_synth.odb,$(addprefix flow/top/,outline.tcl pins.tcl scan_swap.tcl) flow/common/scan.tcl,do-2_1_floorplan))
$(eval $(call top_stage,2_2_floorplan_macro,2_1_floorplan.odb,flow/top/macros.tcl,do-2_2_floorplan_macro))
$(eval $(call top_stage,2_3_floorplan_tapcell,2_2_floorplan_macro.odb,,do-2_3_floorplan_tapcell))
$(eval $(call top_stage,2_4_floorplan_pdn,2_3_floorplan_tapcell.odb,flow/top/pdn.tcl flow/top/pdn_vias.tcl,do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))
$(eval $(call top_stage,3_1_place_gp_skip_io,2_4_floorplan_pdn.odb,flow/top/scan_chains.tcl flow/common/scan.tcl flow/top/wire_rc.tcl,do-3_1_place_gp_skip_io))
$(eval $(call top_stage,3_2_place_iop,3_1_place_gp_skip_io.odb,,do-3_2_place_iop))
$(eval $(call top_stage,3_3_place_gp,3_2_place_iop.odb,,do-3_3_place_gp))
$(eval $(call top_stage,3_4_place_resized,3_3_place_gp.odb,$(TOP_ROUTER_SETTINGS),do-3_4_place_resized))
$(eval $(call top_stage,3_5_place_dp,3_4_place_resized.odb,,do-3_5_place_dp do-3_place do-3_place.sdc))

# CHECKS AND REPORTS
TOP_CHECK_ENV = CHECK_LEVEL=top CHECK_DEF=$(1) CHECK_LEFS="$(KIT_LEFS) $(TOP_MACRO_LEFS)" \
  CHECK_CONFIG="$(TOP_CONFIG) $(if $(GRADE),flow/top/config.mk flow/top/grade_$(GRADE).mk) $(TOP_BUILD)/outline.mk" CHECK_REPORT=$(2)

floorplan-top: $(TOP_RESULTS)/2_4_floorplan_pdn.odb $(TOP_REPORTS)/floorplan_check.txt

$(TOP_REPORTS)/floorplan_check.txt: $(TOP_RESULTS)/2_4_floorplan_pdn.odb scripts/check_floorplan.tcl
	$(call TOP_CHECK_ENV,$(<:.odb=.def),$@) $(LAYOUT_SHELL) scripts/check_floorplan.tcl > $(@:.txt=.log) 2>&1 \
	  || (tail -20 $(@:.txt=.log); false)

place-top: $(TOP_RESULTS)/3_5_place_dp.odb $(TOP_REPORTS)/placed_check.txt $(TOP_REPORTS)/placed_timing.txt \
  $(TOP_BUILD)/pam4_mlsd.png

$(TOP_REPORTS)/placed_check.txt: $(TOP_RESULTS)/3_5_place_dp.odb scripts/check_floorplan.tcl
	$(call TOP_CHECK_ENV,$(<:.odb=.def),$@) CHECK_PLACED=1 $(LAYOUT_SHELL) scripts/check_floorplan.tcl > $(@:.txt=.log) 2>&1 \
	  || (tail -20 $(@:.txt=.log); false)

# Wires are estimated as the layout flow estimates them
TOP_RC := RC=flow/top/wire_rc.tcl PLATFORM_DIR=$(KIT_DIR)

# Without the tile's timing view its ports stay untimed, which fails here
$(TOP_REPORTS)/placed_timing.txt: $(TOP_RESULTS)/3_5_place_dp.odb flow/top/placed_timing.tcl flow/top/wire_rc.tcl $(TOP_FUNC_SDC) $(TOP_MACRO_LIBS)
	TIMING_LIBS="$(KIT_SS_LIBS) $(TOP_MACRO_LIBS)" LAYOUT_ODB=$< SDC=$(TOP_FUNC_SDC) $(TOP_RC) REPORT=$@ \
	  $(LAYOUT_SHELL) flow/top/placed_timing.tcl > $(@:.txt=.log) 2>&1 || (tail -5 $(@:.txt=.log); rm -f $@; false)
	sed -n '1,/^crossing/p' $@

$(TOP_BUILD)/pam4_mlsd.png: $(TOP_RESULTS)/3_5_place_dp.odb flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(KIT_LEFS) $(TOP_MACRO_LEFS)" \
	  DEF=$(<:.odb=.def) PNG=$(abspath $@) $(PICTURE) flow/top/picture.tcl > $(@:.png=.png.log) 2>&1
	test -s $@

# STAGES AFTER PLACEMENT
# These read route.mk, which adds the fast corner, the tree, the router and the tile's GDS.
TOP_ROUTE_CONFIG := flow/top/route$(GRADE_SUFFIX).mk
TOP_ROUTE_SETTINGS := $(TOP_SETTINGS) $(TOP_ROUTE_CONFIG) $(if $(GRADE),flow/top/route.mk)
TILE_VIEW_FAST_LIB ?= $(TILE_BUILD)/views/mlsd_tile_fast.lib
TILE_GDS := $(TILE_RESULTS)/6_final.gds
SRAM_LIBS := $(KIT_LIB_DIR)/fakeregfile_128x64.lib $(KIT_LIB_DIR)/fakeram_256x64.lib
TOP_ROUTE_VARS := $(TOP_LAYOUT_VARS) TILE_FAST_LIB=$(abspath $(TILE_VIEW_FAST_LIB)) TILE_GDS=$(abspath $(TILE_GDS))

define top_route_stage
$(TOP_RESULTS)/$(1).odb: $(addprefix $(TOP_RESULTS)/,$(2)) $(3) $(TOP_ROUTE_SETTINGS)
	$$(call layout,$(TOP_ROUTE_CONFIG),$(TOP_BUILD),$(TOP_ROUTE_VARS) $(4))
	LAYOUT_ODB=$$@ LAYOUT_DEF=$$(@:.odb=.def) $(LAYOUT_SHELL) flow/common/write_def.tcl > $$(@:.odb=.def.log) 2>&1
endef

$(eval $(call top_route_stage,4_1_cts,3_5_place_dp.odb,$(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(TILE_VIEW_FAST_LIB) \
  $(addprefix flow/common/,clock_wires.tcl clock_tree.tcl modes.tcl scan.tcl) $(addprefix flow/top/,clock_prepare.tcl clock_tree.tcl) \
  $(TOP_ROUTER_ESTIMATES),do-4_1_cts do-4_cts))
$(eval $(call top_route_stage,5_1_grt,4_1_cts.odb,flow/top/global_route.tcl flow/top/global_route_repair.tcl flow/common/global_route.tcl flow/common/modes.tcl $(if $(GRADE),flow/top/global_route_$(GRADE).tcl flow/top/global_route_after_$(GRADE).tcl) \
  $(TOP_ROUTER_ESTIMATES),do-5_1_grt))
$(eval $(call top_route_stage,5_2_route,5_1_grt.odb,,do-5_2_route))
$(eval $(call top_route_stage,5_3_fillcell,5_2_route.odb,,do-5_3_fillcell do-5_route do-5_route.sdc))
$(eval $(call top_route_stage,6_1_fill,5_3_fillcell.odb,,do-6_1_fill do-6_1_fill.sdc))
$(eval $(call top_route_stage,6_final,6_1_fill.odb,flow/top/final_layers.tcl flow/common/final_spef.tcl,do-6_final.sdc do-6_report))

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(TILE_GDS)
	$(call layout,$(TOP_ROUTE_CONFIG),$(TOP_BUILD),$(TOP_ROUTE_VARS) do-gds)

# ECO
# A scripted change of the routed database, which the flow's own final report and GDS finish
# as the variant eco. Sign-off reads this variant. A grade adds a part of its own,
# flow/top/eco_GRADE.tcl, which the 1.0 GHz top does not have.
TOP_ECO_RESULTS := $(TOP_BUILD)/results/asap7/pam4_mlsd/eco
TOP_ECO_REPORTS := $(TOP_BUILD)/reports/asap7/pam4_mlsd/eco
TOP_ECO_GRADE_SCRIPT := $(if $(GRADE),flow/top/eco_$(GRADE).tcl)

$(TOP_ECO_RESULTS)/6_1_eco.odb: $(TOP_RESULTS)/6_final.odb flow/top/eco.tcl flow/top/global_route.tcl $(TOP_ECO_GRADE_SCRIPT)
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_REPORTS)
	LAYOUT_ODB=$< ECO_ODB=$@ ECO_DRC_REPORT=$(TOP_ECO_REPORTS)/eco_drc.rpt ECO_GRADE_SCRIPT=$(TOP_ECO_GRADE_SCRIPT) \
	  $(LAYOUT_SHELL) flow/top/eco.tcl > $(TOP_ECO_REPORTS)/eco.log 2>&1 || (tail -20 $(TOP_ECO_REPORTS)/eco.log; rm -f $@; false)
	grep -h '^ECO:\|Number of violations' $(TOP_ECO_REPORTS)/eco.log | tail -3

# CROSSTALK REPAIR
# The ECO's routed database repaired against the crosstalk bound (flow/top/crosstalk_repair.tcl),
# in the functional mode with each corner's tile view. Setup at SS is repaired by sizing to 20
# ps under the bound as the router's extraction reads it, and hold at FF where it misses by more
# than 5 ps. Each round moves the wires that the next one reads: in trial xr-1 the first round's
# new routes took hold at FF from -2.1 to -8.9 ps, and a second round, changing 92 cells against
# the first's 779, brought it back to -2.1 ps.
TOP_XT_ROUNDS := 2
TOP_XT_SETUP_MARGIN := 20
TOP_XT_HOLD_MARGIN := -5
TOP_XT_SETUP_MOVES := size,swap,vt_swap
$(TOP_ECO_RESULTS)/6_1_fill.odb: $(TOP_ECO_RESULTS)/6_1_eco.odb flow/top/crosstalk_repair.tcl flow/top/global_route.tcl \
    $(TOP_FUNC_SDC) $(TILE_VIEW_SLOW_LIB) $(TILE_VIEW_FAST_LIB)
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/
	LAYOUT_ODB=$< XT_ODB=$@ XT_DRC_REPORT=$(TOP_ECO_REPORTS)/crosstalk_drc.rpt XT_WORK=$(TOP_ECO_REPORTS)/crosstalk \
	  XT_SLOW_LIBS="$(TOP_TIMING_LIBS_SS)" XT_FAST_LIBS="$(TOP_TIMING_LIBS_FF)" XT_SDC=$(TOP_FUNC_SDC) \
	  XT_RC=$(KIT_DIR)/setRC.tcl XT_RC_RULES=$(KIT_DIR)/rcx_patterns.rules XT_RC_MODEL=0 XT_ROUNDS=$(TOP_XT_ROUNDS) \
	  XT_SETUP_MARGIN=$(TOP_XT_SETUP_MARGIN) XT_HOLD_MARGIN=$(TOP_XT_HOLD_MARGIN) XT_SETUP_MOVES=$(TOP_XT_SETUP_MOVES) \
	  $(LAYOUT_SHELL) flow/top/crosstalk_repair.tcl > $(TOP_ECO_REPORTS)/crosstalk_repair.log 2>&1 \
	  || (tail -20 $(TOP_ECO_REPORTS)/crosstalk_repair.log; rm -f $@; false)
	LAYOUT_ODB=$@ LAYOUT_DEF=$(@:.odb=.def) $(LAYOUT_SHELL) flow/common/write_def.tcl > $(@:.odb=.def.log) 2>&1
	grep -h '^Crosstalk repair:\|Number of violations' $(TOP_ECO_REPORTS)/crosstalk_repair.log | tail -4

$(TOP_ECO_RESULTS)/6_final.odb: $(TOP_ECO_RESULTS)/6_1_fill.odb flow/top/final_layers.tcl flow/common/final_spef.tcl \
    $(TOP_ROUTE_SETTINGS)
	$(call layout,$(TOP_ROUTE_CONFIG),$(TOP_BUILD),$(TOP_ROUTE_VARS) FLOW_VARIANT=eco do-6_final.sdc do-6_report)
	LAYOUT_ODB=$@ LAYOUT_DEF=$(@:.odb=.def) $(LAYOUT_SHELL) flow/common/write_def.tcl > $(@:.odb=.def.log) 2>&1

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_final.odb $(TILE_GDS)
	$(call layout,$(TOP_ROUTE_CONFIG),$(TOP_BUILD),$(TOP_ROUTE_VARS) FLOW_VARIANT=eco do-gds)

.PHONY: route-top
route-top: $(TOP_ECO_RESULTS)/6_final.gds $(TOP_REPORTS)/reserved_tracks.txt $(TOP_BUILD)/pam4_mlsd_routed.png \
  $(foreach stage,cts grt final eco,$(foreach corner,SS FF,$(TOP_REPORTS)/$(stage)_timing_$(corner).txt))

# Stage timing
# One corner a session, each with the tile's view of that corner.
TOP_TIMING_LIBS_SS = $(KIT_SS_LIBS) $(SRAM_LIBS) $(TILE_VIEW_SLOW_LIB)
TOP_TIMING_LIBS_FF = $(KIT_FF_LIBS) $(SRAM_LIBS) $(TILE_VIEW_FAST_LIB)
top_stage_timing = TIMING_LIBS="$(TOP_TIMING_LIBS_$(2))" LAYOUT_ODB=$(3) SDC=$(TOP_FUNC_SDC) \
  $(TOP_RC) PARASITICS=$(4) REPORT=$(1) $(LAYOUT_SHELL) flow/top/stage_timing.tcl > $(1:.txt=.log) 2>&1 \
  || (tail -5 $(1:.txt=.log); rm -f $(1); false)
TOP_STAGE_TIMING_SCRIPTS := flow/top/stage_timing.tcl flow/tile/stage_timing.tcl flow/top/wire_rc.tcl $(TOP_FUNC_SDC)

$(TOP_REPORTS)/cts_timing_%.txt: $(TOP_RESULTS)/4_1_cts.odb $(TOP_STAGE_TIMING_SCRIPTS)
	$(call top_stage_timing,$@,$*,$<,placement)
	head -6 $@

$(TOP_REPORTS)/grt_timing_%.txt: $(TOP_RESULTS)/5_1_grt.odb $(TOP_STAGE_TIMING_SCRIPTS)
	$(call top_stage_timing,$@,$*,$<,$(TOP_RESULTS)/route.guide)
	head -6 $@

$(TOP_REPORTS)/final_timing_%.txt: $(TOP_RESULTS)/6_final.odb $(TOP_STAGE_TIMING_SCRIPTS)
	$(call top_stage_timing,$@,$*,$<,$(TOP_RESULTS)/6_final.spef)
	head -6 $@

$(TOP_REPORTS)/eco_timing_%.txt: $(TOP_ECO_RESULTS)/6_final.odb $(TOP_STAGE_TIMING_SCRIPTS)
	$(call top_stage_timing,$@,$*,$<,$(TOP_ECO_RESULTS)/6_final.spef)
	head -6 $@

# Reserved tracks and picture, on the database that sign-off reads
$(TOP_REPORTS)/reserved_tracks.txt: $(TOP_ECO_RESULTS)/6_final.odb scripts/check_reserved_tracks.tcl flow/tile/tracks.tcl $(TOP_TILE_LEF)
	LEFS="$(KIT_LEFS) $(TOP_MACRO_LEFS)" DEF=$(<:.odb=.def) TILE_MASTER=mlsd_tile REPORT=$@ \
	  $(LAYOUT_SHELL) scripts/check_reserved_tracks.tcl > $(@:.txt=.log) 2>&1 || (tail -5 $(@:.txt=.log); false)
	tail -3 $@

$(TOP_BUILD)/pam4_mlsd_routed.png: $(TOP_ECO_RESULTS)/6_final.odb flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(KIT_LEFS) $(TOP_MACRO_LEFS)" \
	  DEF=$(<:.odb=.def) PNG=$(abspath $@) $(PICTURE) flow/top/picture.tcl > $(@:.png=.png.log) 2>&1
	test -s $@

early-top: $(TOP_RESULTS)/3_5_place_dp.odb $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) signoff/$(TOP_LEVEL).toml
	signoff run signoff/$(TOP_LEVEL).toml --early $(<:.odb=.def)

clean::
	rm -rf $(TOP_BUILD)
