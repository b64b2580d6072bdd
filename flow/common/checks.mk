# SCAN SHIFT AND RESET SIMULATION
# Both run on the final netlist of each level: the tile's routed one, and for the top the routed
# one when it is newer than the placement, else one written from the placement. At the top the
# tile instances run on the tile's routed netlist. Chain lengths come from the stitching logs.
CHECK_TILE_NETLIST := $(TILE_RESULTS)/6_final.v
CHECK_TILE_STITCHING := $(TILE_LOGS)/3_1_place_gp_skip_io.log
CHECK_TOP_STITCHING := $(TOP_FINAL_STITCHING)
CHECK_SRAM_MODELS := tb/models/fakeram_256x64.v tb/models/fakeregfile_128x64.v
CHECK_TILE_RTL := $(TILE_SOURCES) tb/models/ICGx1_ASAP7_75t_L.v
CHECK_TOP_RTL := $(TOP_FINAL_RTL) $(filter-out $(call grade_rtl,rtl/mlsd_pkg.sv rtl/clock_gate.sv),$(TILE_SOURCES)) \
  tb/models/ICGx1_ASAP7_75t_L.v $(CHECK_SRAM_MODELS)
CHECK_SCRIPTS := scripts/scan_shift.py scripts/reset_x.py tb/scan_shift_tb.sv tb/reset_x_tb.sv
SCAN_TILE_BUILD := $(BUILD)/scan_tile$(GRADE_SUFFIX)
SCAN_TOP_BUILD := $(BUILD)/scan_top$(GRADE_SUFFIX)
RESETX_TILE_BUILD := $(BUILD)/resetx_tile$(GRADE_SUFFIX)
RESETX_TOP_BUILD := $(BUILD)/resetx_top$(GRADE_SUFFIX)

# Shell lines that set $netlist to the top's latest netlist: the signed-off one after the ECO,
# else the routed one, else one written from the placement. The top's build folder is only read.
# $(call top_netlist,WORK_DIR)
top_netlist = mkdir -p $(1); \
  if [ -f $(TOP_FINAL_RESULTS)/6_final.v ] && [ $(TOP_FINAL_RESULTS)/6_final.v -nt $(TOP_RESULTS)/3_5_place_dp.odb ]; then \
    netlist=$(TOP_FINAL_RESULTS)/6_final.v; \
  elif [ $(TOP_RESULTS)/6_final.v -nt $(TOP_RESULTS)/3_5_place_dp.odb ]; then netlist=$(TOP_RESULTS)/6_final.v; \
  else netlist=$(1)/pam4_mlsd_placed.v; \
    LAYOUT_ODB=$(TOP_RESULTS)/3_5_place_dp.odb NETLIST=$$netlist PHYSICAL_CELLS="TAPCELL*" \
      $(LAYOUT_SHELL) flow/common/write_netlist.tcl > $$netlist.log 2>&1 || { tail -3 $$netlist.log; exit 1; }; fi; \
  echo "top netlist: $$netlist"

.PHONY: scan-tile scan-top resetx-tile resetx-top scan-bad-inputs resetx-bad-inputs
scan-top resetx-top: THREADS := 4

scan-tile: $(CHECK_TILE_NETLIST) $(CHECK_TILE_STITCHING) $(CHECK_SCRIPTS)
	$(call scan_shift,tile,$(CHECK_TILE_NETLIST),$(SCAN_TILE_BUILD),--kit $(KIT_DIR) \
	  --tile-report $(CHECK_TILE_STITCHING))

scan-top: $(CHECK_TILE_NETLIST) $(CHECK_TILE_STITCHING) $(CHECK_TOP_STITCHING) $(CHECK_SCRIPTS)
	$(call top_netlist,$(SCAN_TOP_BUILD)); \
	  $(call scan_shift,top,$$netlist,$(SCAN_TOP_BUILD),--kit $(KIT_DIR) --tile-netlist $(CHECK_TILE_NETLIST) \
	    --tile-report $(CHECK_TILE_STITCHING) --top-report $(CHECK_TOP_STITCHING) --models $(CHECK_SRAM_MODELS))

resetx-tile: $(CHECK_TILE_NETLIST) $(CHECK_SCRIPTS)
	$(call reset_x,tile,$(CHECK_TILE_NETLIST),$(RESETX_TILE_BUILD),--kit $(KIT_DIR) --rtl $(CHECK_TILE_RTL))

resetx-top: $(CHECK_TILE_NETLIST) $(CHECK_SCRIPTS)
	$(call top_netlist,$(RESETX_TOP_BUILD)); \
	  $(call reset_x,top,$$netlist,$(RESETX_TOP_BUILD),--kit $(KIT_DIR) --tile-netlist $(CHECK_TILE_NETLIST) \
	    --models $(CHECK_SRAM_MODELS) --rtl $(CHECK_TOP_RTL))

