LANE_CHECKS := $(BUILD)/zdec_lane/checks
LANE_CHAINS := $(BUILD)/zdec_lane/orfs/reports/asap7/zdec_lane/base/scan_chains.txt
TOP_WORK ?= $(BUILD)/zdec
TOP_CHECKS := $(TOP_WORK)/checks
CHECK_CELLS := $(BUILD)/kit/sim/asap7_cells.v
SRAM_MODELS := $(wildcard tb/models/*.v)

include tools/checks_tools.mk

.PHONY: scan-shift-lane scan-shift-lane-broken reset-x-lane reset-x-lane-broken reset-x-top reset-x-top-broken
.PHONY: scan-wire-lane scan-wire-top scan-wire-lane-broken flat-timing-lane flat-timing-lane-broken flat-timing-top

# KIT CELL MODELS
# The kit's behavioural models cover the RVT cells only. LVT and SLVT cells have the same functions, so the
# run-time copy repeats every module under their suffixes.
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
$(CHECK_CELLS): $(wildcard $(CELL_MODEL_DIR)/*.v)
	mkdir -p $(@D)
	cat $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v $(CELL_MODEL_DIR)/empty.v > $@.rvt
	{ cat $@.rvt; for vt in L SL; do sed -E "s/^(module [A-Za-z0-9_]+_ASAP7_75t_)R\b/\1$$vt/" $@.rvt; done; } > $@
	rm $@.rvt

# LANE SCAN SHIFT
SCAN_SHIFT_RUN = python3 tests/scan/run_scan_shift.py --report $(LANE_CHAINS) --cells $(CHECK_CELLS) \
  --macros $(SRAM_MODELS) --simulator "$(SCAN_SHIFT_SIM)"

scan-shift-lane: $(LANE_CHECKS)/placed.v $(CHECK_CELLS)
	$(SCAN_SHIFT_RUN) --netlist $< --work $(LANE_CHECKS)/scan_shift

# The same run on a copy with one chain cut short must fail.
scan-shift-lane-broken: $(LANE_CHECKS)/placed.v $(CHECK_CELLS)
	mkdir -p $(LANE_CHECKS)/scan_shift_broken
	python3 tests/scan/break_chain.py $< $(LANE_CHAINS) $(LANE_CHECKS)/scan_shift_broken/broken.v --chain 3
	$(SCAN_SHIFT_RUN) --netlist $(LANE_CHECKS)/scan_shift_broken/broken.v --work $(LANE_CHECKS)/scan_shift_broken \
	  --expect-fail

# LANE FOUR-STATE RESET
RESET_X_LANE_RUN = python3 tests/reset/run_reset_x.py --testbench tests/reset/reset_x_lane_tb.sv \
  --cells $(CHECK_CELLS) --macros $(SRAM_MODELS) --simulator "$(RESET_X_LANE_SIM)"

# Every view runs even when an earlier one fails, so that one result shows all three.
reset-x-lane: $(CHECK_CELLS) $(BUILD)/zdec_lane/synth/synth.v $(LANE_CHECKS)/placed.v
	status=0; \
	$(RESET_X_LANE_RUN) --design designs/zdec_lane.json --work $(LANE_CHECKS)/reset_x_rtl || status=1; \
	$(RESET_X_LANE_RUN) --netlist $(BUILD)/zdec_lane/synth/synth.v --work $(LANE_CHECKS)/reset_x_synth || status=1; \
	$(RESET_X_LANE_RUN) --netlist $(LANE_CHECKS)/placed.v --work $(LANE_CHECKS)/reset_x_placed || status=1; \
	$(RESET_X_LANE_RUN) --netlist $(LANE_RESULTS)/6_final.v --work $(LANE_CHECKS)/reset_x_final || status=1; \
	exit $$status

# The same run on a copy of the RTL in which the BIST fail bits keep their state in reset must fail on them.
reset-x-lane-broken: $(CHECK_CELLS)
	mkdir -p $(LANE_CHECKS)/reset_x_broken
	python3 tests/reset/break_reset.py rtl/lane/lane_mbist.sv fail $(LANE_CHECKS)/reset_x_broken/lane_mbist.sv
	$(RESET_X_LANE_RUN) --design designs/zdec_lane.json --work $(LANE_CHECKS)/reset_x_broken \
	  --replace rtl/lane/lane_mbist.sv=$(LANE_CHECKS)/reset_x_broken/lane_mbist.sv --expect-unknown "bist_fail[0]"

# TOP FOUR-STATE RESET
RESET_X_TOP_RUN = python3 tests/reset/run_reset_x.py --testbench tests/reset/reset_x_top_tb.sv \
  --cells $(CHECK_CELLS) --macros $(SRAM_MODELS) --simulator "$(RESET_X_TOP_SIM)"

# The netlist runs take the top's synthesized netlist with the placed lane netlist in every lane, and the
# final netlists of both levels. The final netlists are only required to exist.
reset-x-top: $(CHECK_CELLS) $(TOP_WORK)/netlist/synth.v $(LANE_CHECKS)/placed.v
	status=0; \
	$(RESET_X_TOP_RUN) --design designs/zdec.json --work $(TOP_CHECKS)/reset_x_rtl || status=1; \
	$(RESET_X_TOP_RUN) --netlist $(TOP_WORK)/netlist/synth.v $(LANE_CHECKS)/placed.v \
	  --work $(TOP_CHECKS)/reset_x_netlist || status=1; \
	$(RESET_X_TOP_RUN) --netlist $(TOP_RESULTS)/6_final.v $(LANE_RESULTS)/6_final.v \
	  --work $(TOP_CHECKS)/reset_x_final || status=1; \
	exit $$status

# The same run on a copy of the registers in which the read response valid keeps its state in reset must
# fail on it.
reset-x-top-broken: $(CHECK_CELLS)
	mkdir -p $(TOP_CHECKS)/reset_x_broken
	python3 tests/reset/break_reset.py rtl/top/zdec_regs.sv rvalid $(TOP_CHECKS)/reset_x_broken/zdec_regs.sv
	$(RESET_X_TOP_RUN) --design designs/zdec.json --work $(TOP_CHECKS)/reset_x_broken \
	  --replace rtl/top/zdec_regs.sv=$(TOP_CHECKS)/reset_x_broken/zdec_regs.sv --expect-unknown s_axil_rvalid

# LANE SCAN-ONLY WIRE
OWN_CHECKS := $(BUILD)/owncheck
SCAN_WIRE = openroad -python -exit scripts/scan_wire.py

scan-wire-lane: $(LANE_FINAL)/zdec_lane.def
	mkdir -p $(OWN_CHECKS)/scan_wire_lane
	$(SCAN_WIRE) --def $< --nets $(OWN_CHECKS)/scan_wire_lane/nets.tsv

# TOP SCAN-ONLY WIRE
# The lanes are blocks here, so their scan pins count as the top's scan loads and their own wire is not read.
scan-wire-top: $(TOP_FINAL)/zdec.def
	mkdir -p $(OWN_CHECKS)/scan_wire_top
	$(SCAN_WIRE) --def $< --lef $(LANE_VIEWS)/zdec_lane.lef --nets $(OWN_CHECKS)/scan_wire_top/nets.tsv

# A copy with 2,000 um of fake wire on scan_in[0] must read exactly that much more scan wire, and fail at a
# limit between the two shares that the good layout meets. The limit is taken from the good run, so the
# case holds whether or not the good layout meets the real target.
SCAN_WIRE_BROKEN := $(OWN_CHECKS)/scan_wire_broken
scan_wire_um = $$(sed -n 's/^[A-Z]* scan-only wire: \([0-9.]*\) um.*/\1/p' $(1))
scan_wire_pct = $$(sed -n 's/^[A-Z]* scan-only wire: .* um, \([0-9.]*\)% .*/\1/p' $(1))

scan-wire-lane-broken: $(LANE_FINAL)/zdec_lane.def
	mkdir -p $(SCAN_WIRE_BROKEN)
	python3 tests/cases/scan_wire/make_bad_def.py $< $(SCAN_WIRE_BROKEN)/bad.def --net "scan_in[0]" --length-um 2000
	$(SCAN_WIRE) --def $< > $(SCAN_WIRE_BROKEN)/good.log 2>&1 || true
	limit=$$(awk "BEGIN { print $(call scan_wire_pct,$(SCAN_WIRE_BROKEN)/good.log) + 0.25 }"); \
	$(SCAN_WIRE) --def $< --limit $$limit > $(SCAN_WIRE_BROKEN)/good_at_limit.log 2>&1 || { echo "good layout fails at $$limit%"; exit 1; }; \
	! $(SCAN_WIRE) --def $(SCAN_WIRE_BROKEN)/bad.def --limit $$limit > $(SCAN_WIRE_BROKEN)/bad.log 2>&1 || { echo "bad layout passes at $$limit%"; exit 1; }; \
	grep "^[A-Z]* scan-only wire" $(SCAN_WIRE_BROKEN)/good_at_limit.log $(SCAN_WIRE_BROKEN)/bad.log; \
	awk "BEGIN { added = $(call scan_wire_um,$(SCAN_WIRE_BROKEN)/bad.log) - $(call scan_wire_um,$(SCAN_WIRE_BROKEN)/good.log); \
	  print \"added scan wire read:\", added, \"um\"; exit !(added > 1999.9 && added < 2000.1) }"

# SLVT SHARE
# Each level's final DEF; the case in tests/cases/vt_share holds half its logic cells in SLVT and must fail.
.PHONY: vt-share vt-share-broken
vt-share: $(LANE_FINAL)/zdec_lane.def $(TOP_FINAL)/zdec.def
	status=0; \
	python3 scripts/vt_share.py --def $(LANE_FINAL)/zdec_lane.def || status=1; \
	python3 scripts/vt_share.py --def $(TOP_FINAL)/zdec.def || status=1; \
	exit $$status

vt-share-broken:
	! python3 scripts/vt_share.py --def tests/cases/vt_share/bad.def

# FLAT TIMING
# One session per corner and mode. Each level's final netlist and parasitics come from its sign-off run, and
# the lane's SPEF is read under every lane instance of the top.
LANE_SIGNOFF := $(BUILD)/signoff/zdec_lane
TOP_SIGNOFF := $(BUILD)/signoff/zdec
FLAT_LANE_MODES ?= func shift capture bist
FLAT_TOP_MODES ?= func shift capture bist tap
FLAT_CORNERS := SS FF
FLAT_TIMING = sta -no_splash -threads 2 -exit scripts/flat_timing.tcl
flat_libs = $(filter-out %_250407.lib,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,RVT LVT SLVT,\
  $(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib)))) \
  $(addprefix $(KIT_LIB)/,fakeram_256x128.lib fakeram_256x64.lib fakeram7_256x32.lib)

