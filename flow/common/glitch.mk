# GLITCH ESTIMATE
# Peak coupled noise on every net of a routed level while its driver holds it, against the DC
# noise margins of its receiving pins. Clock, asynchronous set and reset, clock-gate enable, static,
# synchronizer and SRAM control nets are judged; data nets are listed. This is the project's own
# analysis, not a sign-off step.
GLITCH_BUILD := $(BUILD)/crosstalk$(GRADE_SUFFIX)
GLITCH_LEVELS := tile top
GLITCH_CORNERS := SS FF
GLITCH_SRAM_LIBS ?= $(KIT_LIB_DIR)/fakeregfile_128x64.lib $(KIT_LIB_DIR)/fakeram_256x64.lib
GLITCH_TILE_VIEWS ?= $(TILE_VIEWS)
GLITCH_TILE_LIB_SS ?= $(GLITCH_TILE_VIEWS)/mlsd_tile_slow.lib
GLITCH_TILE_LIB_FF ?= $(GLITCH_TILE_VIEWS)/mlsd_tile_fast.lib
GLITCH_LIBS_SS ?= $(KIT_SS_LIBS) $(GLITCH_SRAM_LIBS) $(GLITCH_TILE_LIB_SS)
GLITCH_LIBS_FF ?= $(KIT_FF_LIBS) $(GLITCH_SRAM_LIBS) $(GLITCH_TILE_LIB_FF)

# Inputs by level
GLITCH_RUN_tile ?= $(BUILD)/signoff/$(TILE_LEVEL)
GLITCH_RUN_top ?= $(BUILD)/signoff/$(TOP_FINAL_LEVEL)
GLITCH_NETLIST_tile ?= $(GLITCH_RUN_tile)/layout/final.v
GLITCH_NETLIST_top ?= $(GLITCH_RUN_top)/layout/final.v
glitch_spef = $(or $(GLITCH_SPEF_$(1)_$(2)),$(GLITCH_RUN_$(1))/parasitics/$(2).spef)
GLITCH_MARGINS ?= $(GLITCH_BUILD)/noise_margins.csv
GLITCH_PINS := $(GLITCH_BUILD)/pins.txt
GLITCH_WORST ?= 50

# Judged classes
# scan_en and scan_mode are held at 0 by the case analysis of the func mode; the tile sees only
# scan_en. The first stage of a synchronizer is sync_2ff's meta register or a reset synchronizer's
# stages[0]. The SRAM control pins are the write, chip and read enables of fakeram and fakeregfile.
GLITCH_STATIC_PORTS_top ?= scan_en scan_mode
GLITCH_STATIC_PORTS_tile ?= scan_en
GLITCH_SYNC_PATTERNS ?= _sync.meta reset_sync.stages[0]
GLITCH_SYNC_PIN ?= D
GLITCH_SRAM_CONTROL_PINS ?= we_in ce_in wen_in ren_in
GLITCH_SRAM_MARGIN ?= 0.10

# $(call glitch_classes,LEVEL)
glitch_classes = --static-ports "$(GLITCH_STATIC_PORTS_$(1))" --sync-patterns "$(GLITCH_SYNC_PATTERNS)" \
  --sync-pin $(GLITCH_SYNC_PIN) --sram-control-pins "$(GLITCH_SRAM_CONTROL_PINS)" --sram-margin $(GLITCH_SRAM_MARGIN)

# Tile side of the top's nets
# The top reads the tile's own netlist and SPEF, the same files the tile level reads.
# $(call glitch_macro[,WITH_SPEF])
glitch_macro = --macro-netlist mlsd_tile=$(GLITCH_NETLIST_tile) \
  $(if $(1),$(foreach corner,$(GLITCH_CORNERS),--macro-spef mlsd_tile=$(corner)=$(call glitch_spef,tile,$(corner))))

