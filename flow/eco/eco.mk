# RELEASE 1.2 ECO
# The erased-symbol count, added to the routed top of release 1.1. Its RTL and testbench patches
# in eco/ are part of rtl/ and tb/ since release 1.5, and the ECO's layout stages below run from
# commit 7329758. The model's patch is still applied to a copy under the build folder, whose
# model writes the top testbench's vectors, so that the locked vectors stay as they are.
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/model.patch

# $(call apply_patches,FOLDER,PATCHES): each patch in turn, failing on an offset or fuzz
apply_patches = for patch in $(2); do \
	  test -s $$patch || { echo "$$patch is missing"; exit 1; }; \
	  patch -d $(1) -p1 --no-backup-if-mismatch -F 0 < $$patch > $(1)/$$(basename $$patch .patch).log \
	    || { cat $(1)/$$(basename $$patch .patch).log; exit 1; }; \
	  ! grep -q -E 'offset|fuzz' $(1)/$$(basename $$patch .patch).log || { cat $(1)/$$(basename $$patch .patch).log; exit 1; }; \
	done

# PATCHED SOURCES
# One copy of the RTL, model, testbench and test cases, with the model patched; the patched model
# then writes the test vectors of the copy. Each patch must apply without offset or fuzz.
ECO_SOURCES_DONE := $(ECO_SRC)/sources.done
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_SOURCES))

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES_DONE)

