# TOP
TOP_BUILD := $(BUILD)/top
TOP_SOURCES := rtl/mlsd_pkg.sv rtl/clock_gate.sv \
  $(sort $(filter-out rtl/mlsd_pkg.sv rtl/clock_gate.sv rtl/pam4_mlsd.sv rtl/mlsd_tile.sv rtl/mlsd_tile_%.sv,$(wildcard rtl/*.sv))) \
  rtl/pam4_mlsd.sv
TOP_FUNC_SDC := constraints/pam4_mlsd.func.sdc
TOP_SHIFT_SDC := constraints/pam4_mlsd.shift.sdc
TOP_NETLIST := $(TOP_BUILD)/synth/pam4_mlsd.v
TOP_CONFIG := flow/top/config.mk
TOP_RESULTS := $(TOP_BUILD)/results/asap7/pam4_mlsd/base
TOP_REPORTS := $(TOP_BUILD)/reports/asap7/pam4_mlsd/base
TOP_SETTINGS := $(TOP_CONFIG) flow/top/top.mk flow/common/kit.mk $(TOP_BUILD)/outline.mk

.PHONY: synth-top floorplan-top place-top early-top

# TILE VIEWS
# The tile's abstract and slow timing view once its flow has written them,
# else an outline estimated from its synthesized netlist and no timing view
TILE_VIEW_LEF ?= $(TILE_BUILD)/views/mlsd_tile.lef
TILE_VIEW_SLOW_LIB ?= $(TILE_BUILD)/views/mlsd_tile_slow.lib
TOP_TILE_LEF := $(if $(wildcard $(TILE_VIEW_LEF)),$(TILE_VIEW_LEF),$(TOP_BUILD)/mlsd_tile_estimate.lef)
TOP_TILE_LIB := $(wildcard $(TILE_VIEW_SLOW_LIB))
TOP_MACRO_LEFS := $(KIT_DIR)/lef/fakeregfile_128x64.lef $(KIT_DIR)/lef/fakeram_256x64.lef $(TOP_TILE_LEF)
TOP_MACRO_LIBS := $(KIT_LIB_DIR)/fakeregfile_128x64.lib $(KIT_LIB_DIR)/fakeram_256x64.lib $(TOP_TILE_LIB)
TOP_LAYOUT_VARS := TILE_LEF=$(abspath $(TOP_TILE_LEF)) TILE_SLOW_LIB=$(abspath $(TOP_TILE_LIB)) \
  SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST))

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
$(eval $(call top_stage,2_4_floorplan_pdn,2_3_floorplan_tapcell.odb,flow/top/pdn.tcl,do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))
$(eval $(call top_stage,3_1_place_gp_skip_io,2_4_floorplan_pdn.odb,flow/top/scan_chains.tcl flow/common/scan.tcl,do-3_1_place_gp_skip_io))
$(eval $(call top_stage,3_2_place_iop,3_1_place_gp_skip_io.odb,,do-3_2_place_iop))
$(eval $(call top_stage,3_3_place_gp,3_2_place_iop.odb,,do-3_3_place_gp))
$(eval $(call top_stage,3_4_place_resized,3_3_place_gp.odb,,do-3_4_place_resized))
$(eval $(call top_stage,3_5_place_dp,3_4_place_resized.odb,,do-3_5_place_dp do-3_place do-3_place.sdc))

# CHECKS AND REPORTS
TOP_CHECK_ENV = CHECK_LEVEL=top CHECK_DEF=$(1) CHECK_LEFS="$(KIT_LEFS) $(TOP_MACRO_LEFS)" \
  CHECK_CONFIG="$(TOP_CONFIG) $(TOP_BUILD)/outline.mk" CHECK_REPORT=$(2)

floorplan-top: $(TOP_RESULTS)/2_4_floorplan_pdn.odb $(TOP_REPORTS)/floorplan_check.txt

$(TOP_REPORTS)/floorplan_check.txt: $(TOP_RESULTS)/2_4_floorplan_pdn.odb scripts/check_floorplan.tcl
	$(call TOP_CHECK_ENV,$(<:.odb=.def),$@) $(LAYOUT_SHELL) scripts/check_floorplan.tcl > $(@:.txt=.log) 2>&1 \
	  || (tail -20 $(@:.txt=.log); false)

place-top: $(TOP_RESULTS)/3_5_place_dp.odb $(TOP_REPORTS)/placed_check.txt $(TOP_REPORTS)/placed_timing.txt \
  $(TOP_BUILD)/pam4_mlsd.png

$(TOP_REPORTS)/placed_check.txt: $(TOP_RESULTS)/3_5_place_dp.odb scripts/check_floorplan.tcl
	$(call TOP_CHECK_ENV,$(<:.odb=.def),$@) CHECK_PLACED=1 $(LAYOUT_SHELL) scripts/check_floorplan.tcl > $(@:.txt=.log) 2>&1 \
	  || (tail -20 $(@:.txt=.log); false)

# Without the tile's timing view its ports stay untimed, which fails here
$(TOP_REPORTS)/placed_timing.txt: $(TOP_RESULTS)/3_5_place_dp.odb flow/top/placed_timing.tcl $(TOP_FUNC_SDC) $(TOP_MACRO_LIBS)
	TIMING_LIBS="$(KIT_SS_LIBS) $(TOP_MACRO_LIBS)" LAYOUT_ODB=$< SDC=$(TOP_FUNC_SDC) RC=$(KIT_DIR)/setRC.tcl REPORT=$@ \
	  $(LAYOUT_SHELL) flow/top/placed_timing.tcl > $(@:.txt=.log) 2>&1 || (tail -5 $(@:.txt=.log); rm -f $@; false)
	sed -n '1,/^crossing/p' $@

$(TOP_BUILD)/pam4_mlsd.png: $(TOP_RESULTS)/3_5_place_dp.odb flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(KIT_LEFS) $(TOP_MACRO_LEFS)" \
	  DEF=$(<:.odb=.def) PNG=$(abspath $@) $(PICTURE) flow/top/picture.tcl > $(@:.png=.png.log) 2>&1
	test -s $@

early-top: $(TOP_RESULTS)/3_5_place_dp.odb $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) signoff/pam4_mlsd.toml
	signoff run signoff/pam4_mlsd.toml --early $(<:.odb=.def)

clean::
	rm -rf $(TOP_BUILD)