# corner, netlist, SPEF, SDC, report folder
flat_lane_run = mkdir -p $(strip $(5)) && FLAT_TOP=zdec_lane FLAT_BLOCK=zdec_lane FLAT_CORNER=$(strip $(1)) \
  FLAT_LIBS="$(call flat_libs,$(strip $(1)))" FLAT_NETLISTS="$(strip $(2))" FLAT_BLOCK_SPEF=$(strip $(3)) \
  FLAT_SDC=$(strip $(4)) FLAT_REPORTS=$(strip $(5)) $(FLAT_TIMING) > $(strip $(5))/run.log 2>&1

# corner, SDC, report folder
flat_top_run = mkdir -p $(strip $(3)) && FLAT_TOP=zdec FLAT_BLOCK=zdec_lane FLAT_CORNER=$(strip $(1)) \
  FLAT_LIBS="$(call flat_libs,$(strip $(1)))" FLAT_NETLISTS="$(TOP_SIGNOFF)/layout/final.v $(LANE_SIGNOFF)/layout/final.v" \
  FLAT_TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$(strip $(1)).spef FLAT_BLOCK_SPEF=$(LANE_SIGNOFF)/parasitics/$(strip $(1)).spef \
  FLAT_SDC=$(strip $(2)) FLAT_REPORTS=$(strip $(3)) $(FLAT_TIMING) > $(strip $(3))/run.log 2>&1

