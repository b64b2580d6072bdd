# HAND-OFF
# The files that an integrator takes of both levels, written from their final layouts. No layout
# stage runs from here: the final files are held as they are, and the tile's views are brought up
# to date first with its final database held.
HANDOFF := $(BUILD)/handoff$(GRADE_SUFFIX)
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := SS FF
HANDOFF_MODES := func shift
HANDOFF_LIBERTY_SS := slow
HANDOFF_LIBERTY_FF := fast
HANDOFF_SRAM_LIBS := $(KIT_LIB_DIR)/fakeregfile_128x64.lib $(KIT_LIB_DIR)/fakeram_256x64.lib
HANDOFF_KIT_LIBS_SS = $(KIT_SS_LIBS)
HANDOFF_KIT_LIBS_FF = $(KIT_FF_LIBS)
, := ,

# Extraction
# The kit's rules hold a single process model, number 0, which the flow's own SPEF was also
# extracted with. Each corner is extracted in a session of its own, so that a kit with more
# models needs only these two lines changed.
HANDOFF_RC_RULES := $(KIT_DIR)/rcx_patterns.rules
HANDOFF_RC_MODEL_SS := 0
HANDOFF_RC_MODEL_FF := 0

# Allowed optimism of the top's Liberty against flat timing at any port, in ps. Interpolation in
# the model's tables left up to 1.4 ps, where a check without its derate was 6 ps off or more.
HANDOFF_TOLERANCE := 2

# Constraints of each level and mode
HANDOFF_SDC_mlsd_tile_func := $(TILE_FUNC_SDC)
HANDOFF_SDC_mlsd_tile_shift := $(TILE_SHIFT_SDC)
HANDOFF_SDC_pam4_mlsd_func := $(TOP_FUNC_SDC)
HANDOFF_SDC_pam4_mlsd_shift := $(TOP_SHIFT_SDC)

# Final files
HANDOFF_FINAL_mlsd_tile := $(abspath $(TILE_RESULTS))/6_final
HANDOFF_FINAL_pam4_mlsd := $(abspath $(TOP_FINAL_RESULTS))/6_final
HANDOFF_FINALS := $(foreach level,mlsd_tile pam4_mlsd,$(addprefix $(HANDOFF_FINAL_$(level)).,odb def gds v spef))
HANDOFF_TILE_VIEW_NAMES := mlsd_tile.lef $(foreach corner,slow typ fast,mlsd_tile_$(corner).lib)
HANDOFF_TILE_VIEWS := $(addprefix $(abspath $(TILE_VIEWS))/,$(HANDOFF_TILE_VIEW_NAMES))

# Files of the hand-off
handoff_level = $(HANDOFF)/$(1)/$(1)
handoff_spef = $(call handoff_level,$(1))_$(2).spef
handoff_sdc = $(call handoff_level,$(1)).$(2).$(3).sdc
# The functional files keep their names, and those of another mode carry it (pam4_mlsd_shift_slow.lib).
handoff_mode_tag = $(if $(filter-out func,$(1)),_$(1))
HANDOFF_TOP_LIBERTY = $(call handoff_level,pam4_mlsd)$(call handoff_mode_tag,$(2))_$(HANDOFF_LIBERTY_$(1)).lib
HANDOFF_TILE_LIBERTY = $(call handoff_level,mlsd_tile)_$(HANDOFF_LIBERTY_$(1)).lib

.PHONY: handoff handoff-files handoff-bad-inputs