$(ECO_SOURCES_DONE): $(wildcard $(ECO_PATCHES)) $(wildcard rtl/*.sv model/*.py tb/*.sv tb/models/*.v) \
    $(shell find tests/cases -type f 2>/dev/null)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests $(ECO_SRC)/
	$(call apply_patches,$(ECO_SRC),$(ECO_PATCHES))
	cd $(ECO_SRC) && python3 model/gen_cases.py > gen_cases.log
	touch $@

# SYNTHESIS
# The same script, libraries and constraints as the top of release 1.1.
ECO_NETLIST := $(ECO_BUILD)/synth/pam4_mlsd.v

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): KIT_SS_LIBS += $(TOP_MACRO_LIBS)
$(ECO_NETLIST): KIT_DONT_USE := $(filter-out DFFASRHQNx1_*,$(KIT_DONT_USE))

$(ECO_NETLIST): $(ECO_SOURCES_DONE) $(TOP_TILE_LIB) $(TOP_FUNC_SDC) tools/synth.tcl
	rm -rf $(ECO_BUILD)/synth
	mkdir -p $(ECO_BUILD)/synth
	$(call synthesize,pam4_mlsd,$(TOP_FUNC_SDC),$(ECO_BUILD)/synth,$(ECO_RTL))
	cat $(ECO_BUILD)/synth/cell_counts.txt

clean::
	rm -rf $(ECO_BUILD)

# CHANGED POINTS
# The new netlist against the old one, register by register and output by output. The report
# lists the points that differ and the registers that are new.
ECO_POINTS := $(ECO_BUILD)/points/points.json

$(ECO_POINTS): $(ECO_NETLIST) $(TOP_NETLIST) tools/eco_points.sh
	$(call eco_points,$(ECO_BUILD)/points,$(TOP_NETLIST),$(ECO_NETLIST),$(KIT_SS_LIBS) $(TOP_MACRO_LIBS))

# CONES
# The fan-in cones of the changed points, as the list of cells and connections that the layout
# script adds to the routed top. Logic that the old database already has is reused.
ECO_CONES := $(ECO_BUILD)/cones/patch.tcl
ECO_OLD_DATABASE := $(TOP_ECO_RESULTS)/6_final

$(ECO_CONES): $(ECO_POINTS) $(ECO_NETLIST) $(ECO_OLD_DATABASE).v scripts/eco_cones.py
	mkdir -p $(@D)
	python3 scripts/eco_cones.py --new $(ECO_NETLIST) --old $(ECO_OLD_DATABASE).v --database $(ECO_OLD_DATABASE).v \
	  --points $(ECO_POINTS) --lefs $(KIT_LEFS) $(TOP_MACRO_LEFS) $(KIT_DIR)/lef/fakeram_256x64.lef \
	  --libs $(filter %.lib.gz,$(KIT_SS_LIBS)) --tcl $@ --report $(@D)/cones.txt

# LAYOUT
# The cones go into release 1.1's final routed top, which the flow's own final report and GDS
# then finish as the variant eco_count. Sign-off reads this variant.
ECO_RESULTS := $(TOP_BUILD)/results/asap7/pam4_mlsd/eco_count
ECO_REPORTS := $(TOP_BUILD)/reports/asap7/pam4_mlsd/eco_count

# The repair reads the corners and margins of the top's route settings, and the kit's hold
# buffers, which the flow's own repair at global route lets in too.
ECO_DONT_USE := $(filter-out SDF* *xp*_ASAP7*,$(KIT_DONT_USE)) $(foreach first,A HA I M N O X,$(first)*xp*_ASAP7*)
ECO_REPAIR_VARS = ECO_SLOW_LIBS="$(KIT_SS_LIBS) $(SRAM_LIBS) $(TILE_VIEW_SLOW_LIB)" \
  ECO_FAST_LIBS="$(KIT_FF_LIBS) $(SRAM_LIBS) $(TILE_VIEW_FAST_LIB)" ECO_SDC=$(TOP_FUNC_SDC) ECO_DONT_USE="$(ECO_DONT_USE)" \
  PLATFORM_DIR=$(KIT_DIR) ROUTER_ESTIMATES_TCL=$(TOP_ROUTER_ESTIMATES) ECO_REPAIR_TCL=$(ECO_REPAIR) \
  SETUP_SLACK_MARGIN=10 HOLD_SLACK_MARGIN=10

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_OLD_DATABASE).odb $(ECO_CONES) flow/eco/apply.tcl flow/top/global_route.tcl flow/common/scan.tcl \
    $(TOP_FUNC_SDC) $(TOP_ROUTER_ESTIMATES) $(ECO_REPAIR)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(TOP_ECO_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/
	LAYOUT_ODB=$< ECO_PATCH=$(ECO_CONES) ECO_ODB=$@ ECO_DRC_REPORT=$(ECO_REPORTS)/eco_drc.rpt ECO_REPORT=$(ECO_REPORTS)/eco.txt $(ECO_REPAIR_VARS) \
	  $(LAYOUT_SHELL) flow/eco/apply.tcl > $(ECO_REPORTS)/eco.log 2>&1 || (tail -20 $(ECO_REPORTS)/eco.log; rm -f $@; false)
	LAYOUT_ODB=$@ LAYOUT_DEF=$(@:.odb=.def) $(LAYOUT_SHELL) flow/common/write_def.tcl > $(@:.odb=.def.log) 2>&1
	grep -h '^ECO: [0-9]\|^ECO: dsp' $(ECO_REPORTS)/eco.log

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb flow/top/final_layers.tcl flow/common/final_spef.tcl $(TOP_ROUTE_SETTINGS)
	$(call layout,$(TOP_ROUTE_CONFIG),$(TOP_BUILD),$(TOP_ROUTE_VARS) FLOW_VARIANT=eco_count do-6_final.sdc do-6_report)
	LAYOUT_ODB=$@ LAYOUT_DEF=$(@:.odb=.def) $(LAYOUT_SHELL) flow/common/write_def.tcl > $(@:.odb=.def.log) 2>&1

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb $(TILE_GDS)
	$(call layout,$(TOP_ROUTE_CONFIG),$(TOP_BUILD),$(TOP_ROUTE_VARS) FLOW_VARIANT=eco_count do-gds)

# Timing of the ECO top at each corner, as for the stages of the top
$(ECO_REPORTS)/timing_%.txt: $(ECO_RESULTS)/6_final.odb $(TOP_STAGE_TIMING_SCRIPTS)
	$(call top_stage_timing,$@,$*,$<,$(ECO_RESULTS)/6_final.spef)
	head -6 $@

.PHONY: eco-layout
eco-layout: $(ECO_RESULTS)/6_final.gds $(ECO_REPORTS)/timing_SS.txt $(ECO_REPORTS)/timing_FF.txt

# DELIVERED TOP
# From release 1.2 the project's own checks and the hand-off read the ECO's top.
TOP_FINAL_RESULTS := $(ECO_RESULTS)
TOP_FINAL_LEVEL := pam4_mlsd_eco
TOP_FINAL_CONFIG := signoff/pam4_mlsd_eco.toml
ECO_CONFIG := signoff/pam4_mlsd_eco.toml
TOP_FINAL_STITCHING := $(ECO_REPORTS)/eco.log
TOP_FINAL_RTL := $(ECO_RTL)

# EQUIVALENCE
# The ECO's routed netlist against the netlist that synthesis made of the patched RTL, register by
# register, with the scan outputs left out and scan_en held low. The tile and the SRAMs are
# compared at their pins. The sign-off command compares the routed netlist with the patched RTL
# as well.
.PHONY: eco-equivalence
eco-equivalence: $(ECO_BUILD)/equivalence/routed.ok

$(ECO_BUILD)/equivalence/routed.ok: $(ECO_RESULTS)/6_final.v $(ECO_NETLIST) tools/netlist_equivalence.sh flow/common/drop_outputs.py
	$(call netlist_equivalence,$(ECO_BUILD)/equivalence/routed,pam4_mlsd,$(ECO_NETLIST),$<,$(KIT_SS_LIBS) $(TOP_MACRO_LIBS),\
	  dsp_clk ahb_clk,scan_out,scan_en=0)
	touch $@

# FROZEN TABLE
# The swept cells that the sign-off configuration lists must be those the ECO swept.
.PHONY: eco-frozen eco-frozen-write eco-frozen-bad-inputs
eco-frozen: $(ECO_RESULTS)/6_1_fill.odb scripts/eco_frozen.py
	python3 scripts/eco_frozen.py --report $(ECO_REPORTS)/eco.txt --config $(ECO_CONFIG)

eco-frozen-write: $(ECO_RESULTS)/6_1_fill.odb scripts/eco_frozen.py
	python3 scripts/eco_frozen.py --report $(ECO_REPORTS)/eco.txt --config $(ECO_CONFIG) --write

# Bad input: the configuration with one swept cell taken out of its list
eco-frozen-bad-inputs: $(ECO_RESULTS)/6_1_fill.odb scripts/eco_frozen.py
	mkdir -p $(ECO_BUILD)/bad_inputs
	awk '/# SWEPT CELLS/ { block = 1 } block && !done && /"_/ { sub(/"[^"]*", /, ""); done = 1 } { print }' \
	  $(ECO_CONFIG) > $(ECO_BUILD)/bad_inputs/one_swept_cell_missing.toml
	! cmp -s $(ECO_CONFIG) $(ECO_BUILD)/bad_inputs/one_swept_cell_missing.toml
	! python3 scripts/eco_frozen.py --report $(ECO_REPORTS)/eco.txt \
	  --config $(ECO_BUILD)/bad_inputs/one_swept_cell_missing.toml > $(ECO_BUILD)/bad_inputs/one_swept_cell_missing.log
	grep -E '^eco_frozen: FAIL: 1 swept cells not listed' $(ECO_BUILD)/bad_inputs/one_swept_cell_missing.log

# PICTURE
# The ECO's cells marked, on the spine around them and on the whole top.
ECO_MARKED := ^(eco_|u_realign\.st_erased_count|u_threshold\.thr_erased)

.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/pam4_mlsd_eco.png

$(ECO_BUILD)/pam4_mlsd_eco.png: $(ECO_RESULTS)/6_final.odb flow/eco/picture.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(KIT_LEFS) $(TOP_MACRO_LEFS)" MARKED='$(ECO_MARKED)' DEF=$(<:.odb=.def) \
	  PNG=$(abspath $(@:.png=_plain.png)) MARKS=$(abspath $(@:.png=.marks)) $(PICTURE) flow/eco/picture.tcl > $(@:.png=.png.log) 2>&1 \
	  || (tail -5 $(@:.png=.png.log); false)
	test -s $(@:.png=.marks)
	convert $(@:.png=_plain.png) -fill red -stroke red -draw "$$(cat $(@:.png=.marks))" $@

# ABSTRACT AGAINST RELEASE 1.1
# The ECO top's abstract must keep release 1.1's outline and pins. Release 1.1's abstract is
# written from its final database by the same script as the hand-off's.
ECO_LEF_BUILD := $(ECO_BUILD)/abstract
HANDOFF_TOP_LEF = $(HANDOFF)/pam4_mlsd/pam4_mlsd.lef
# The 1.0 GHz top, laid out from the same floorplan and pin scripts as release 1.1's, whose
# abstract the speed grade's must keep
ECO_ABSTRACT_REFERENCE := $(BUILD)/top/results/asap7/pam4_mlsd/eco/6_final.odb

.PHONY: eco-abstract eco-abstract-bad-inputs
eco-abstract: $(ECO_LEF_BUILD)/pam4_mlsd_1_1.lef scripts/lef_compare.py
	test -s $(HANDOFF_TOP_LEF) || { echo "eco-abstract: $(HANDOFF_TOP_LEF) is missing, make handoff writes it"; exit 1; }
	python3 scripts/lef_compare.py $< $(HANDOFF_TOP_LEF) --report $(ECO_LEF_BUILD)/compare$(GRADE_SUFFIX).txt

$(ECO_LEF_BUILD)/pam4_mlsd_1_1.lef: $(ECO_ABSTRACT_REFERENCE) flow/handoff/abstract.tcl
	mkdir -p $(@D)
	LAYOUT_ODB=$< ABSTRACT_LEF=$@ $(LAYOUT_SHELL) flow/handoff/abstract.tcl > $(@:.lef=.log) 2>&1 \
	  || (tail -20 $(@:.lef=.log); rm -f $@; false)
	rm -f $(@:.lef=.written.lef)

# Bad input: the ECO's abstract with one pin shape moved by 0.048 um
eco-abstract-bad-inputs: $(ECO_LEF_BUILD)/pam4_mlsd_1_1.lef scripts/lef_compare.py
	awk '/^  PIN cw_lock$$/ { pin = 1 } pin && /RECT/ && !done { $$2 = sprintf("%.3f", $$2 + 0.048); $$4 = sprintf("%.3f", $$4 + 0.048); done = 1 } { print }' \
	  $(HANDOFF_TOP_LEF) > $(ECO_LEF_BUILD)/moved_pin.lef
	! cmp -s $(HANDOFF_TOP_LEF) $(ECO_LEF_BUILD)/moved_pin.lef
	! python3 scripts/lef_compare.py $< $(ECO_LEF_BUILD)/moved_pin.lef --report $(ECO_LEF_BUILD)/moved_pin.txt
	grep -E '^FAIL 1 pins differ .*cw_lock' $(ECO_LEF_BUILD)/moved_pin.txt

# The ECO's bench reads the patched sources
bench-pam4_mlsd_eco: $(ECO_SOURCES_DONE)