# Coupling over the tiles
# Rows from outside the SPEF, between the top's wires over a tile and the tile's own wires. An
# aggressor of the other level switches with a fixed edge, a little faster than the fastest
# aggressor edge that either level showed at release 1.2 (6.47 ps SS, 4.25 ps FF, both at the top).
GLITCH_EXTRA ?=
GLITCH_OTHER_EDGE_SS ?= 6.0
GLITCH_OTHER_EDGE_FF ?= 4.0

# Aggressor edges
# Each aggressor switches with the fastest transition that the timer gives at its driver pin, in
# a session of the level alone at the corner: the tile with its own constraints, the top with the
# tile's Liberty view. The top's macro side takes the tile's. GLITCH_EDGES=liberty takes the
# Liberty transition at the smallest input-slew index instead.
GLITCH_EDGES ?= timer
GLITCH_DESIGN_tile := mlsd_tile
GLITCH_DESIGN_top := pam4_mlsd
GLITCH_SDC_tile ?= $(TILE_FUNC_SDC)
GLITCH_SDC_top ?= $(TOP_FUNC_SDC)
GLITCH_TIMING_THREADS ?= 4
glitch_slews = $(GLITCH_BUILD)/$(1)/slews_$(2).tsv
glitch_timing_libs = $(KIT_$(2)_LIBS) $(GLITCH_SRAM_LIBS) $(if $(filter top,$(1)),$(GLITCH_TILE_LIB_$(2)))

# $(call driver_slews,LEVEL,CORNER,NETLIST,SPEF,SLEWS)
driver_slews = DESIGN=$(GLITCH_DESIGN_$(1)) CORNER=$(2) TIMING_LIBS="$(call glitch_timing_libs,$(1),$(2))" \
  NETLIST=$(3) SPEF=$(4) SDC=$(GLITCH_SDC_$(1)) SLEWS=$(5) $(LAYOUT_SHELL) scripts/driver_slews.tcl > $(5:.tsv=.log) 2>&1

# $(call glitch_edges,LEVEL[,SLEWS_DIR])
glitch_edges = $(if $(filter timer,$(GLITCH_EDGES)),\
  $(foreach corner,$(GLITCH_CORNERS),--slews $(corner)=$(or $(2),$(GLITCH_BUILD)/$(1))/slews_$(corner).tsv) \
  $(if $(filter top,$(1)),$(foreach corner,$(GLITCH_CORNERS),--macro-slews mlsd_tile=$(corner)=$(call glitch_slews,tile,$(corner)))))

# $(call glitch,LEVEL,NETLIST,SPEF_SS,SPEF_FF,MARGINS,REPORT[,OPTIONS[,SLEWS_DIR]])
glitch = python3 scripts/glitch.py --level $(1) --netlist $(2) --spef SS=$(3) --spef FF=$(4) \
  $(foreach corner,$(GLITCH_CORNERS),--libs $(corner)="$(GLITCH_LIBS_$(corner))") \
  $(if $(filter top,$(1)),$(call glitch_macro,spef)) $(call glitch_classes,$(1)) $(call glitch_edges,$(1),$(8)) \
  $(if $(GLITCH_EXTRA),--extra-coupling $(GLITCH_EXTRA) \
    $(foreach corner,$(GLITCH_CORNERS),--other-level-edge $(corner)=$(GLITCH_OTHER_EDGE_$(corner)))) \
  --margins $(5) --worst $(GLITCH_WORST) --report $(6) $(7)

# $(call glitch_pins,LEVEL,NETLIST,LIST)
glitch_pins = python3 scripts/glitch.py --level $(1) --netlist $(2) \
  $(foreach corner,$(GLITCH_CORNERS),--libs $(corner)="$(GLITCH_LIBS_$(corner))") \
  $(if $(filter top,$(1)),$(call glitch_macro)) $(call glitch_classes,$(1)) --write-pins $(3)

.PHONY: glitch glitch-pins glitch-bad-inputs $(addprefix glitch-,$(GLITCH_LEVELS))
glitch: $(addprefix glitch-,$(GLITCH_LEVELS))