# The tile's final database is held old for views-tile, so a view older than the database is
# removed first and written again.
handoff:
	@missing=0; for file in $(HANDOFF_FINALS); do \
	  test -s $$file || { echo "handoff: $$file is missing, make route-tile or route-top writes it"; missing=1; }; \
	done; test $$missing -eq 0
	for view in $(addprefix $(TILE_VIEWS)/,$(HANDOFF_TILE_VIEW_NAMES)); do \
	  if [ -f $$view ] && [ $$view -ot $(TILE_VIEW_ODB) ]; then rm -v $$view; fi; \
	done
	$(MAKE) --no-print-directory -o $(TILE_VIEW_ODB) views-tile
	$(MAKE) --no-print-directory $(addprefix -o ,$(HANDOFF_FINALS)) handoff-files
	@echo; cat $(HANDOFF)/MANIFEST.tsv
	@for report in $(HANDOFF_REPORTS); do \
	  echo; echo $$report; sed -n '/^corner/,/^$$/p' $$report; tail -1 $$report; \
	done
	@failed=0; for report in $(HANDOFF_REPORTS); do \
	  grep -q -E '^handoff_compare: [0-9]+ passed, 0 failed$$' $$report || { echo "handoff: $$report has failures"; failed=1; }; \
	done; test $$failed -eq 0

handoff-files: $(HANDOFF)/MANIFEST.tsv

# LAYOUT, NETLISTS AND THE TILE'S VIEWS
# The top's GDS already holds the tile's layout, which the flow merged into it.
define handoff_level_rules
$(call handoff_level,$(1)).gds: $(HANDOFF_FINAL_$(1)).gds
	mkdir -p $$(@D)
	cp $$< $$@

$(call handoff_level,$(1)).v $(call handoff_level,$(1)).pg.v &: $(HANDOFF_FINAL_$(1)).odb flow/handoff/netlists.tcl
	mkdir -p $$(@D) $(HANDOFF_WORK)
	LAYOUT_ODB=$$< NETLIST=$(call handoff_level,$(1)).v SUPPLY_NETLIST=$(call handoff_level,$(1)).pg.v \
	  $(LAYOUT_SHELL) flow/handoff/netlists.tcl > $(HANDOFF_WORK)/$(1)_netlists.log 2>&1 \
	  || (tail -5 $(HANDOFF_WORK)/$(1)_netlists.log; rm -f $(call handoff_level,$(1)).v $(call handoff_level,$(1)).pg.v; false)
	grep '^Netlists:' $(HANDOFF_WORK)/$(1)_netlists.log
endef

$(foreach level,mlsd_tile pam4_mlsd,$(eval $(call handoff_level_rules,$(level))))

$(addprefix $(HANDOFF)/mlsd_tile/,$(HANDOFF_TILE_VIEW_NAMES)): $(HANDOFF)/mlsd_tile/%: $(abspath $(TILE_VIEWS))/%
	mkdir -p $(@D)
	cp -p $< $@

# PARASITICS
# Each level reads the libraries of the corner: the kit's, and at the top the SRAMs' and the
# tile's view too.
HANDOFF_LIBS_mlsd_tile = $(HANDOFF_KIT_LIBS_$(1))
HANDOFF_LIBS_pam4_mlsd = $(HANDOFF_KIT_LIBS_$(1)) $(HANDOFF_SRAM_LIBS) $(call HANDOFF_TILE_LIBERTY,$(1))
HANDOFF_VIEWS_mlsd_tile =
HANDOFF_VIEWS_pam4_mlsd = $(call HANDOFF_TILE_LIBERTY,$(1))

define handoff_spef_rule
$(call handoff_spef,$(1),$(2)): $(HANDOFF_FINAL_$(1)).odb $(call HANDOFF_VIEWS_$(1),$(2)) flow/handoff/parasitics.tcl
	mkdir -p $$(@D) $(HANDOFF_WORK)
	TIMING_LIBS="$(call HANDOFF_LIBS_$(1),$(2))" LAYOUT_ODB=$$< RC_RULES=$(HANDOFF_RC_RULES) RC_MODEL=$(HANDOFF_RC_MODEL_$(2)) \
	  SPEF=$$@ $(LAYOUT_SHELL) flow/handoff/parasitics.tcl > $(HANDOFF_WORK)/$(1)_$(2)_spef.log 2>&1 \
	  || (tail -5 $(HANDOFF_WORK)/$(1)_$(2)_spef.log; rm -f $$@; false)
endef

$(foreach level,mlsd_tile pam4_mlsd,$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef_rule,$(level),$(corner)))))

