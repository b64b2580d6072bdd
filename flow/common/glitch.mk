# GLITCH ESTIMATE
# Peak coupled noise on every net of a routed level while its driver holds it, against the DC
# noise margins of its receiving pins. Clock, asynchronous set and reset, and clock-gate enable
# nets are judged; data nets are listed. This is the project's own analysis, not a sign-off step.
GLITCH_BUILD := $(BUILD)/crosstalk
GLITCH_LEVELS := tile top
GLITCH_CORNERS := SS FF
GLITCH_SRAM_LIBS ?= $(KIT_LIB_DIR)/fakeregfile_128x64.lib $(KIT_LIB_DIR)/fakeram_256x64.lib
GLITCH_TILE_VIEWS ?= $(TILE_VIEWS)
GLITCH_LIBS_SS ?= $(KIT_SS_LIBS) $(GLITCH_SRAM_LIBS) $(GLITCH_TILE_VIEWS)/mlsd_tile_slow.lib
GLITCH_LIBS_FF ?= $(KIT_FF_LIBS) $(GLITCH_SRAM_LIBS) $(GLITCH_TILE_VIEWS)/mlsd_tile_fast.lib

# Inputs by level
GLITCH_RUN_tile ?= $(BUILD)/signoff/mlsd_tile
GLITCH_RUN_top ?= $(BUILD)/signoff/$(TOP_FINAL_LEVEL)
GLITCH_NETLIST_tile ?= $(GLITCH_RUN_tile)/layout/final.v
GLITCH_NETLIST_top ?= $(GLITCH_RUN_top)/layout/final.v
glitch_spef = $(or $(GLITCH_SPEF_$(1)_$(2)),$(GLITCH_RUN_$(1))/parasitics/$(2).spef)
GLITCH_MARGINS ?= $(GLITCH_BUILD)/noise_margins.csv
GLITCH_PINS := $(GLITCH_BUILD)/pins.txt
GLITCH_WORST ?= 50

# Coupling over the tiles
# Rows from outside the SPEF, between the top's wires over a tile and the tile's own wires. An
# aggressor of the other level switches with a fixed edge, a little faster than the fastest
# aggressor edge that either level showed at release 1.2 (6.47 ps SS, 4.25 ps FF, both at the top).
GLITCH_EXTRA ?=
GLITCH_OTHER_EDGE_SS ?= 6.0
GLITCH_OTHER_EDGE_FF ?= 4.0

# $(call glitch,LEVEL,NETLIST,SPEF_SS,SPEF_FF,MARGINS,REPORT[,OPTIONS])
glitch = python3 scripts/glitch.py --level $(1) --netlist $(2) --spef SS=$(3) --spef FF=$(4) \
  $(foreach corner,$(GLITCH_CORNERS),--libs $(corner)="$(GLITCH_LIBS_$(corner))") \
  $(if $(filter top,$(1)),--macro-netlist mlsd_tile=$(GLITCH_NETLIST_tile)) \
  $(if $(GLITCH_EXTRA),--extra-coupling $(GLITCH_EXTRA) \
    $(foreach corner,$(GLITCH_CORNERS),--other-level-edge $(corner)=$(GLITCH_OTHER_EDGE_$(corner)))) \
  --margins $(5) --worst $(GLITCH_WORST) --report $(6) $(7)

# $(call glitch_pins,LEVEL,NETLIST,LIST)
glitch_pins = python3 scripts/glitch.py --level $(1) --netlist $(2) \
  $(foreach corner,$(GLITCH_CORNERS),--libs $(corner)="$(GLITCH_LIBS_$(corner))") \
  $(if $(filter top,$(1)),--macro-netlist mlsd_tile=$(GLITCH_NETLIST_tile)) --write-pins $(3)

.PHONY: glitch glitch-pins glitch-bad-inputs $(addprefix glitch-,$(GLITCH_LEVELS))
glitch: $(addprefix glitch-,$(GLITCH_LEVELS))

# Receiving pins
# The list that the noise margin characterization reads, for both levels.
glitch-pins:
	mkdir -p $(GLITCH_BUILD)
	$(foreach level,$(GLITCH_LEVELS),$(call glitch_pins,$(level),$(GLITCH_NETLIST_$(level)),$(GLITCH_BUILD)/pins_$(level).txt) &&) true
	sort -u $(foreach level,$(GLITCH_LEVELS),$(GLITCH_BUILD)/pins_$(level).txt) > $(GLITCH_PINS)
	wc -l $(GLITCH_PINS)

# Levels
# A run that ends without its verdict line leaves no report behind.
$(addprefix glitch-,$(GLITCH_LEVELS)): glitch-%:
	mkdir -p $(GLITCH_BUILD)/$*
	rm -f $(GLITCH_BUILD)/$*/glitch.txt
	$(call glitch,$*,$(GLITCH_NETLIST_$*),$(call glitch_spef,$*,SS),$(call glitch_spef,$*,FF),$(GLITCH_MARGINS),$(GLITCH_BUILD)/$*/glitch.txt) \
	  > $(GLITCH_BUILD)/$*/glitch.log 2>&1; status=$$?; cat $(GLITCH_BUILD)/$*/glitch.log; \
	  grep -Eq '^glitch: (PASS|FAIL)' $(GLITCH_BUILD)/$*/glitch.txt 2>/dev/null || { rm -f $(GLITCH_BUILD)/$*/glitch.txt; exit 1; }; \
	  sed -n '/^JUDGED NETS/,+11p' $(GLITCH_BUILD)/$*/glitch.txt; exit $$status

# BAD INPUTS
# Each file below is the tile's input with one fault, and each run must stop with its own message.
GLITCH_BAD := $(GLITCH_BUILD)/bad_inputs
GLITCH_VDD_SS ?= 0.63
GLITCH_VDD_FF ?= 0.77
GLITCH_BAD_NETLIST = $(GLITCH_NETLIST_tile)
GLITCH_BAD_SPEF = $(call glitch_spef,tile,SS)

# $(call glitch_bad,CASE,NETLIST,SPEF,MARGINS,MESSAGE)
define glitch_bad
	! $(call glitch,tile,$(2),$(3),$(3),$(4),$(GLITCH_BAD)/$(1).txt) > $(GLITCH_BAD)/$(1).log 2>&1
	grep -E '^glitch: FAIL: $(5)' $(GLITCH_BAD)/$(1).log
endef

glitch-bad-inputs:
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
	@echo "glitch-bad-inputs: every bad input failed"
