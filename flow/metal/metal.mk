# RELEASE 1.3 METAL-ONLY ECO
# Release 1.2's final routed top, with wiring changed alone: the nets in flow/metal/nets.txt keep
# their wires under a wider spacing, or are routed again around them. No cell or connection
# changes, and the flow's own final report and GDS finish the layout as the variant metal.
METAL_VARIANT := metal
METAL_RESULTS := $(TOP_BUILD)/results/asap7/pam4_mlsd/$(METAL_VARIANT)
METAL_REPORTS := $(TOP_BUILD)/reports/asap7/pam4_mlsd/$(METAL_VARIANT)
METAL_NETS := flow/metal/nets.txt

$(METAL_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_final.odb $(METAL_NETS) flow/metal/apply.tcl flow/top/global_route.tcl $(METAL_ROUTE)
	mkdir -p $(METAL_RESULTS) $(METAL_REPORTS)
	cp $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/
	LAYOUT_ODB=$< METAL_NETS=$(METAL_NETS) METAL_ODB=$@ METAL_DRC_REPORT=$(METAL_REPORTS)/metal_drc.rpt \
	  METAL_REPORT=$(METAL_REPORTS)/metal.txt METAL_MOVED_REPORT=$(METAL_REPORTS)/metal_moved.txt METAL_ROUTE_TCL=$(METAL_ROUTE) $(LAYOUT_SHELL) flow/metal/apply.tcl > $(METAL_REPORTS)/metal.log 2>&1 \
	  || (tail -20 $(METAL_REPORTS)/metal.log; rm -f $@; false)
	LAYOUT_ODB=$@ LAYOUT_DEF=$(@:.odb=.def) $(LAYOUT_SHELL) flow/common/write_def.tcl > $(@:.odb=.def.log) 2>&1
	grep -h '^METAL: ' $(METAL_REPORTS)/metal.log

$(METAL_RESULTS)/6_final.odb: $(METAL_RESULTS)/6_1_fill.odb flow/top/final_layers.tcl flow/common/final_spef.tcl $(TOP_ROUTE_SETTINGS)
	$(call layout,$(TOP_ROUTE_CONFIG),$(TOP_BUILD),$(TOP_ROUTE_VARS) FLOW_VARIANT=$(METAL_VARIANT) do-6_final.sdc do-6_report)
	LAYOUT_ODB=$@ LAYOUT_DEF=$(@:.odb=.def) $(LAYOUT_SHELL) flow/common/write_def.tcl > $(@:.odb=.def.log) 2>&1

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_final.odb $(TILE_GDS)
	$(call layout,$(TOP_ROUTE_CONFIG),$(TOP_BUILD),$(TOP_ROUTE_VARS) FLOW_VARIANT=$(METAL_VARIANT) do-gds)

$(METAL_REPORTS)/timing_%.txt: $(METAL_RESULTS)/6_final.odb $(TOP_STAGE_TIMING_SCRIPTS)
	$(call top_stage_timing,$@,$*,$<,$(METAL_RESULTS)/6_final.spef)
	head -6 $@

.PHONY: metal-layout
metal-layout: $(METAL_RESULTS)/6_final.gds $(METAL_REPORTS)/timing_SS.txt $(METAL_REPORTS)/timing_FF.txt

# NETS OF THE ECO
# Written from release 1.2's final DEF, its sign-off parasitics and the nets of the paths that
# miss the setup bound on it. The list is committed, so that the layout does not wait for the
# sign-off run of release 1.2. Its paths came from a bound session without the coupling over
# the tiles (runs/crosstalk_1_3.rst); make crosstalk-1-2 writes the session with it.
METAL_NETS_SPEF ?= $(BUILD)/signoff/pam4_mlsd_eco/parasitics/SS.spef
METAL_NETS_PATHS ?= $(BUILD)/crosstalk/release_1_2/path_nets_func_SS.txt
# scan_out[18]'s net is routed again on M4 and M5: kept, or on M6 and M7, the hand-off comparison
# read it 2.01 and 2.05 ps optimistic (runs/crosstalk_1_3.rst).
METAL_PORT_LAYERS := net1104=M4-M5
METAL_PORT_NETS := net1104 net1121 net1114 net1122 net1112 net1119 net1106 net1125 net1126 net1118 net1103 net1123 net1096 net1099

.PHONY: metal-nets metal-nets-bad-inputs
metal-nets: scripts/metal_nets.py
	python3 scripts/metal_nets.py --def $(ECO_RESULTS)/6_final.def --spef $(METAL_NETS_SPEF) --path-nets $(METAL_NETS_PATHS) \
	  $(addprefix --port-net ,$(METAL_PORT_NETS)) $(addprefix --port-net-layers ,$(METAL_PORT_LAYERS)) --out $(METAL_NETS)

# Bad inputs: parasitics without coupling, and a port net that the DEF lacks
metal-nets-bad-inputs: METAL_NETS_PATHS = $(CROSSTALK_1_2)/bound/bound_func_SS.nets
metal-nets-bad-inputs: scripts/metal_nets.py
	mkdir -p $(BUILD)/metal_bad_inputs
	awk '/^\*CAP/ { cap = 1 } /^\*RES|^\*END/ { cap = 0 } !(cap && NF == 4) { print }' $(METAL_NETS_SPEF) \
	  > $(BUILD)/metal_bad_inputs/no_coupling.spef
	! python3 scripts/metal_nets.py --def $(ECO_RESULTS)/6_final.def --spef $(BUILD)/metal_bad_inputs/no_coupling.spef \
	  --path-nets $(METAL_NETS_PATHS) --port-net net1104 --out $(BUILD)/metal_bad_inputs/nets.txt > $(BUILD)/metal_bad_inputs/no_coupling.log
	grep -E '^metal_nets: FAIL: .* holds no coupling capacitance' $(BUILD)/metal_bad_inputs/no_coupling.log
	! python3 scripts/metal_nets.py --def $(ECO_RESULTS)/6_final.def --spef $(METAL_NETS_SPEF) \
	  --path-nets $(METAL_NETS_PATHS) --port-net no_such_net --out $(BUILD)/metal_bad_inputs/nets.txt > $(BUILD)/metal_bad_inputs/no_net.log
	grep -E '^metal_nets: FAIL: port net no_such_net is not in' $(BUILD)/metal_bad_inputs/no_net.log

clean::
	rm -rf $(METAL_RESULTS) $(METAL_REPORTS)

# NETS THE ECO CHANGED
# Every net whose wiring, vias or the rule written for a wire differ between release 1.2's final
# DEF and the metal-only top's, with its cause: on the ECO's list, kept and moved by the router, or
# not listed and moved off the new wires. The sign-off's nets_rerouted figure is compared when its
# report is there. An analysis with no limit.
METAL_CHANGES_BUILD := $(BUILD)/metal_changes
METAL_CHANGES_BEFORE ?= $(ECO_RESULTS)/6_final.def
METAL_CHANGES_AFTER ?= $(METAL_RESULTS)/6_final.def
METAL_CHANGES_MOVED ?= $(METAL_REPORTS)/metal_moved.txt
METAL_CHANGES_LEFS ?= $(KIT_LEFS) $(TOP_MACRO_LEFS)
METAL_CHANGES_SIGNOFF ?= $(wildcard $(BUILD)/signoff/pam4_mlsd_metal/report.json)

# $(call metal_changes,BEFORE_DEF,AFTER_DEF,NETS,OUTPUT) writes OUTPUT.tsv and OUTPUT.txt
metal_changes = python3 scripts/metal_changes.py --before $(1) --after $(2) --lefs $(METAL_CHANGES_LEFS) --nets $(3) \
  --moved $(METAL_CHANGES_MOVED) $(if $(METAL_CHANGES_SIGNOFF),--signoff-report $(METAL_CHANGES_SIGNOFF)) \
  --list $(4).tsv --summary $(4).txt

.PHONY: metal-changes metal-changes-bad-inputs
metal-changes: scripts/metal_changes.py scripts/def_wires.py
	mkdir -p $(METAL_CHANGES_BUILD)
	rm -f $(METAL_CHANGES_BUILD)/changed_nets.*
	$(call metal_changes,$(METAL_CHANGES_BEFORE),$(METAL_CHANGES_AFTER),$(METAL_NETS),$(METAL_CHANGES_BUILD)/changed_nets) \
	  > $(METAL_CHANGES_BUILD)/changed_nets.log || { cat $(METAL_CHANGES_BUILD)/changed_nets.log; exit 1; }
	cat $(METAL_CHANGES_BUILD)/changed_nets.log

# Bad inputs
# The metal-only DEF cut short in its nets, the same DEF with one net renamed, and a net list with
# a net that neither DEF has. Each must fail with its own message.
METAL_CHANGES_BAD := $(METAL_CHANGES_BUILD)/bad_inputs

# $(call metal_changes_bad,NAME,AFTER_DEF,NETS,MESSAGE)
define metal_changes_bad
	! $(call metal_changes,$(METAL_CHANGES_BEFORE),$(2),$(3),$(METAL_CHANGES_BAD)/$(1)) > $(METAL_CHANGES_BAD)/$(1).log
	cat $(METAL_CHANGES_BAD)/$(1).log
	grep -Eq '^metal_changes: FAIL: $(strip $(4))' $(METAL_CHANGES_BAD)/$(1).log
	test ! -e $(METAL_CHANGES_BAD)/$(1).tsv
endef

metal-changes-bad-inputs: scripts/metal_changes.py scripts/def_wires.py
	rm -rf $(METAL_CHANGES_BAD)
	mkdir -p $(METAL_CHANGES_BAD)
	awk '/^NETS / { nets = 1 } nets && ++line == 20000 { exit } { print }' $(METAL_CHANGES_AFTER) > $(METAL_CHANGES_BAD)/short.def
	$(call metal_changes_bad,short,$(METAL_CHANGES_BAD)/short.def,$(METAL_NETS),.*short\.def: the section NETS has no end)
	awk '/^NETS / { nets = 1 } nets && !done && /^    - / { sub(/^    - [^ ]+/, "    - renamed_net"); done = 1 } { print }' \
	  $(METAL_CHANGES_AFTER) > $(METAL_CHANGES_BAD)/renamed.def
	! cmp -s $(METAL_CHANGES_AFTER) $(METAL_CHANGES_BAD)/renamed.def
	$(call metal_changes_bad,renamed,$(METAL_CHANGES_BAD)/renamed.def,$(METAL_NETS),1 nets are not in .*renamed\.def)
	{ cat $(METAL_NETS); echo "no_such_net 1 route"; } > $(METAL_CHANGES_BAD)/nets.txt
	$(call metal_changes_bad,listed,$(METAL_CHANGES_AFTER),$(METAL_CHANGES_BAD)/nets.txt,.*nets\.txt lists no_such_net)
	rm -f $(METAL_CHANGES_BAD)/*.def

# KEPT NETS CLOSER THAN THEIR SPACING
# The kept nets' M6 and M7 wire that runs closer to another shape than their rule asks, with its
# cause: another net's wire near a pin, a new wire beside a kept one, a kept wire the router moved,
# both wires as in release 1.2, the tile's own wiring over a tile, or a power strap.
METAL_SPACING_BUILD := $(BUILD)/metal_spacing
METAL_SPACING_TILE_DEF ?= $(TILE_RESULTS)/6_final.def
METAL_SPACING_RULES ?= metal_spacing_2 metal_spacing_3

.PHONY: metal-spacing
metal-spacing: scripts/rule_spacing.py scripts/def_wires.py
	mkdir -p $(METAL_SPACING_BUILD)
	rm -f $(METAL_SPACING_BUILD)/kept_*
	python3 scripts/rule_spacing.py --def $(METAL_CHANGES_AFTER) --lefs $(METAL_CHANGES_LEFS) --tile-def $(METAL_SPACING_TILE_DEF) \
	  --rules $(METAL_SPACING_RULES) --layers M6 M7 --before $(METAL_CHANGES_BEFORE) \
	  --runs $(METAL_SPACING_BUILD)/kept_runs.tsv --summary $(METAL_SPACING_BUILD)/kept_summary.txt \
	  > $(METAL_SPACING_BUILD)/kept.log || { cat $(METAL_SPACING_BUILD)/kept.log; exit 1; }
	sed -n '1,/^By layer/p' $(METAL_SPACING_BUILD)/kept_summary.txt

# DELIVERED TOP
# From release 1.3 the project's own checks and the hand-off read the metal-only top.
TOP_FINAL_RESULTS := $(METAL_RESULTS)
TOP_FINAL_LEVEL := pam4_mlsd_metal
TOP_FINAL_CONFIG := signoff/pam4_mlsd_metal.toml

# PICTURE
# The whole top, with the nets routed again in red and the kept nets under a wider spacing in blue.
.PHONY: metal-picture
metal-picture: $(BUILD)/metal/pam4_mlsd_metal.png

$(BUILD)/metal/pam4_mlsd_metal.png: $(METAL_RESULTS)/6_final.def flow/metal/picture.tcl scripts/net_marks.py
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LEFS="$(KIT_LEFS) $(TOP_MACRO_LEFS)" DEF=$< FRAME=$(abspath $(@:.png=.frame)) \
	  PNG=$(abspath $(@:.png=_plain.png)) $(PICTURE) flow/metal/picture.tcl > $(@:.png=.png.log) 2>&1 || (tail -5 $(@:.png=.png.log); false)
	python3 scripts/net_marks.py --def $< --nets $(METAL_REPORTS)/metal.txt --frame $(@:.png=.frame) --marks $(@:.png=.marks)
	cp $(@:.png=_plain.png) $@
	rm -f $(@:.png=.part)_*
	# The commands go in parts, since one argument may not hold them all.
	for kind in route:red keep:blue; do \
	  split -l 2500 $(@:.png=.marks).$${kind%%:*} $(@:.png=.part)_$${kind%%:*}_; \
	  for part in $(@:.png=.part)_$${kind%%:*}_*; do convert $@ -stroke $${kind##*:} -draw "$$(cat $$part)" $@ || exit 1; done; \
	done
	rm -f $(@:.png=.part)_*