# CONSTRAINTS
# Each mode as the final layout resolves it at each corner. The port delays count from the mean
# clock arrival, which the written file gives as the clock pin of a register near that mean.
define handoff_sdc_rule
$(call handoff_sdc,$(1),$(2),$(3)): $(HANDOFF_SDC_$(1)_$(2)) $(HANDOFF_FINAL_$(1)).odb $(call handoff_spef,$(1),$(3)) \
    $(call HANDOFF_VIEWS_$(1),$(3)) flow/handoff/constraints.tcl
	mkdir -p $$(@D) $(HANDOFF_WORK)
	TIMING_LIBS="$(call HANDOFF_LIBS_$(1),$(3))" LAYOUT_ODB=$(HANDOFF_FINAL_$(1)).odb \
	  SPEF=$(call handoff_spef,$(1),$(3)) SDC=$$< RESOLVED_SDC=$$@ \
	  $(LAYOUT_SHELL) flow/handoff/constraints.tcl > $(HANDOFF_WORK)/$(1)_$(2)_$(3)_sdc.log 2>&1 \
	  || (tail -5 $(HANDOFF_WORK)/$(1)_$(2)_$(3)_sdc.log; rm -f $$@; false)
	grep '^Constraints:' $(HANDOFF_WORK)/$(1)_$(2)_$(3)_sdc.log
endef

$(foreach level,mlsd_tile pam4_mlsd,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

# TOP ABSTRACT
$(call handoff_level,pam4_mlsd).lef: $(HANDOFF_FINAL_pam4_mlsd).odb flow/handoff/abstract.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	LAYOUT_ODB=$< ABSTRACT_LEF=$@ $(LAYOUT_SHELL) flow/handoff/abstract.tcl > $(HANDOFF_WORK)/pam4_mlsd_lef.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/pam4_mlsd_lef.log; rm -f $@; false)
	rm -f $(@:.lef=.written.lef)
	grep '^Abstract:' $(HANDOFF_WORK)/pam4_mlsd_lef.log

# TOP LIBERTY
# One corner and mode a session, from the mode's constraints without their port drivers, which
# would count a buffer into every arc. The derates stay, so that the checks carry them.
# The shift model reads the tile's functional view as well. The tile's scan ports reach the top's
# through one port buffer each, and a tile view written from its shift constraints had the same
# arcs at every pin, with only its minimum period 0.001 ps apart.
handoff_top_sdc = $(HANDOFF_SDC_pam4_mlsd_$(1))
handoff_view_sdc = $(HANDOFF_WORK)/pam4_mlsd$(call handoff_mode_tag,$(1)).views.sdc

define handoff_view_sdc_rule
$(call handoff_view_sdc,$(1)): $(call handoff_top_sdc,$(1))
	mkdir -p $$(@D)
	grep -v -E '^\s*set_driving_cell\s' $$< > $$@
	grep -q -E '^\s*set_timing_derate\s' $$@
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_view_sdc_rule,$(mode))))

# The view is written on the final database, where each tile is its own Liberty view, or at 1 on
# both levels' netlists with supplies and each tile's SPEF under its instance, as flat timing
# reads them.
# Through the tile's view the top's timer drives the top's net from the tile's output pin as a
# table, and the scan outputs that leave the tiles came out up to 1.35 ps late at SS, which the
# comparison reads as optimism for hold (run f4-1), so both grades' views are written at 1.
HANDOFF_VIEW_FLAT ?= 1
ifeq ($(filter 0 1,$(HANDOFF_VIEW_FLAT)),)
$(error HANDOFF_VIEW_FLAT is "$(HANDOFF_VIEW_FLAT)", not 0 or 1)
endif
handoff_view_source = $(if $(filter 1,$(HANDOFF_VIEW_FLAT)),flat,layout)