# BAD INPUTS
# Tile netlists with one scan input left open, with the scan inputs of two chains exchanged, and
# with the reset of the det_valid flip-flop cut. Each check must fail on them.
SCAN_BAD := $(BUILD)/scan_bad_inputs$(GRADE_SUFFIX)
RESETX_BAD := $(BUILD)/resetx_bad_inputs$(GRADE_SUFFIX)

define scan_bad_input
	python3 scripts/scan_shift.py fault $(1) $(CHECK_TILE_NETLIST) $(SCAN_BAD)/mlsd_tile_$(1).v
	! $(call scan_shift,tile,$(SCAN_BAD)/mlsd_tile_$(1).v,$(SCAN_BAD)/$(1),--kit $(KIT_DIR) \
	  --tile-report $(CHECK_TILE_STITCHING)) > $(SCAN_BAD)/$(1).log
	cat $(SCAN_BAD)/$(1).log
	grep -Eq '^scan_shift: [0-9]+ passed, [1-9][0-9]* failed$$' $(SCAN_BAD)/$(1).log
endef

scan-bad-inputs: $(CHECK_TILE_NETLIST) $(CHECK_TILE_STITCHING) $(CHECK_SCRIPTS)
	rm -rf $(SCAN_BAD)
	$(call scan_bad_input,cut)
	$(call scan_bad_input,swap)

resetx-bad-inputs: $(CHECK_TILE_NETLIST) $(CHECK_SCRIPTS)
	rm -rf $(RESETX_BAD)
	python3 scripts/reset_x.py fault $(CHECK_TILE_NETLIST) $(RESETX_BAD)/mlsd_tile_valid_reset.v
	! $(call reset_x,tile,$(RESETX_BAD)/mlsd_tile_valid_reset.v,$(RESETX_BAD)/valid_reset,--kit $(KIT_DIR)) \
	  > $(RESETX_BAD)/valid_reset.log
	cat $(RESETX_BAD)/valid_reset.log
	grep -Eq '^reset_x: [0-9]+ passed, [1-9][0-9]* failed$$' $(RESETX_BAD)/valid_reset.log

# PARALLEL RUNS
# Signal wires of different nets side by side at minimum spacing on the top's upper layers, where
# the router's noise cures no longer break them up. An analysis with no limit, on any routed DEF.
PARALLEL_BUILD := $(BUILD)/parallel_runs$(GRADE_SUFFIX)
PARALLEL_DEF ?= $(TOP_FINAL_RESULTS)/6_final.def
PARALLEL_MACRO_LEFS ?= $(TOP_MACRO_LEFS)
PARALLEL_LAYERS ?= M6 M7
PARALLEL_MIN_UM ?= 20

# $(call parallel_runs,DEF,REPORT)
parallel_runs = python3 scripts/parallel_runs.py --def $(1) --lefs $(KIT_LEFS) $(PARALLEL_MACRO_LEFS) \
  --layers $(PARALLEL_LAYERS) --min-length $(PARALLEL_MIN_UM) --report $(2)

.PHONY: parallel-runs parallel-runs-bad-inputs
parallel-runs:
	mkdir -p $(PARALLEL_BUILD)
	rm -f $(PARALLEL_BUILD)/parallel_runs.txt
	$(call parallel_runs,$(PARALLEL_DEF),$(PARALLEL_BUILD)/parallel_runs.txt)
	sed -n '/^Pairs by parallel length/,/^$$/p' $(PARALLEL_BUILD)/parallel_runs.txt

# Bad inputs
# A DEF that is not there, and the DEF with every wire of the layers moved to M5. Each must fail.
empty :=
PARALLEL_LAYER_PATTERN = $(subst $(empty) $(empty),|,$(strip $(PARALLEL_LAYERS)))

parallel-runs-bad-inputs:
	mkdir -p $(PARALLEL_BUILD)
	! $(call parallel_runs,$(PARALLEL_BUILD)/missing.def,$(PARALLEL_BUILD)/missing.txt) > $(PARALLEL_BUILD)/missing.log
	grep -E '^parallel_runs: FAIL: cannot read ' $(PARALLEL_BUILD)/missing.log
	sed -E 's/^( +(\+ ROUTED|NEW)) ($(PARALLEL_LAYER_PATTERN)) /\1 M5 /' $(PARALLEL_DEF) > $(PARALLEL_BUILD)/moved.def
	! cmp -s $(PARALLEL_DEF) $(PARALLEL_BUILD)/moved.def
	! $(call parallel_runs,$(PARALLEL_BUILD)/moved.def,$(PARALLEL_BUILD)/moved.txt) > $(PARALLEL_BUILD)/moved.log
	grep -E '^parallel_runs: FAIL: .* holds no signal wire on ' $(PARALLEL_BUILD)/moved.log
	rm -f $(PARALLEL_BUILD)/moved.def