LANE_FLAT_INPUTS = $(LANE_SIGNOFF)/layout/final.v $(foreach corner,$(FLAT_CORNERS),$(LANE_SIGNOFF)/parasitics/$(corner).spef)
TOP_FLAT_INPUTS = $(TOP_SIGNOFF)/layout/final.v $(foreach corner,$(FLAT_CORNERS),$(TOP_SIGNOFF)/parasitics/$(corner).spef)
need_files = missing=""; for file in $(2); do test -f $$file || missing="$$missing $$file"; done; \
  if [ -n "$$missing" ]; then echo "$(1): no final netlist or parasitics yet (missing$$missing)"; exit 1; fi

flat-timing-lane: $(KIT_LIB)/.done
	@$(call need_files,$@,$(LANE_FLAT_INPUTS))
	status=0; \
	$(foreach mode,$(FLAT_LANE_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_lane_run,$(corner),$(LANE_SIGNOFF)/layout/final.v,$(LANE_SIGNOFF)/parasitics/$(corner).spef,\
	    constraints/zdec_lane/$(mode).sdc,$(OWN_CHECKS)/flat_timing_lane/$(mode)_$(corner)) || status=1; \
	  grep "^flat timing: [a-z]* worst\|^PASS\|^FAIL" $(OWN_CHECKS)/flat_timing_lane/$(mode)_$(corner)/run.log;)) \
	exit $$status