handoff_view_inputs_layout = $(HANDOFF_FINAL_pam4_mlsd).odb $(call HANDOFF_TILE_LIBERTY,$(1))
handoff_view_inputs_flat = $(call handoff_level,pam4_mlsd).pg.v $(call handoff_level,mlsd_tile).pg.v $(call handoff_spef,mlsd_tile,$(1))
handoff_view_design_layout = TIMING_LIBS="$(call HANDOFF_LIBS_pam4_mlsd,$(1))" LAYOUT_ODB=$(HANDOFF_FINAL_pam4_mlsd).odb
handoff_view_design_flat = TIMING_LIBS="$(HANDOFF_KIT_LIBS_$(1)) $(HANDOFF_SRAM_LIBS)" DESIGN=pam4_mlsd TILE_MASTER=mlsd_tile \
  TOP_NETLIST=$(call handoff_level,pam4_mlsd).pg.v TILE_NETLIST=$(call handoff_level,mlsd_tile).pg.v TILE_SPEF=$(call handoff_spef,mlsd_tile,$(1))

# The setting is kept in a file that changes only with it, so that the views are written again
# when it changes and not only when their inputs are newer.
HANDOFF_VIEW_SETTING := $(HANDOFF_WORK)/view_flat.txt

.PHONY: handoff-view-setting
handoff-view-setting:

$(HANDOFF_VIEW_SETTING): handoff-view-setting
	@mkdir -p $(@D)
	@echo $(HANDOFF_VIEW_FLAT) | cmp -s - $@ || echo $(HANDOFF_VIEW_FLAT) > $@

define handoff_liberty_rule
$(call HANDOFF_TOP_LIBERTY,$(1),$(2)): $(call handoff_view_inputs_$(handoff_view_source),$(1)) $(call handoff_spef,pam4_mlsd,$(1)) \
    $(call handoff_view_sdc,$(2)) $(HANDOFF_VIEW_SETTING) flow/handoff/liberty.tcl
	VIEW_SOURCE=$(handoff_view_source) $(call handoff_view_design_$(handoff_view_source),$(1)) \
	  SPEF=$(call handoff_spef,pam4_mlsd,$(1)) VIEW_SDC=$(call handoff_view_sdc,$(2)) \
	  VIEW_LIBRARY=pam4_mlsd$(call handoff_mode_tag,$(2))_$(HANDOFF_LIBERTY_$(1)) VIEW_LIB=$$@ \
	  $(LAYOUT_SHELL) flow/handoff/liberty.tcl > $(HANDOFF_WORK)/pam4_mlsd$(call handoff_mode_tag,$(2))_$(1)_lib.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/pam4_mlsd$(call handoff_mode_tag,$(2))_$(1)_lib.log; rm -f $$@; false)
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty_rule,$(corner),$(mode)))))

# LIBERTY AGAINST FLAT TIMING
# At each port, corner and mode, the top as one Liberty cell against the flat netlists with every
# tile's SPEF under its instance, both on the hand-off's own files. The flat session resolves
# the port delays, and the Liberty session takes them as numbers.
HANDOFF_COMPARE := $(HANDOFF_WORK)/compare
handoff_table = $(HANDOFF_COMPARE)/$(1)$(call handoff_mode_tag,$(3))_$(2)
handoff_report = $(HANDOFF)/liberty_vs_flat$(call handoff_mode_tag,$(1)).txt
HANDOFF_REPORTS = $(foreach mode,$(HANDOFF_MODES),$(call handoff_report,$(mode)))

define handoff_compare_rules
$(call handoff_table,flat,$(1),$(2)).tsv: $(call handoff_level,pam4_mlsd).v $(call handoff_level,mlsd_tile).v \
    $(call handoff_spef,pam4_mlsd,$(1)) $(call handoff_spef,mlsd_tile,$(1)) $(call handoff_top_sdc,$(2)) flow/handoff/port_timing.tcl
	mkdir -p $$(@D)
	PORT_VIEW=flat DESIGN=pam4_mlsd TIMING_LIBS="$(HANDOFF_KIT_LIBS_$(1)) $(HANDOFF_SRAM_LIBS)" \
	  TOP_NETLIST=$(call handoff_level,pam4_mlsd).v TILE_NETLIST=$(call handoff_level,mlsd_tile).v \
	  TOP_SPEF=$(call handoff_spef,pam4_mlsd,$(1)) TILE_SPEF=$(call handoff_spef,mlsd_tile,$(1)) SDC=$(call handoff_top_sdc,$(2)) \
	  PORT_SDC=$$(@:.tsv=.sdc) TABLE=$$@ $(LAYOUT_SHELL) flow/handoff/port_timing.tcl > $$(@:.tsv=.log) 2>&1 \
	  || (tail -20 $$(@:.tsv=.log); rm -f $$@; false)
	grep '^Port timing:' $$(@:.tsv=.log)