# Receiving pins
# The list that the noise margin characterization reads, for both levels.
glitch-pins:
	mkdir -p $(GLITCH_BUILD)
	$(foreach level,$(GLITCH_LEVELS),$(call glitch_pins,$(level),$(GLITCH_NETLIST_$(level)),$(GLITCH_BUILD)/pins_$(level).txt) &&) true
	sort -u $(foreach level,$(GLITCH_LEVELS),$(GLITCH_BUILD)/pins_$(level).txt) > $(GLITCH_PINS)
	wc -l $(GLITCH_PINS)

# Driver slews
# A session that fails leaves no table. The list of inputs is written again only when it
# changes, so that a session runs again when it would read other files, not only newer ones.
GLITCH_SLEW_INPUTS := $(GLITCH_BUILD)/slew_inputs.txt
GLITCH_SLEW_INPUT_NAMES = $(foreach level,$(GLITCH_LEVELS),$(GLITCH_NETLIST_$(level)) $(GLITCH_SDC_$(level)) \
  $(foreach corner,$(GLITCH_CORNERS),$(call glitch_spef,$(level),$(corner)) $(call glitch_timing_libs,$(level),$(corner))))

.PHONY: glitch-slew-input-names
glitch-slew-input-names:

$(GLITCH_SLEW_INPUTS): glitch-slew-input-names
	@mkdir -p $(GLITCH_BUILD)
	@printf '%s\n' $(GLITCH_SLEW_INPUT_NAMES) | cmp -s - $@ || printf '%s\n' $(GLITCH_SLEW_INPUT_NAMES) > $@

define glitch_slews_session
$(call glitch_slews,$(1),$(2)): scripts/driver_slews.tcl $(GLITCH_SLEW_INPUTS) $(GLITCH_NETLIST_$(1)) $(GLITCH_SDC_$(1)) \
    $(call glitch_spef,$(1),$(2)) $(if $(filter top,$(1)),$(GLITCH_TILE_LIB_$(2)))
	mkdir -p $$(@D)
	$$(call driver_slews,$(1),$(2),$(GLITCH_NETLIST_$(1)),$(call glitch_spef,$(1),$(2)),$$@) \
	  || (tail -5 $$(@:.tsv=.log); rm -f $$@; false)
	tail -1 $$(@:.tsv=.log)
endef

$(foreach level,$(GLITCH_LEVELS),$(foreach corner,$(GLITCH_CORNERS),$(eval $(call glitch_slews_session,$(level),$(corner)))))

GLITCH_SLEW_FILES_tile = $(foreach corner,$(GLITCH_CORNERS),$(call glitch_slews,tile,$(corner)))
GLITCH_SLEW_FILES_top = $(foreach corner,$(GLITCH_CORNERS),$(call glitch_slews,top,$(corner))) $(GLITCH_SLEW_FILES_tile)
$(foreach level,$(GLITCH_LEVELS),$(eval glitch-$(level): $(if $(filter timer,$(GLITCH_EDGES)),$(GLITCH_SLEW_FILES_$(level)))))
$(GLITCH_SLEW_FILES_top) glitch-bad-inputs: THREADS = $(GLITCH_TIMING_THREADS)

.PHONY: glitch-slews
glitch-slews: $(GLITCH_SLEW_FILES_top)

# Levels
# A run that ends without its verdict line leaves no report behind.
$(addprefix glitch-,$(GLITCH_LEVELS)): glitch-%:
	mkdir -p $(GLITCH_BUILD)/$*
	rm -f $(GLITCH_BUILD)/$*/glitch.txt
	$(call glitch,$*,$(GLITCH_NETLIST_$*),$(call glitch_spef,$*,SS),$(call glitch_spef,$*,FF),$(GLITCH_MARGINS),$(GLITCH_BUILD)/$*/glitch.txt) \
	  > $(GLITCH_BUILD)/$*/glitch.log 2>&1; status=$$?; cat $(GLITCH_BUILD)/$*/glitch.log; \
	  grep -Eq '^glitch: (PASS|FAIL)' $(GLITCH_BUILD)/$*/glitch.txt 2>/dev/null || { rm -f $(GLITCH_BUILD)/$*/glitch.txt; exit 1; }; \
	  sed -n '/^JUDGED NETS/,+11p' $(GLITCH_BUILD)/$*/glitch.txt; grep '^Judged nets' $(GLITCH_BUILD)/$*/glitch.txt; exit $$status