# Three bad inputs must each fail for their own reason: a SPEF without one net, the synthesized netlist
# under the routed SPEF, and a SPEF that does not exist.
FLAT_BROKEN := $(OWN_CHECKS)/flat_timing_broken
flat-timing-lane-broken: $(KIT_LIB)/.done
	@$(call need_files,$@,$(LANE_FLAT_INPUTS) $(BUILD)/zdec_lane/synth/synth.v)
	mkdir -p $(FLAT_BROKEN)
	python3 tests/cases/flat_timing/make_bad_spef.py $(LANE_SIGNOFF)/parasitics/SS.spef $(FLAT_BROKEN)/dropped.spef
	! ( $(call flat_lane_run,SS,$(LANE_SIGNOFF)/layout/final.v,$(FLAT_BROKEN)/dropped.spef,constraints/zdec_lane/func.sdc,$(FLAT_BROKEN)/dropped) )
	grep "^FAIL.*1 drivers with loads lack parasitics" $(FLAT_BROKEN)/dropped/run.log
	! ( $(call flat_lane_run,SS,$(BUILD)/zdec_lane/synth/synth.v,$(LANE_SIGNOFF)/parasitics/SS.spef,constraints/zdec_lane/func.sdc,$(FLAT_BROKEN)/netlist) )
	grep "^FAIL.*warnings" $(FLAT_BROKEN)/netlist/run.log
	! ( $(call flat_lane_run,SS,$(LANE_SIGNOFF)/layout/final.v,$(FLAT_BROKEN)/none.spef,constraints/zdec_lane/func.sdc,$(FLAT_BROKEN)/missing) )
	grep "^FAIL.*no file" $(FLAT_BROKEN)/missing/run.log

flat-timing-top: $(KIT_LIB)/.done
	@$(call need_files,$@,$(TOP_FLAT_INPUTS) $(LANE_FLAT_INPUTS))
	status=0; \
	$(foreach mode,$(FLAT_TOP_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_top_run,$(corner),constraints/zdec/$(mode).sdc,$(OWN_CHECKS)/flat_timing_top/$(mode)_$(corner)) || status=1; \
	  grep "^flat timing: [a-z]* worst\|^PASS\|^FAIL" $(OWN_CHECKS)/flat_timing_top/$(mode)_$(corner)/run.log;)) \
	exit $$status

# COUPLED TIMING
# Each level is extracted again with the other level's routed signal wires added as unconnected nets: the
# top with every lane's wires under its instances, and each lane instance with the top's wires over it.
# Coupling to the added nets is folded into grounded capacitance on the real nets, and a baseline is
# extracted from the same layouts in the same way without them, so that the difference is the coupling
# alone. Both are timed flat in every top mode at SS and FF, and the lane alone in its modes with the coupled
# SPEF of the instance that gains the most capacitance. The layouts are read from the flow's results unless
# named.
COUPLED ?= $(OWN_CHECKS)/coupled_timing
COUPLED_TOP_LAYOUT ?= $(TOP_RESULTS)
COUPLED_LANE_LAYOUT ?= $(LANE_RESULTS)
COUPLED_LANE_LEF ?= $(LANE_VIEWS)/zdec_lane.lef
COUPLED_TOP_MODES ?= $(FLAT_TOP_MODES)
COUPLED_LANE_MODES ?= $(FLAT_LANE_MODES)
COUPLED_CORNERS ?= $(FLAT_CORNERS)
COUPLED_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
COUPLED_LEFS := $(addprefix --lef $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x128.lef fakeram_256x64.lef fakeram7_256x32.lef)
COUPLED_WIRES = openroad -python -exit scripts/coupled_wires.py $(COUPLED_LEFS)
COUPLED_EXTRACT = openroad -python -exit scripts/coupled_extract.py $(COUPLED_LEFS) --rules $(COUPLED_RULES)
COUPLED_SPEF = python3 scripts/coupled_spef.py
COUPLED_TIMING = sta -no_splash -threads 4 -exit scripts/flat_timing.tcl
.PHONY: coupled-timing-top coupled-timing-top-broken

