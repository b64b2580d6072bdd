# TILE COUPLING
# Coupling between the top's wires over the tiles and the tiles' own wires, which neither level's
# parasitics hold. An estimate from both routed DEFs and the kit's extraction rules, with no limit.
TILE_COUPLING_BUILD := $(BUILD)/crosstalk$(GRADE_SUFFIX)
TILE_COUPLING_TOP_DEF ?= $(TOP_FINAL_RESULTS)/6_final.def
TILE_COUPLING_TILE_DEF ?= $(TILE_RESULTS)/6_final.def
TILE_COUPLING_TILE_LEF ?= $(TOP_TILE_LEF)
TILE_COUPLING_TECH_LEF ?= $(firstword $(KIT_LEFS))
TILE_COUPLING_RULES ?= $(KIT_DIR)/rcx_patterns.rules
TILE_COUPLING_MASTER ?= mlsd_tile

# $(call tile_coupling,TOP_DEF,TILE_DEF,RULES,CSV)
tile_coupling = python3 scripts/tile_coupling.py --top-def $(1) --tile-def $(2) --tile-lef $(TILE_COUPLING_TILE_LEF) \
  --tech-lef $(TILE_COUPLING_TECH_LEF) --rules $(3) --csv $(4)

.PHONY: tile-coupling tile-coupling-bad-inputs
tile-coupling: $(TILE_COUPLING_BUILD)/tile_coupling.csv

$(TILE_COUPLING_BUILD)/tile_coupling.csv: $(TILE_COUPLING_TOP_DEF) $(TILE_COUPLING_TILE_DEF) $(TILE_COUPLING_TILE_LEF) \
  $(TILE_COUPLING_RULES) scripts/tile_coupling.py
	mkdir -p $(TILE_COUPLING_BUILD)
	rm -f $@
	$(call tile_coupling,$(TILE_COUPLING_TOP_DEF),$(TILE_COUPLING_TILE_DEF),$(TILE_COUPLING_RULES),$@) \
	  > $(TILE_COUPLING_BUILD)/tile_coupling.txt || { cat $(TILE_COUPLING_BUILD)/tile_coupling.txt; rm -f $@; exit 1; }
	cat $(TILE_COUPLING_BUILD)/tile_coupling.txt

# Bad inputs
# A top DEF that is not there, a top DEF whose tiles are renamed to another master, a tile DEF
# twice as tall as the abstract, rules with a layer the technology does not have, and a tile DEF
# with one wire line it cannot read. Each must fail with its own message.
TILE_COUPLING_BAD := $(TILE_COUPLING_BUILD)/bad_inputs

# $(call tile_coupling_bad,NAME,TOP_DEF,TILE_DEF,RULES,MESSAGE)
define tile_coupling_bad
	! $(call tile_coupling,$(2),$(3),$(4),$(TILE_COUPLING_BAD)/$(1).csv) > $(TILE_COUPLING_BAD)/$(1).log
	cat $(TILE_COUPLING_BAD)/$(1).log
	grep -Eq '^tile_coupling: FAIL: $(strip $(5))' $(TILE_COUPLING_BAD)/$(1).log
	test ! -e $(TILE_COUPLING_BAD)/$(1).csv
endef

tile-coupling-bad-inputs: $(TILE_COUPLING_TOP_DEF) $(TILE_COUPLING_TILE_DEF) $(TILE_COUPLING_TILE_LEF) \
  $(TILE_COUPLING_RULES) scripts/tile_coupling.py
	rm -rf $(TILE_COUPLING_BAD)
	mkdir -p $(TILE_COUPLING_BAD)
	$(call tile_coupling_bad,missing,$(TILE_COUPLING_BAD)/missing.def,$(TILE_COUPLING_TILE_DEF),$(TILE_COUPLING_RULES),\
	  cannot read .*missing\.def)
	sed -E 's/^(    - [^ ]+) $(TILE_COUPLING_MASTER) \+/\1 $(TILE_COUPLING_MASTER)_other +/' $(TILE_COUPLING_TOP_DEF) \
	  > $(TILE_COUPLING_BAD)/no_tiles.def
	! cmp -s $(TILE_COUPLING_TOP_DEF) $(TILE_COUPLING_BAD)/no_tiles.def
	$(call tile_coupling_bad,no_tiles,$(TILE_COUPLING_BAD)/no_tiles.def,$(TILE_COUPLING_TILE_DEF),$(TILE_COUPLING_RULES),\
	  .* places no instance of $(TILE_COUPLING_MASTER))
	sed -E 's/^(DIEAREA \( -?[0-9]+ -?[0-9]+ \) \( -?[0-9]+) ([0-9]+) \)/\1 1\2 )/' $(TILE_COUPLING_TILE_DEF) \
	  > $(TILE_COUPLING_BAD)/tall_tile.def
	! cmp -s $(TILE_COUPLING_TILE_DEF) $(TILE_COUPLING_BAD)/tall_tile.def
	$(call tile_coupling_bad,tall_tile,$(TILE_COUPLING_TOP_DEF),$(TILE_COUPLING_BAD)/tall_tile.def,$(TILE_COUPLING_RULES),\
	  the die of .* but the abstract places)
	sed -E 's/^Metal 6 /Metal 11 /' $(TILE_COUPLING_RULES) > $(TILE_COUPLING_BAD)/layer.rules
	! cmp -s $(TILE_COUPLING_RULES) $(TILE_COUPLING_BAD)/layer.rules
	$(call tile_coupling_bad,layer,$(TILE_COUPLING_TOP_DEF),$(TILE_COUPLING_TILE_DEF),$(TILE_COUPLING_BAD)/layer.rules,\
	  .*Metal 11 of the rules is not one of)
	awk '/^NETS /{nets = 1} nets && !done && /^      NEW M3 \(/{sub(/NEW M3 /, "NEW M3 WIGGLE "); done = 1} {print}' \
	  $(TILE_COUPLING_TILE_DEF) > $(TILE_COUPLING_BAD)/unparsed.def
	! cmp -s $(TILE_COUPLING_TILE_DEF) $(TILE_COUPLING_BAD)/unparsed.def
	$(call tile_coupling_bad,unparsed,$(TILE_COUPLING_TOP_DEF),$(TILE_COUPLING_BAD)/unparsed.def,$(TILE_COUPLING_RULES),\
	  .*unparsed\.def:[0-9]+: cannot parse the wiring on M3)
	rm -f $(TILE_COUPLING_BAD)/*.def $(TILE_COUPLING_BAD)/*.rules