# BAD INPUTS
# Each file below is the tile's input with one fault, and each run must stop with its own message.
GLITCH_BAD := $(GLITCH_BUILD)/bad_inputs
GLITCH_VDD_SS ?= 0.63
GLITCH_VDD_FF ?= 0.77
GLITCH_BAD_NETLIST = $(GLITCH_NETLIST_tile)
GLITCH_BAD_SPEF = $(call glitch_spef,tile,SS)
GLITCH_BAD_STATIC_NET ?= scan_en
GLITCH_BAD_SCALE ?= 1000

# Largest coupling of one net scaled
# The first pass finds the net's largest coupling pair, the second scales it wherever it is listed.
# The tile's scan_en port net is short: its largest coupling, 0.02 fF, gives 0.07 V when scaled by
# 100 and 0.2 V is the margin of every pin here, so the fault scales it by 1000.
GLITCH_BAD_SCALE_AWK = \
  FNR == NR && $$1 == "*NAME_MAP" { map = 1; next } \
  FNR == NR && $$1 ~ /^\*(PORTS|D_NET)$$/ { map = 0 } \
  FNR == NR && map && NF == 2 && $$2 == net { id = $$1 } \
  FNR == NR && $$1 == "*D_NET" { inside = ($$2 == id || $$2 == net) } \
  FNR == NR && inside && $$1 == "*CAP" { cap = 1; next } \
  FNR == NR && $$1 ~ /^\*(RES|END)$$/ { cap = 0 } \
  FNR == NR && inside && cap && NF == 4 && $$4 + 0 > best { best = $$4 + 0; first = $$2; second = $$3 } \
  FNR == NR { next } \
  FNR == 1 && best == 0 { print "no coupling on net " net > "/dev/stderr"; exit 1 } \
  NF == 4 && $$1 ~ /^[0-9]+$$/ && (($$2 == first && $$3 == second) || ($$2 == second && $$3 == first)) { $$4 = $$4 * scale } \
  { print }