$(call handoff_table,liberty,$(1),$(2)).tsv: $(call HANDOFF_TOP_LIBERTY,$(1),$(2)) $(call handoff_table,flat,$(1),$(2)).tsv flow/handoff/port_timing.tcl
	PORT_VIEW=liberty DESIGN=pam4_mlsd TIMING_LIBS="$(HANDOFF_KIT_LIBS_$(1)) $$<" \
	  TOP_NETLIST=$(call handoff_level,pam4_mlsd).v PORT_SDC=$(call handoff_table,flat,$(1),$(2)).sdc \
	  FLAT_TABLE=$(call handoff_table,flat,$(1),$(2)).tsv TABLE=$$@ $(LAYOUT_SHELL) flow/handoff/port_timing.tcl > $$(@:.tsv=.log) 2>&1 \
	  || (tail -20 $$(@:.tsv=.log); rm -f $$@; false)
	grep '^Port timing:' $$(@:.tsv=.log)
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_compare_rules,$(corner),$(mode)))))

handoff_tables = $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_table,flat,$(corner),$(1)).tsv $(call handoff_table,liberty,$(corner),$(1)).tsv)
handoff_compare_arguments = $(if $(filter-out func,$(1)),--mode $(1)) $(foreach corner,$(HANDOFF_CORNERS),\
  --corner $(corner) $(call handoff_table,flat,$(corner),$(1)).tsv $(call handoff_table,liberty,$(corner),$(1)).tsv)

# A comparison that finds the Liberty optimistic leaves its report, and the target fails on it.
# One that ends without a verdict is removed, so that it runs again.
define handoff_report_rule
$(call handoff_report,$(1)): $(call handoff_tables,$(1)) scripts/handoff_compare.py
	python3 scripts/handoff_compare.py --tolerance $(HANDOFF_TOLERANCE) --report $$@ $(call handoff_compare_arguments,$(1)) > /dev/null \
	  || grep -q -E '^handoff_compare: [0-9]+ passed, [1-9][0-9]* failed$$$$' $$@ || (rm -f $$@; false)
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_report_rule,$(mode))))

# MANIFEST
# One line a file: its place under the hand-off, level, kind, corner, mode and source.
HANDOFF_TILE_SOURCE := $(TILE_RESULTS)/6_final
HANDOFF_TOP_SOURCE := $(TOP_FINAL_RESULTS)/6_final
HANDOFF_RC_NOTE := the extraction rules of the kit hold one process model$(,) so the corners differ only in rounding

handoff_entry = '$(patsubst $(HANDOFF)/%,%,$(strip $(1)))\t$(strip $(2))\t$(strip $(3))\t$(strip $(4))\t$(strip $(5))\t$(strip $(6))\n'
handoff_level_entries = \
  $(call handoff_entry,$(call handoff_level,$(1)).gds,$(1),gds,-,-,copy of $(2).gds) \
  $(call handoff_entry,$(call handoff_level,$(1)).v,$(1),netlist,-,-,written from $(2).odb without taps and fill) \
  $(call handoff_entry,$(call handoff_level,$(1)).pg.v,$(1),netlist with supplies,-,-,written from $(2).odb without taps and fill) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_entry,$(call handoff_spef,$(1),$(corner)),$(1),spef,$(corner),-,\
    extracted from $(2).odb with $(notdir $(HANDOFF_RC_RULES)) model $(HANDOFF_RC_MODEL_$(corner)): $(HANDOFF_RC_NOTE))) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_entry,$(call handoff_sdc,$(1),$(mode),$(corner)),\
    $(1),sdc,$(corner),$(mode),$(HANDOFF_SDC_$(1)_$(mode)) resolved on $(2).odb with $(notdir $(call handoff_spef,$(1),$(corner))))))