$(COUPLED)/lane_wires.txt: $(COUPLED_LANE_LAYOUT)/6_final.def
	mkdir -p $(@D)
	$(COUPLED_WIRES) --def $< --wires $@ > $(@D)/lane_wires.log 2>&1 || { tail -5 $(@D)/lane_wires.log; rm -f $@; exit 1; }
	grep "^coupled wires" $(@D)/lane_wires.log

$(COUPLED)/top_wires.txt: $(COUPLED_TOP_LAYOUT)/6_final.def $(COUPLED_LANE_LEF)
	mkdir -p $(@D)
	$(COUPLED_WIRES) --lef $(COUPLED_LANE_LEF) --def $< --wires $@ > $(@D)/top_wires.log 2>&1 || { tail -5 $(@D)/top_wires.log; rm -f $@; exit 1; }
	grep "^coupled wires" $(@D)/top_wires.log

# level log, extraction arguments, SPEF
coupled_extract = $(COUPLED_EXTRACT) $(2) --spef $(3) > $(COUPLED)/$(1).log 2>&1 || { tail -5 $(COUPLED)/$(1).log; exit 1; }; \
  grep "^coupled extract: added\|RCX-0045" $(COUPLED)/$(1).log

$(COUPLED)/top_base.spef: $(COUPLED_TOP_LAYOUT)/6_final.def $(COUPLED_LANE_LEF)
	mkdir -p $(@D)
	$(call coupled_extract,top_base,--lef $(COUPLED_LANE_LEF) --def $<,$@)

$(COUPLED)/lane_base.spef: $(COUPLED_LANE_LAYOUT)/6_final.def
	mkdir -p $(@D)
	$(call coupled_extract,lane_base,--def $<,$@)

# The unfolded top SPEF holds every lane net six times (about 0.7 GB) and is removed once folded.
$(COUPLED)/top_coupled.spef: $(COUPLED_TOP_LAYOUT)/6_final.def $(COUPLED)/lane_wires.txt $(COUPLED)/top_base.spef
	$(call coupled_extract,top_coupled,--lef $(COUPLED_LANE_LEF) --def $< --lane-wires $(COUPLED)/lane_wires.txt,$(COUPLED)/top_unfolded.spef)
	$(COUPLED_SPEF) fold $(COUPLED)/top_unfolded.spef $@.part && mv $@.part $@
	rm $(COUPLED)/top_unfolded.spef
	$(COUPLED_SPEF) compare $(COUPLED)/top_base.spef $@ --report $(COUPLED)/top_nets.tsv --label top