# Driver of a net
# The instance pins on the net, from the netlist's statements, that the slews table lists as
# driving pins, or the net itself where an input port drives it.
GLITCH_BAD_DRIVER_AWK = \
  FNR == NR { timed[$$1] = 1; next } \
  { instance = $$2; sub(/^\\/, "", instance); rest = $$0; \
    while (match(rest, /\.[A-Za-z_][A-Za-z0-9_]*[ \n]*\([^()]*\)/)) { \
      connection = substr(rest, RSTART + 1, RLENGTH - 2); rest = substr(rest, RSTART + RLENGTH); \
      pin = connection; sub(/[ \n]*\(.*/, "", pin); value = connection; sub(/^[^(]*\(/, "", value); \
      gsub(/^[ \n]+|[ \n]+$$/, "", value); sub(/^\\/, "", value); \
      if (value == net && (instance "/" pin) in timed) print instance "/" pin } } \
  END { if (net in timed) print net }

# $(call glitch_bad,CASE,NETLIST,SPEF,MARGINS,MESSAGE[,SLEWS_DIR])
define glitch_bad
	! $(call glitch,tile,$(2),$(3),$(3),$(4),$(GLITCH_BAD)/$(1).txt,,$(6)) > $(GLITCH_BAD)/$(1).log 2>&1
	grep -E '^glitch: FAIL: $(5)' $(GLITCH_BAD)/$(1).log
endef

# Slews
# The bad inputs run with the timer's edges. The worst judged net of the tile with good inputs
# names its worst aggressor, and slews tables without that net's driver pin must stop the run.
# The timing session must stop on a netlist with a master in no Liberty and on a SPEF without
# 20 of its nets.
glitch-bad-inputs: GLITCH_EDGES = timer
glitch-bad-inputs: $(GLITCH_SLEW_FILES_tile)
	rm -rf $(GLITCH_BAD)
	mkdir -p $(GLITCH_BAD)
	$(call glitch_pins,tile,$(GLITCH_BAD_NETLIST),$(GLITCH_BAD)/pins.txt)
	awk 'BEGIN { print "cell,pin,corner,vdd,low_margin_v,high_margin_v" } \
	  { printf "%s,%s,SS,$(GLITCH_VDD_SS),0.2,0.2\n%s,%s,FF,$(GLITCH_VDD_FF),0.2,0.2\n", $$1, $$2, $$1, $$2 }' \
	  $(GLITCH_BAD)/pins.txt > $(GLITCH_BAD)/margins.csv
	$(call glitch_bad,missing_netlist,$(GLITCH_BAD)/missing.v,$(GLITCH_BAD_SPEF),$(GLITCH_BAD)/margins.csv,no netlist )
	touch $(GLITCH_BAD)/empty.csv
	$(call glitch_bad,empty_margins,$(GLITCH_BAD_NETLIST),$(GLITCH_BAD_SPEF),$(GLITCH_BAD)/empty.csv,input .* is empty)
	awk '/^\*CAP/ { cap = 1 } /^\*RES|^\*END/ { cap = 0 } !(cap && NF == 4)' $(GLITCH_BAD_SPEF) > $(GLITCH_BAD)/no_coupling.spef
	$(call glitch_bad,no_coupling,$(GLITCH_BAD_NETLIST),$(GLITCH_BAD)/no_coupling.spef,$(GLITCH_BAD)/margins.csv,SPEF .* has no coupling capacitance)
	sed '0,/^\*CAP$$/s//*CAP\n1 *1:1 *2:1 0.001 0.002/' $(GLITCH_BAD_SPEF) > $(GLITCH_BAD)/unparsed.spef
	$(call glitch_bad,unparsed_spef,$(GLITCH_BAD_NETLIST),$(GLITCH_BAD)/unparsed.spef,$(GLITCH_BAD)/margins.csv,unparsed SPEF line)
	sed '0,/^ INVx1_ASAP7_75t_L /s// INVx1_ASAP7_75t_Q /' $(GLITCH_BAD_NETLIST) > $(GLITCH_BAD)/unknown_cell.v
	$(call glitch_bad,unknown_cell,$(GLITCH_BAD)/unknown_cell.v,$(GLITCH_BAD_SPEF),$(GLITCH_BAD)/margins.csv,cells in no Liberty .*INVx1_ASAP7_75t_Q)
	sed '0,/^ wire /s// assign broken = ;\n wire /' $(GLITCH_BAD_NETLIST) > $(GLITCH_BAD)/unparsed.v
	$(call glitch_bad,unparsed_netlist,$(GLITCH_BAD)/unparsed.v,$(GLITCH_BAD_SPEF),$(GLITCH_BAD)/margins.csv,unparsed netlist statement)
	sed 2,3d $(GLITCH_BAD)/margins.csv > $(GLITCH_BAD)/missing_pin.csv
	$(call glitch_bad,missing_margin,$(GLITCH_BAD_NETLIST),$(GLITCH_BAD_SPEF),$(GLITCH_BAD)/missing_pin.csv,2 receiving pins without a margin)
	printf 'module mlsd_tile (a, y);\n input a;\n output y;\n INVx1_ASAP7_75t_L u_inverter (.A(a),\n    .Y(y));\nendmodule\n' \
	  > $(GLITCH_BAD)/no_clock.v
	$(call glitch_bad,no_judged_nets,$(GLITCH_BAD)/no_clock.v,$(GLITCH_BAD_SPEF),$(GLITCH_BAD)/margins.csv,no net of .* reaches a clock)
	awk -v net='$(GLITCH_BAD_STATIC_NET)' -v scale=$(GLITCH_BAD_SCALE) '$(GLITCH_BAD_SCALE_AWK)' \
	  $(GLITCH_BAD_SPEF) $(GLITCH_BAD_SPEF) > $(GLITCH_BAD)/static_coupling.spef
	$(call glitch_bad,static_coupling,$(GLITCH_BAD_NETLIST),$(GLITCH_BAD)/static_coupling.spef,$(GLITCH_BAD)/margins.csv,[0-9]+ nets over threshold)
	grep -E '^$(GLITCH_BAD_STATIC_NET) +static .* FAIL ' $(GLITCH_BAD)/static_coupling.txt
	$(call glitch,tile,$(GLITCH_BAD_NETLIST),$(GLITCH_BAD_SPEF),$(GLITCH_BAD_SPEF),$(GLITCH_BAD)/margins.csv,$(GLITCH_BAD)/good.txt) \
	  > $(GLITCH_BAD)/good.log 2>&1 || true
	grep -Eq '^glitch: (PASS|FAIL)' $(GLITCH_BAD)/good.txt
	awk '/^JUDGED NETS/ { getline; getline; sub(/\(.*/, "", $$6); print $$6; exit }' $(GLITCH_BAD)/good.txt > $(GLITCH_BAD)/worst_aggressor.txt
	awk -F '\t' -v net="$$(cat $(GLITCH_BAD)/worst_aggressor.txt)" '$(GLITCH_BAD_DRIVER_AWK)' \
	  $(call glitch_slews,tile,SS) RS=';' FS=' ' $(GLITCH_BAD_NETLIST) > $(GLITCH_BAD)/worst_driver.txt
	test $$(wc -l < $(GLITCH_BAD)/worst_driver.txt) -eq 1
	mkdir -p $(GLITCH_BAD)/slews
	$(foreach corner,$(GLITCH_CORNERS),awk -F '\t' -v pin="$$(cat $(GLITCH_BAD)/worst_driver.txt)" '$$1 != pin' \
	  $(call glitch_slews,tile,$(corner)) > $(GLITCH_BAD)/slews/slews_$(corner).tsv &&) true
	test $$(( $$(wc -l < $(call glitch_slews,tile,SS)) - $$(wc -l < $(GLITCH_BAD)/slews/slews_SS.tsv) )) -eq 1
	$(call glitch_bad,missing_slew,$(GLITCH_BAD_NETLIST),$(GLITCH_BAD_SPEF),$(GLITCH_BAD)/margins.csv,1 aggressor drivers of mlsd_tile at SS are missing,$(GLITCH_BAD)/slews)
	grep -qF "$$(cat $(GLITCH_BAD)/worst_driver.txt)" $(GLITCH_BAD)/missing_slew.log
	! $(call driver_slews,tile,SS,$(GLITCH_BAD)/unknown_cell.v,$(GLITCH_BAD_SPEF),$(GLITCH_BAD)/unknown_cell_slews.tsv)
	grep -E 'Driver slews: mlsd_tile in .* does not link: 1 masters in no Liberty: INVx1_ASAP7_75t_Q' $(GLITCH_BAD)/unknown_cell_slews.log
	test ! -e $(GLITCH_BAD)/unknown_cell_slews.tsv
	awk '/^\*D_NET/ { dropped = (++count > 1000 && count <= 1020) } !dropped { print } /^\*END/ { dropped = 0 }' \
	  $(GLITCH_BAD_SPEF) > $(GLITCH_BAD)/missing_nets.spef
	! $(call driver_slews,tile,SS,$(GLITCH_BAD_NETLIST),$(GLITCH_BAD)/missing_nets.spef,$(GLITCH_BAD)/missing_nets_slews.tsv)
	grep -E 'Driver slews: [1-9][0-9]* drivers of loaded nets unannotated' $(GLITCH_BAD)/missing_nets_slews.log
	test ! -e $(GLITCH_BAD)/missing_nets_slews.tsv
	@echo "glitch-bad-inputs: every bad input failed"