handoff_view_origin_layout = $(HANDOFF_TOP_SOURCE).odb with $(notdir $(call handoff_spef,pam4_mlsd,$(1))) and $(notdir $(call HANDOFF_TILE_LIBERTY,$(1)))
handoff_view_origin_flat = $(notdir $(call handoff_level,pam4_mlsd).pg.v) and $(notdir $(call handoff_level,mlsd_tile).pg.v) \
  with $(notdir $(call handoff_spef,pam4_mlsd,$(1))) and $(notdir $(call handoff_spef,mlsd_tile,$(1))) under each tile

HANDOFF_ENTRIES = \
  $(call handoff_level_entries,mlsd_tile,$(HANDOFF_TILE_SOURCE)) \
  $(call handoff_entry,$(HANDOFF)/mlsd_tile/mlsd_tile.lef,mlsd_tile,lef,-,-,copy of $(TILE_VIEWS)/mlsd_tile.lef from views-tile$(,) reserved M6 tracks free) \
  $(foreach corner,slow typ fast,$(call handoff_entry,$(HANDOFF)/mlsd_tile/mlsd_tile_$(corner).lib,mlsd_tile,liberty,\
    $(patsubst slow,SS,$(patsubst typ,TT,$(patsubst fast,FF,$(corner)))),func,\
    copy of $(TILE_VIEWS)/mlsd_tile_$(corner).lib from views-tile: $(TILE_VIEW_STAGE).odb with $(TILE_VIEW_STAGE).spef)) \
  $(call handoff_level_entries,pam4_mlsd,$(HANDOFF_TOP_SOURCE)) \
  $(call handoff_entry,$(call handoff_level,pam4_mlsd).lef,pam4_mlsd,lef,-,-,abstract of $(HANDOFF_TOP_SOURCE).odb$(,) each pin opened in the obstruction of its layer) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_entry,$(call HANDOFF_TOP_LIBERTY,$(corner),func),pam4_mlsd,liberty,$(corner),func,\
    timing model of $(call handoff_view_origin_$(handoff_view_source),$(corner))$(,) \
    $(TOP_FUNC_SDC) without port drivers$(,) scan_en timed as data)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_entry,$(call HANDOFF_TOP_LIBERTY,$(corner),shift),pam4_mlsd,liberty,$(corner),shift,\
    timing model of $(call handoff_view_origin_$(handoff_view_source),$(corner))$(,) \
    $(TOP_SHIFT_SDC) without port drivers)) \
  $(call handoff_entry,$(call handoff_report,func),pam4_mlsd,check,SS FF,func,the Liberty against flat timing at every port) \
  $(call handoff_entry,$(call handoff_report,shift),pam4_mlsd,check,SS FF,shift,the shift Liberty against flat timing in the shift mode at every port)

HANDOFF_FILES = $(foreach level,mlsd_tile pam4_mlsd,$(call handoff_level,$(level)).gds $(call handoff_level,$(level)).v \
  $(call handoff_level,$(level)).pg.v $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(level),$(corner)) \
  $(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(level),$(mode),$(corner))))) \
  $(addprefix $(HANDOFF)/mlsd_tile/,$(HANDOFF_TILE_VIEW_NAMES)) $(call handoff_level,pam4_mlsd).lef \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_TOP_LIBERTY,$(corner),$(mode)))) \
  $(HANDOFF_REPORTS)