# One coupled SPEF for each lane instance, by its place in the top's instance list. instance_spefs.txt
# pairs each instance's path in the netlist with its SPEF, and worst_lane.txt names the instance that gains
# the most capacitance.
$(COUPLED)/instance_spefs.txt: $(COUPLED_LANE_LAYOUT)/6_final.def $(COUPLED)/top_wires.txt $(COUPLED)/lane_base.spef
	rm -f $@ $(COUPLED)/worst_lane.txt
	index=0; pairs=""; worst=""; most=-1; \
	for instance in $$(awk '$$1 == "instance" && $$3 == "zdec_lane" {print $$2}' $(COUPLED)/top_wires.txt); do \
	  spef=$(COUPLED)/lane_coupled_$$index.spef; \
	  $(call coupled_extract,lane_coupled_$$index,--def $< --top-wires $(COUPLED)/top_wires.txt --instance "$$instance",$(COUPLED)/lane_unfolded.spef); \
	  $(COUPLED_SPEF) fold $(COUPLED)/lane_unfolded.spef $$spef || exit 1; \
	  $(COUPLED_SPEF) compare $(COUPLED)/lane_base.spef $$spef --report $(COUPLED)/lane_nets_$$index.tsv --label "$$instance" || exit 1; \
	  added=$$(awk -F'\t' 'NR > 1 && $$4 > 0 {sum += $$4} END {printf "%.3f", sum}' $(COUPLED)/lane_nets_$$index.tsv); \
	  if awk "BEGIN {exit !($$added > $$most)}"; then most=$$added; worst="$$index $$(echo $$instance | tr -d '\\') $$spef $$added"; fi; \
	  pairs="$$pairs $$(echo $$instance | tr -d '\\') $$spef"; \
	  index=$$((index + 1)); \
	done; \
	rm -f $(COUPLED)/lane_unfolded.spef; \
	test $$index -gt 0 || { echo "no lane instance in $(COUPLED)/top_wires.txt"; exit 1; }; \
	echo "$$worst" > $(COUPLED)/worst_lane.txt; \
	echo "$$pairs" > $@
	echo "worst lane (index, path, SPEF, fF gained):" $$(cat $(COUPLED)/worst_lane.txt)

COUPLED_INPUTS = $(COUPLED)/top_base.spef $(COUPLED)/top_coupled.spef $(COUPLED)/lane_base.spef $(COUPLED)/instance_spefs.txt

# corner, SDC, top SPEF, lane SPEF (empty when each instance has its own), pairs of instance and SPEF,
# report folder
coupled_top_run = mkdir -p $(strip $(6)) && FLAT_TOP=zdec FLAT_BLOCK=zdec_lane FLAT_CORNER=$(strip $(1)) \
  FLAT_LIBS="$(call flat_libs,$(strip $(1)))" FLAT_NETLISTS="$(COUPLED_TOP_LAYOUT)/6_final.v $(COUPLED_LANE_LAYOUT)/6_final.v" \
  FLAT_TOP_SPEF=$(strip $(3)) FLAT_BLOCK_SPEF=$(strip $(4)) FLAT_INSTANCE_SPEFS="$(strip $(5))" \
  FLAT_SDC=$(strip $(2)) FLAT_REPORTS=$(strip $(6)) $(COUPLED_TIMING) > $(strip $(6))/run.log 2>&1
coupled_result = grep "^flat timing: [a-z]* worst\|^PASS\|^FAIL" $(1)/run.log | sed "s|^|$(notdir $(1)) $(2): |"

# Every session runs even when an earlier one fails, so that one result shows the whole table.
coupled-timing-top: $(KIT_LIB)/.done $(COUPLED_INPUTS)
	status=0; \
	$(foreach mode,$(COUPLED_TOP_MODES),$(foreach corner,$(COUPLED_CORNERS),\
	  $(call coupled_top_run,$(corner),constraints/zdec/$(mode).sdc,$(COUPLED)/top_base.spef,$(COUPLED)/lane_base.spef,,\
	    $(COUPLED)/timing/top/baseline/$(mode)_$(corner)) || status=1; \
	  $(call coupled_result,$(COUPLED)/timing/top/baseline/$(mode)_$(corner),baseline); \
	  $(call coupled_top_run,$(corner),constraints/zdec/$(mode).sdc,$(COUPLED)/top_coupled.spef,,$$(cat $(COUPLED)/instance_spefs.txt),\
	    $(COUPLED)/timing/top/coupled/$(mode)_$(corner)) || status=1; \
	  $(call coupled_result,$(COUPLED)/timing/top/coupled/$(mode)_$(corner),coupled);)) \
	worst=$$(awk '{print $$3}' $(COUPLED)/worst_lane.txt); \
	$(foreach mode,$(COUPLED_LANE_MODES),$(foreach corner,$(COUPLED_CORNERS),\
	  $(call flat_lane_run,$(corner),$(COUPLED_LANE_LAYOUT)/6_final.v,$(COUPLED)/lane_base.spef,constraints/zdec_lane/$(mode).sdc,\
	    $(COUPLED)/timing/lane/baseline/$(mode)_$(corner)) || status=1; \
	  $(call coupled_result,$(COUPLED)/timing/lane/baseline/$(mode)_$(corner),baseline); \
	  $(call flat_lane_run,$(corner),$(COUPLED_LANE_LAYOUT)/6_final.v,$$worst,constraints/zdec_lane/$(mode).sdc,\
	    $(COUPLED)/timing/lane/coupled/$(mode)_$(corner)) || status=1; \
	  $(call coupled_result,$(COUPLED)/timing/lane/coupled/$(mode)_$(corner),coupled);)) \
	python3 scripts/coupled_table.py --timing $(COUPLED)/timing --top-modes "$(COUPLED_TOP_MODES)" \
	  --lane-modes "$(COUPLED_LANE_MODES)" --corners "$(COUPLED_CORNERS)" --table $(COUPLED)/table.txt || status=1; \
	exit $$status

# A SPEF with a coupling capacitor to an added net under one of the two nets only must not fold, nor a SPEF
# without added nets, and flat timing must fail with one instance's coupled SPEF short of one net.
COUPLED_BROKEN := $(COUPLED)/broken
coupled-timing-top-broken: $(KIT_LIB)/.done $(COUPLED_INPUTS)
	mkdir -p $(COUPLED_BROKEN)
	! $(COUPLED_SPEF) fold tests/cases/coupled_timing/one_sided.spef $(COUPLED_BROKEN)/one_sided.spef > $(COUPLED_BROKEN)/one_sided.log 2>&1
	grep "0 pF under added nets" $(COUPLED_BROKEN)/one_sided.log
	! $(COUPLED_SPEF) fold $(COUPLED)/lane_base.spef $(COUPLED_BROKEN)/base.spef > $(COUPLED_BROKEN)/base.log 2>&1
	grep "holds no net named" $(COUPLED_BROKEN)/base.log
	index=$$(awk '{print $$1}' $(COUPLED)/worst_lane.txt); \
	python3 tests/cases/flat_timing/make_bad_spef.py $(COUPLED)/lane_coupled_$$index.spef $(COUPLED_BROKEN)/dropped.spef || exit 1; \
	pairs=$$(sed "s|$(COUPLED)/lane_coupled_$$index.spef|$(COUPLED_BROKEN)/dropped.spef|" $(COUPLED)/instance_spefs.txt); \
	case "$$pairs" in *dropped.spef*) ;; *) echo "no instance takes the broken SPEF"; exit 1;; esac; \
	! ( $(call coupled_top_run,SS,constraints/zdec/func.sdc,$(COUPLED)/top_coupled.spef,,$$pairs,$(COUPLED_BROKEN)/dropped) )
	grep "^FAIL.*1 drivers with loads lack parasitics" $(COUPLED_BROKEN)/dropped/run.log

# METAL SPACE
# The sign-off deck checks a large die in windows and leaves out gaps that touch a short edge. These runs
# read every shape of the final GDS for M1 to M3 gaps under 18 nm, which no rule of the kit allows.
METAL_SPACE = python3 scripts/check_metal_space.py --threads 8
.PHONY: metal-space-lane metal-space-top metal-space-broken

metal-space-lane: $(LANE_FINAL)/zdec_lane.gds
	mkdir -p $(OWN_CHECKS)/metal_space
	$(METAL_SPACE) $< --report $(OWN_CHECKS)/metal_space/lane.rpt

metal-space-top: $(TOP_FINAL)/zdec.gds
	mkdir -p $(OWN_CHECKS)/metal_space
	$(METAL_SPACE) $< --report $(OWN_CHECKS)/metal_space/top.rpt

# A GDS with one 15 nm gap at a short stub on each layer and one legal 18 nm pair must fail with exactly
# the three gaps.
metal-space-broken:
	mkdir -p $(OWN_CHECKS)/metal_space
	python3 tests/cases/metal_space/make_bad_gds.py $(OWN_CHECKS)/metal_space/bad.gds
	! $(METAL_SPACE) $(OWN_CHECKS)/metal_space/bad.gds --report $(OWN_CHECKS)/metal_space/bad.rpt || \
	  { echo "metal space passed a bad layout"; exit 1; }
	for layer in M1 M2 M3; do \
	  grep -q "^$$layer 1 gaps" $(OWN_CHECKS)/metal_space/bad.rpt || { echo "metal space: $$layer gap not found once"; exit 1; }; \
	done