$(HANDOFF)/MANIFEST.tsv: $(HANDOFF_FILES) flow/common/handoff.mk
	printf 'file\tlevel\tkind\tcorner\tmode\tsource\n' > $@
	printf '%b' $(HANDOFF_ENTRIES) >> $@
	for file in $(HANDOFF_FILES); do test -s $$file || { echo "handoff: $$file is empty"; rm -f $@; exit 1; }; done
	test $$(($$(wc -l < $@) - 1)) -eq $(words $(HANDOFF_FILES)) || { echo "handoff: the manifest misses files"; rm -f $@; exit 1; }

clean::
	rm -rf $(HANDOFF)

# BAD INPUTS
# The comparison on a slow Liberty whose cw_lock setup arc is 30 ps short, and on a slow shift
# Liberty whose scan_in[5] setup arc is 30 ps short, the abstract's check on a LEF without the
# cw_lock pin, the flat session on a tile SPEF without 20 of its nets, and the flat view's writer
# on a tile netlist whose module does not link. Each must fail.
# The scan_in[5] arc was up to 2 ps off before it was moved, so it fails at 28 to 32 ps.
HANDOFF_BAD := $(BUILD)/handoff_bad_inputs$(GRADE_SUFFIX)

handoff-bad-inputs: handoff
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	awk '/^\*D_NET/ { dropped = (++count > 1000 && count <= 1020) } !dropped { print } /^\*END/ { dropped = 0 }' \
	  $(call handoff_spef,mlsd_tile,SS) > $(HANDOFF_BAD)/mlsd_tile_SS.spef
	! PORT_VIEW=flat DESIGN=pam4_mlsd TIMING_LIBS="$(HANDOFF_KIT_LIBS_SS) $(HANDOFF_SRAM_LIBS)" \
	  TOP_NETLIST=$(call handoff_level,pam4_mlsd).v TILE_NETLIST=$(call handoff_level,mlsd_tile).v \
	  TOP_SPEF=$(call handoff_spef,pam4_mlsd,SS) TILE_SPEF=$(HANDOFF_BAD)/mlsd_tile_SS.spef SDC=$(TOP_FUNC_SDC) \
	  PORT_SDC=$(HANDOFF_BAD)/flat_SS.sdc TABLE=$(HANDOFF_BAD)/flat_SS.tsv \
	  $(LAYOUT_SHELL) flow/handoff/port_timing.tcl > $(HANDOFF_BAD)/flat_SS.log 2>&1
	grep -E 'Port timing: [1-9][0-9]* loaded drivers unannotated' $(HANDOFF_BAD)/flat_SS.log
	python3 scripts/handoff_shift_arc.py $(call HANDOFF_TOP_LIBERTY,SS,func) $(HANDOFF_BAD)/pam4_mlsd_slow.lib cw_lock setup_rising -30
	PORT_VIEW=liberty DESIGN=pam4_mlsd TIMING_LIBS="$(HANDOFF_KIT_LIBS_SS) $(HANDOFF_BAD)/pam4_mlsd_slow.lib" \
	  TOP_NETLIST=$(call handoff_level,pam4_mlsd).v PORT_SDC=$(HANDOFF_COMPARE)/flat_SS.sdc \
	  FLAT_TABLE=$(HANDOFF_COMPARE)/flat_SS.tsv TABLE=$(HANDOFF_BAD)/liberty_SS.tsv \
	  $(LAYOUT_SHELL) flow/handoff/port_timing.tcl > $(HANDOFF_BAD)/liberty_SS.log 2>&1
	! python3 scripts/handoff_compare.py --tolerance $(HANDOFF_TOLERANCE) --report $(HANDOFF_BAD)/shifted_arc.txt \
	  --corner SS $(HANDOFF_COMPARE)/flat_SS.tsv $(HANDOFF_BAD)/liberty_SS.tsv > $(HANDOFF_BAD)/shifted_arc.log
	grep -E '^FAIL SS cw_lock setup: the Liberty is (29|30)\.[0-9]+ ps optimistic' $(HANDOFF_BAD)/shifted_arc.txt
	grep -E '^handoff_compare: [0-9]+ passed, 1 failed$$' $(HANDOFF_BAD)/shifted_arc.txt
	python3 scripts/handoff_shift_arc.py $(call HANDOFF_TOP_LIBERTY,SS,shift) $(HANDOFF_BAD)/pam4_mlsd_shift_slow.lib 'scan_in[5]' setup_rising -30
	PORT_VIEW=liberty DESIGN=pam4_mlsd TIMING_LIBS="$(HANDOFF_KIT_LIBS_SS) $(HANDOFF_BAD)/pam4_mlsd_shift_slow.lib" \
	  TOP_NETLIST=$(call handoff_level,pam4_mlsd).v PORT_SDC=$(call handoff_table,flat,SS,shift).sdc \
	  FLAT_TABLE=$(call handoff_table,flat,SS,shift).tsv TABLE=$(HANDOFF_BAD)/liberty_shift_SS.tsv \
	  $(LAYOUT_SHELL) flow/handoff/port_timing.tcl > $(HANDOFF_BAD)/liberty_shift_SS.log 2>&1
	! python3 scripts/handoff_compare.py --tolerance $(HANDOFF_TOLERANCE) --report $(HANDOFF_BAD)/shifted_scan_arc.txt --mode shift \
	  --corner SS $(call handoff_table,flat,SS,shift).tsv $(HANDOFF_BAD)/liberty_shift_SS.tsv > $(HANDOFF_BAD)/shifted_scan_arc.log
	grep -E '^FAIL SS scan_in\[5\] setup: the Liberty is (2[89]|3[0-2])\.[0-9]+ ps optimistic' $(HANDOFF_BAD)/shifted_scan_arc.txt
	grep -E '^handoff_compare: [0-9]+ passed, 1 failed$$' $(HANDOFF_BAD)/shifted_scan_arc.txt
	awk '/^  PIN cw_lock$$/ { skip = 1 } !skip { print } /^  END cw_lock$$/ { skip = 0 }' \
	  $(call handoff_level,pam4_mlsd).lef > $(HANDOFF_BAD)/pam4_mlsd.lef
	test $$(grep -c '^  PIN ' $(HANDOFF_BAD)/pam4_mlsd.lef) -eq $$(($$(grep -c '^  PIN ' $(call handoff_level,pam4_mlsd).lef) - 1))
	! LAYOUT_ODB=$(HANDOFF_FINAL_pam4_mlsd).odb ABSTRACT_LEF=$(HANDOFF_BAD)/pam4_mlsd.lef CHECK_ONLY=1 \
	  $(LAYOUT_SHELL) flow/handoff/abstract.tcl > $(HANDOFF_BAD)/abstract.log 2>&1
	grep -E '^Abstract: port cw_lock has no pin' $(HANDOFF_BAD)/abstract.log
	sed 's/^module mlsd_tile\b/module mlsd_tile_unlinked/' $(call handoff_level,mlsd_tile).pg.v > $(HANDOFF_BAD)/mlsd_tile.pg.v
	! VIEW_SOURCE=flat TIMING_LIBS="$(HANDOFF_KIT_LIBS_SS) $(HANDOFF_SRAM_LIBS)" DESIGN=pam4_mlsd TILE_MASTER=mlsd_tile \
	  TOP_NETLIST=$(call handoff_level,pam4_mlsd).pg.v TILE_NETLIST=$(HANDOFF_BAD)/mlsd_tile.pg.v TILE_SPEF=$(call handoff_spef,mlsd_tile,SS) \
	  SPEF=$(call handoff_spef,pam4_mlsd,SS) VIEW_SDC=$(call handoff_view_sdc,func) VIEW_LIBRARY=pam4_mlsd_slow \
	  VIEW_LIB=$(HANDOFF_BAD)/pam4_mlsd_flat_slow.lib $(LAYOUT_SHELL) flow/handoff/liberty.tcl > $(HANDOFF_BAD)/flat_view.log 2>&1
	grep -E 'Liberty: u_tile_[0-9]+ holds no cells' $(HANDOFF_BAD)/flat_view.log
	test ! -e $(HANDOFF_BAD)/pam4_mlsd_flat_slow.lib
