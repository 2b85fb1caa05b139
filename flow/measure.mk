# MEASUREMENTS ON THE FINISHED LAYOUTS
# Sign-off times each level alone. These targets time the chip flat across
# both levels and hold the layouts to the plan's own targets.
include tools/measure.mk

MEASURE_DIR := $(B)/measure
MEASURE_THREADS := 4
MEASURE_KEEP_GOING ?= 0
MEASURE_TOP := sosnar_attn
MEASURE_CORNERS := SS FF
MEASURE_MODES := func shift
MEASURE_SDC_func := constraints/sosnar_attn/func.sdc
MEASURE_SDC_shift := constraints/sosnar_attn/shift_held.sdc constraints/sosnar_attn/shift.sdc
MEASURE_INSTANCES := u_tile0 u_tile1 u_tile2 u_tile3 u_norm
$(foreach instance,u_tile0 u_tile1 u_tile2 u_tile3,$(eval MEASURE_LEVEL_$(instance) := attn_tile))
MEASURE_LEVEL_u_norm := attn_norm
MEASURE_SRAM_COUNT := 12
measure_keep_going = $(if $(filter 1,$(MEASURE_KEEP_GOING)),--keep-going)

# CLOCK BUDGETS AND LIMITS (ps)
MEASURE_CLOCK_TARGETS := --port-budget 200 --port-spread-budget 20 --partition-budget 240 --spread-budget 60 \
  --top-budget 500 --insertion-budget 530 --insertion-limit 600 --skew-budget 80 --skew-limit 100

# The final netlists and extracted wires are those of each level's sign-off
# run, so flat timing sees exactly what sign-off timed. MEASURE_SIGNOFF_DIR
# points the measurements at another run's outputs.
MEASURE_SIGNOFF_DIR ?= build/signoff
measure_netlist = $(MEASURE_SIGNOFF_DIR)/$(call signoff_name,$(1))/layout/final.v
measure_spef = $(MEASURE_SIGNOFF_DIR)/$(call signoff_name,$(1))/parasitics/$(2).spef
measure_partition_spefs = $(foreach instance,$(MEASURE_INSTANCES),$(instance) $(call measure_spef,$(MEASURE_LEVEL_$(instance)),$(1)))
MEASURE_NETLISTS := $(call measure_netlist,$(MEASURE_TOP)) $(call measure_netlist,attn_tile) $(call measure_netlist,attn_norm)
MEASURE_SRAM_MASTERS := $(basename $(notdir $(FLOW_SRAM_LIBS)))

# $(call measure_inputs_present,TARGET,FILES)
measure_inputs_present = for file in $(2); do \
  if [ ! -s $$file ]; then echo "$(1): input $$file is missing; run the level's sign-off first"; exit 1; fi; done

# FLAT TIMING
# One session for each mode and corner.
# $(call measure_flat,MODE,CORNER)
define measure_flat
$(MEASURE_DIR)/flat/$(1)_$(2)/timing.txt: FLOW_THREADS = $(MEASURE_THREADS)
$(MEASURE_DIR)/flat/$(1)_$(2)/timing.txt: FORCE
	@$$(call measure_inputs_present,flat-timing $(1) $(2),$(MEASURE_NETLISTS) $(MEASURE_SDC_$(1)) \
	  $(call measure_spef,$(MEASURE_TOP),$(2)) $(call measure_spef,attn_tile,$(2)) $(call measure_spef,attn_norm,$(2)))
	@echo "flat timing: $(1) at $(2) -> $$(@D)"
	@rm -f $$@ && mkdir -p $$(@D)
	@MEASURE_LEFS='$(FLOW_CELL_LEFS) $(FLOW_SRAM_LEFS)' \
	  MEASURE_LIBS='$(call flow_corner_libs,$(2)) $(FLOW_SRAM_LIBS)' \
	  MEASURE_TYPICAL_CELLS='$(MEASURE_SRAM_MASTERS)' MEASURE_TOP=$(MEASURE_TOP) \
	  MEASURE_NETLISTS='$(MEASURE_NETLISTS)' MEASURE_SPEF=$(call measure_spef,$(MEASURE_TOP),$(2)) \
	  MEASURE_PARTITION_SPEFS='$(call measure_partition_spefs,$(2))' MEASURE_SDC='$(MEASURE_SDC_$(1))' \
	  MEASURE_CORNER=$(2) MEASURE_MODE=$(1) MEASURE_OUT=$$(@D) MEASURE_THREADS=$(MEASURE_THREADS) \
	  $$(PNR_RUN) flow/flat_timing.tcl > $$(@D)/flat_timing.log 2>&1 \
	  || { tail -n 20 $$(@D)/flat_timing.log; echo "flat timing $(1) $(2) failed, see $$(@D)/flat_timing.log"; exit 1; }
	@$$(call pnr_log_check,$$(@D)/flat_timing.log)
	@$$(call pnr_measure_log_check,$$(@D)/flat_timing.log)
	@test -s $$@ || { echo "flat timing $(1) $(2) wrote no $$@"; exit 1; }
endef

$(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CORNERS),$(eval $(call measure_flat,$(mode),$(corner)))))

MEASURE_FLAT_REPORTS := $(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CORNERS),$(MEASURE_DIR)/flat/$(mode)_$(corner)/timing.txt))

.PHONY: flat-timing
flat-timing: $(MEASURE_FLAT_REPORTS)
	$(FLOW_PYTHON) flow/measure_timing.py $^ --out $(MEASURE_DIR)/flat_timing.txt --partitions $(MEASURE_INSTANCES) \
	  --srams $(MEASURE_SRAM_COUNT) $(MEASURE_CLOCK_TARGETS) $(measure_keep_going)

# CLOCK TABLE
# The arrival at every partition clock port and SRAM clock pin in func at
# SS and FF, set against the plan's budgets. make clock-table writes the
# committed copy under runs/, named after the flat run in CLOCK_TABLE_RUN.
CLOCK_TABLE_RUN ?= unnamed
CLOCK_TABLE_REPORTS := $(MEASURE_DIR)/flat/func_SS/timing.txt $(MEASURE_DIR)/flat/func_FF/timing.txt

# $(call clock_table,OUTPUT,RUN)
clock_table = $(FLOW_PYTHON) flow/measure_timing.py $(CLOCK_TABLE_REPORTS) --clock-table $(1) --run $(2) \
  --partitions $(MEASURE_INSTANCES) --srams $(MEASURE_SRAM_COUNT) $(MEASURE_CLOCK_TARGETS) $(measure_keep_going)

.PHONY: clock-table
clock-table: $(CLOCK_TABLE_REPORTS)
	$(call clock_table,runs/clock-table$(GRADE_SUFFIX).rst,$(CLOCK_TABLE_RUN))

# CLOCK SLEW
# The slew at every pin of every clock network, flat, against the clock
# path limit of the loaded constraints. One session for each mode and corner.
# $(call measure_clock_slew,MODE,CORNER)
define measure_clock_slew
$(MEASURE_DIR)/clock_slew/$(1)_$(2)/slew.txt: FLOW_THREADS = $(MEASURE_THREADS)
$(MEASURE_DIR)/clock_slew/$(1)_$(2)/slew.txt: FORCE
	@$$(call measure_inputs_present,clock-slew $(1) $(2),$(MEASURE_NETLISTS) $(MEASURE_SDC_$(1)) \
	  $(call measure_spef,$(MEASURE_TOP),$(2)) $(call measure_spef,attn_tile,$(2)) $(call measure_spef,attn_norm,$(2)))
	@echo "clock slew: $(1) at $(2) -> $$(@D)"
	@rm -f $$@ && mkdir -p $$(@D)
	@MEASURE_LEFS='$(FLOW_CELL_LEFS) $(FLOW_SRAM_LEFS)' \
	  MEASURE_LIBS='$(call flow_corner_libs,$(2)) $(FLOW_SRAM_LIBS)' \
	  MEASURE_SRAM_MASTERS='$(MEASURE_SRAM_MASTERS)' MEASURE_TOP=$(MEASURE_TOP) \
	  MEASURE_NETLISTS='$(MEASURE_NETLISTS)' MEASURE_SPEF=$(call measure_spef,$(MEASURE_TOP),$(2)) \
	  MEASURE_PARTITION_SPEFS='$(call measure_partition_spefs,$(2))' MEASURE_SDC='$(MEASURE_SDC_$(1))' \
	  MEASURE_CORNER=$(2) MEASURE_MODE=$(1) MEASURE_OUT=$$(@D) MEASURE_THREADS=$(MEASURE_THREADS) \
	  $$(PNR_RUN) flow/clock_slew.tcl > $$(@D)/clock_slew.log 2>&1 \
	  || { tail -n 20 $$(@D)/clock_slew.log; echo "clock slew $(1) $(2) failed, see $$(@D)/clock_slew.log"; exit 1; }
	@$$(call pnr_log_check,$$(@D)/clock_slew.log)
	@$$(call pnr_measure_log_check,$$(@D)/clock_slew.log)
	@test -s $$@ || { echo "clock slew $(1) $(2) wrote no $$@"; exit 1; }
endef

$(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CORNERS),$(eval $(call measure_clock_slew,$(mode),$(corner)))))

MEASURE_SLEW_REPORTS := $(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CORNERS),$(MEASURE_DIR)/clock_slew/$(mode)_$(corner)/slew.txt))

.PHONY: clock-slew
clock-slew: $(MEASURE_SLEW_REPORTS)
	$(FLOW_PYTHON) flow/clock_slew.py $^ --out $(MEASURE_DIR)/clock_slew.txt --partitions $(MEASURE_INSTANCES) \
	  --srams $(MEASURE_SRAM_COUNT) $(measure_keep_going)

# LAYOUT TARGETS
# Hold-buffer area and SLVT share at every level, utilization, and the
# channels and keep-out at the top, from the final DEFs.
MEASURE_LEVEL_LEFS_attn_tile := $(FLOW_LEFS_attn_tile)
MEASURE_LEVEL_LEFS_attn_norm := $(FLOW_LEFS_attn_norm)
MEASURE_LEVEL_LEFS_sosnar_attn := $(FLOW_LEFS_sosnar_attn)
MEASURE_LAYOUT_TARGETS := --hold-share-limit 8 --slvt-share-limit 28 --channel-limit 12

.PHONY: measure-layout
measure-layout:
	@$(call measure_inputs_present,measure-layout,$(foreach level,$(FLOW_LEVELS),$(call final_file,$(level),DEF) \
	  $(B)/$(level)/floorplan/plan.json) $(sort $(foreach level,$(FLOW_LEVELS),$(MEASURE_LEVEL_LEFS_$(level)))))
	$(FLOW_PYTHON) flow/measure_layout.py --out $(MEASURE_DIR)/layout.txt --top $(MEASURE_TOP) \
	  --settings flow/settings/$(MEASURE_TOP).toml $(MEASURE_LAYOUT_TARGETS) $(measure_keep_going) \
	  $(foreach level,$(FLOW_LEVELS),--level $(level) $(call final_file,$(level),DEF) $(B)/$(level)/floorplan/plan.json \
	    '$(MEASURE_LEVEL_LEFS_$(level))')

# RENAMED HOLD CELLS
# The top's final DEF with every delay cell that hold repair named given
# another name must give the same hold cells, area and share.
MEASURE_RENAMED_DIR := $(MEASURE_DIR)/hold_renamed
measure_layout_levels = $(foreach level,$(FLOW_LEVELS),--level $(level) $(if $(filter $(MEASURE_TOP),$(level)),$(1),$(call final_file,$(level),DEF)) \
  $(B)/$(level)/floorplan/plan.json '$(MEASURE_LEVEL_LEFS_$(level))')

.PHONY: measure-hold-renamed
measure-hold-renamed: measure-layout
	python3 tests/rename_hold.py $(call final_file,$(MEASURE_TOP),DEF) $(MEASURE_RENAMED_DIR)/renamed.def
	$(FLOW_PYTHON) flow/measure_layout.py --out $(MEASURE_RENAMED_DIR)/layout.txt --top $(MEASURE_TOP) \
	  --settings flow/settings/$(MEASURE_TOP).toml $(MEASURE_LAYOUT_TARGETS) --keep-going \
	  $(call measure_layout_levels,$(MEASURE_RENAMED_DIR)/renamed.def) > /dev/null
	@grep '^$(MEASURE_TOP) ' $(MEASURE_DIR)/layout.txt | awk '{print $$4, $$5, $$6}' > $(MEASURE_RENAMED_DIR)/original.txt
	@grep '^$(MEASURE_TOP) ' $(MEASURE_RENAMED_DIR)/layout.txt | awk '{print $$4, $$5, $$6}' > $(MEASURE_RENAMED_DIR)/renamed.txt
	@if ! cmp -s $(MEASURE_RENAMED_DIR)/original.txt $(MEASURE_RENAMED_DIR)/renamed.txt; then \
	  echo "measure-hold-renamed: hold cells, area, share $$(cat $(MEASURE_RENAMED_DIR)/original.txt) as built," \
	    "$$(cat $(MEASURE_RENAMED_DIR)/renamed.txt) renamed"; exit 1; fi
	@echo "measure-hold-renamed: $$(cat $(MEASURE_RENAMED_DIR)/renamed.txt) (cells, area, share) with the hold cells renamed, as built"

.PHONY: measure
measure: flat-timing measure-layout measure-hold-renamed spare-trial

# POWER BREAKDOWN
# Sign-off's power of each level on the workload, summed by unit, register
# group, clock gate and SRAM, from the level's sign-off run.
MEASURE_POWER_DIR := $(MEASURE_DIR)/power
MEASURE_POWER_REPORTS = $(foreach level,$(LEVELS),$(MEASURE_POWER_DIR)/$(call signoff_name,$(level)).rst)

.PHONY: power-breakdown
power-breakdown:
	@$(MAKE) --no-print-directory $(MEASURE_POWER_REPORTS)

$(MEASURE_POWER_DIR)/%.rst: FORCE
	@mkdir -p $(@D)
	$(FLOW_PYTHON) flow/power_breakdown.py --report $(MEASURE_SIGNOFF_DIR)/$* \
	  --netlist $(MEASURE_SIGNOFF_DIR)/$*/layout/final.v --top $(patsubst %$(GRADE_SUFFIX),%,$*) \
	  --title "$*" --out $@

# HOLD GROUPS
# The top's hold slack at the tree stage before the tree's own repair (or
# as the route stage's repair saw it, with HOLD_GROUPS_STAGE=route), grouped
# by source and sink, with each group's hold cells at every later stage.
# HOLD_GROUPS_RUN names the run in the tables.
HOLD_GROUPS_STAGE ?= tree
HOLD_GROUPS_RUN ?= unnamed
HOLD_GROUPS_DIR := $(MEASURE_DIR)/hold_groups/$(HOLD_GROUPS_STAGE)

.PHONY: hold-groups
hold-groups: FLOW_SDC = $(call flow_sdc,sosnar_attn)
hold-groups: FLOW_THREADS = 4
hold-groups:
	@$(call measure_inputs_present,hold-groups,$(B)/sosnar_attn/cts/cts.odb $(B)/sosnar_attn/place/placed.def \
	  $(addprefix $(B)/sosnar_attn/,cts/cts.def route/routed.def final/final.def))
	@mkdir -p $(HOLD_GROUPS_DIR)
	@$(call flow_run,sosnar_attn,flow/hold_groups.tcl,$(B)/sosnar_attn/cts/cts.odb,$(HOLD_GROUPS_DIR)/session.odb,, \
	  FLOW_LIBS_SS='$(strip $(FLOW_LIBS_SS_sosnar_attn))' FLOW_LIBS_FF='$(strip $(FLOW_LIBS_FF_sosnar_attn))' \
	  FLOW_SHIFT_SDC=$(call flow_shift_sdc,sosnar_attn) FLOW_TOOL_TCL=$(PNR_LATE_TCL) \
	  HOLD_GROUPS_OUTPUT=$(HOLD_GROUPS_DIR)/paths.txt HOLD_GROUPS_PLACED=$(B)/sosnar_attn/place/placed.def \
	  HOLD_GROUPS_STAGE=$(HOLD_GROUPS_STAGE))
	$(FLOW_PYTHON) flow/hold_groups.py $(HOLD_GROUPS_DIR)/paths.txt --run '$(HOLD_GROUPS_RUN)' \
	  $(foreach lef,$(FLOW_LEFS_sosnar_attn),--lef $(lef)) --delay-cell 'HB*xp67_ASAP7_75t_*' \
	  --layout tree $(B)/sosnar_attn/cts/cts.def --layout route $(B)/sosnar_attn/route/routed.def \
	  --layout final $(B)/sosnar_attn/final/final.def --out $(HOLD_GROUPS_DIR)/groups.txt --endpoints $(HOLD_GROUPS_DIR)/endpoints.tsv

# HOLD AGAINST SIGN-OFF PARASITICS
# The top's final layout timed for hold at FF on the flow's own extraction
# and on sign-off's SPEF in one session with both corners, then on the SPEF
# with one corner and one mode a session, as sign-off times it. Needs the
# top's sign-off run (build/signoff/sosnar_attn{,-1g}/parasitics).
HOLD_COMPARE_DIR := $(MEASURE_DIR)/hold_compare
HOLD_COMPARE_INPUT ?= $(B)/sosnar_attn/final/final.odb
HOLD_COMPARE_SIGNOFF := $(MEASURE_SIGNOFF_DIR)/$(call signoff_name,sosnar_attn)
hold_compare_env = FLOW_LIBS_SS='$(strip $(FLOW_LIBS_SS_sosnar_attn))' FLOW_LIBS_FF='$(strip $(FLOW_LIBS_FF_sosnar_attn))' \
  FLOW_SHIFT_SDC=$(call flow_shift_sdc,sosnar_attn) FLOW_TOOL_TCL=$(PNR_LATE_TCL) \
  HOLD_COMPARE_SPEF_DIR=$(HOLD_COMPARE_SIGNOFF)/parasitics

.PHONY: hold-compare
hold-compare: FLOW_SDC = $(call flow_sdc,sosnar_attn)
hold-compare: FLOW_THREADS = 4
hold-compare:
	@$(call measure_inputs_present,hold-compare,$(HOLD_COMPARE_INPUT) $(HOLD_COMPARE_SIGNOFF)/parasitics/SS.spef \
	  $(HOLD_COMPARE_SIGNOFF)/parasitics/FF.spef)
	@mkdir -p $(HOLD_COMPARE_DIR)
	@$(call flow_run,sosnar_attn,flow/hold_compare.tcl,$(HOLD_COMPARE_INPUT),$(HOLD_COMPARE_DIR)/corners.odb,, \
	  $(hold_compare_env) HOLD_COMPARE_SESSION=corners HOLD_COMPARE_OUTPUT=$(HOLD_COMPARE_DIR)/corners.txt)
	@$(call flow_run,sosnar_attn,flow/hold_compare.tcl,$(HOLD_COMPARE_INPUT),$(HOLD_COMPARE_DIR)/func.odb,, \
	  $(hold_compare_env) HOLD_COMPARE_SESSION=single HOLD_COMPARE_SCENE=ff HOLD_COMPARE_SDC='$(MEASURE_SDC_func)' \
	  HOLD_COMPARE_OUTPUT=$(HOLD_COMPARE_DIR)/single_func.txt)
	@$(call flow_run,sosnar_attn,flow/hold_compare.tcl,$(HOLD_COMPARE_INPUT),$(HOLD_COMPARE_DIR)/shift.odb,, \
	  $(hold_compare_env) HOLD_COMPARE_SESSION=single HOLD_COMPARE_SCENE=ff_shift HOLD_COMPARE_SDC='$(MEASURE_SDC_shift)' \
	  HOLD_COMPARE_OUTPUT=$(HOLD_COMPARE_DIR)/single_shift.txt)
	$(FLOW_PYTHON) flow/hold_compare.py $(HOLD_COMPARE_DIR)/corners.txt \
	  --single ff $(HOLD_COMPARE_DIR)/single_func.txt --single ff_shift $(HOLD_COMPARE_DIR)/single_shift.txt \
	  --signoff ff $(HOLD_COMPARE_SIGNOFF)/timing/func/FF/sta.tsv --signoff ff_shift $(HOLD_COMPARE_SIGNOFF)/timing/shift/FF/sta.tsv \
	  --partitions $(MEASURE_INSTANCES) --table $(HOLD_COMPARE_DIR)/endpoints.txt | tee $(HOLD_COMPARE_DIR)/summary.txt

# SPARE TRIAL
# One metal-only change on the routed top through a spare inverter, routed
# incrementally; placement must not move. The change is not kept.
SPARE_TRIAL_REGISTER ?= u_sequencer.cv_in_second*
SPARE_TRIAL_DIR := $(MEASURE_DIR)/spare_trial

.PHONY: spare-trial
spare-trial: FLOW_SDC = $(call flow_sdc,sosnar_attn)
spare-trial: FLOW_THREADS = 4
spare-trial:
	@$(call measure_inputs_present,spare-trial,$(B)/sosnar_attn/final/final.odb)
	@mkdir -p $(SPARE_TRIAL_DIR)
	@$(call flow_run,sosnar_attn,flow/spare_trial.tcl,$(B)/sosnar_attn/final/final.odb,$(SPARE_TRIAL_DIR)/spare_trial.odb,, \
	  FLOW_LIBS_SS='$(strip $(FLOW_LIBS_SS_sosnar_attn))' FLOW_LIBS_FF='$(strip $(FLOW_LIBS_FF_sosnar_attn))' \
	  FLOW_SHIFT_SDC=$(call flow_shift_sdc,sosnar_attn) FLOW_TOOL_TCL=$(PNR_LATE_TCL) \
	  SPARE_TRIAL_REGISTER='$(SPARE_TRIAL_REGISTER)')
	@cat $(SPARE_TRIAL_DIR)/trial.txt
	@grep -q '^router violations 0$$' $(SPARE_TRIAL_DIR)/trial.txt && grep -q '^instances moved 0, added 0$$' $(SPARE_TRIAL_DIR)/trial.txt \
	  || { echo "spare trial: the change was not metal-only and clean"; exit 1; }

# METAL-ONLY ECO TRIAL
# The procedure of the integration notes ("Spare cells") carried out on a
# routed level (SPARE_ECO_LEVEL, the top unless set) and kept as a layout
# of its own: a spare inverter and the spare flop of its group wired in,
# the flop spliced into a scan chain (with the group's delay cell where the
# new hop's hold needs it), routed incrementally, filled and connected to
# the supplies. Its GDS is merged as the level's, the scan shift runs
# through the grown chain on its netlist, and sign-off judges its layout,
# decks and timing against the routed level as the start of a metal-only
# change (signoff/LEVEL-spare.toml, and LEVEL-spare-1g.toml for GRADE=1g).
SPARE_ECO_LEVEL ?= sosnar_attn
SPARE_ECO_REGISTER_sosnar_attn := u_sequencer.cv_in_second*
SPARE_ECO_REGISTER_attn_tile := u_score.weight_valid*
SPARE_ECO_REGISTER_attn_norm := u_merge.sum_valid*
SPARE_ECO_REGISTER ?= $(SPARE_ECO_REGISTER_$(SPARE_ECO_LEVEL))
SPARE_ECO_HOLD_MARGIN ?= 10
SPARE_ECO_DIR ?= $(MEASURE_DIR)/spare_eco$(if $(filter-out sosnar_attn,$(SPARE_ECO_LEVEL)),-$(SPARE_ECO_LEVEL))
SPARE_ECO_CHECKS := placement,grid,routing,drc,lvs,parasitics,slack,electrical,clocks,structure,frozen
SPARE_ECO_CORES ?= 14
SPARE_ECO_CHAINS := $(B)/$(SPARE_ECO_LEVEL)/stitch/chains.txt
SPARE_ECO_FINAL := $(B)/$(SPARE_ECO_LEVEL)/final/final
# The scan shift of the top runs over the partitions' final netlists.
SPARE_ECO_SCAN_NETLISTS_sosnar_attn := $(B)/attn_tile/final/final.v $(B)/attn_norm/final/final.v

.PHONY: spare-eco spare-eco-layout spare-eco-scan spare-eco-signoff
spare-eco: spare-eco-layout
	@failed=0; $(MAKE) --no-print-directory -k spare-eco-scan spare-eco-signoff || failed=1; exit $$failed

spare-eco-layout: FLOW_SDC = $(call flow_sdc,$(SPARE_ECO_LEVEL))
spare-eco-layout: FLOW_THREADS = 4
spare-eco-layout:
	@$(call measure_inputs_present,spare-eco,$(SPARE_ECO_FINAL).odb $(SPARE_ECO_FINAL).def $(SPARE_ECO_CHAINS) \
	  $(FLOW_BLOCK_GDS_$(SPARE_ECO_LEVEL)))
	@mkdir -p $(SPARE_ECO_DIR)
	@$(call flow_run,$(SPARE_ECO_LEVEL),flow/spare_eco.tcl,$(SPARE_ECO_FINAL).odb,$(SPARE_ECO_DIR)/spare_eco.odb,, \
	  FLOW_LIBS_SS='$(strip $(FLOW_LIBS_SS_$(SPARE_ECO_LEVEL)))' FLOW_LIBS_FF='$(strip $(FLOW_LIBS_FF_$(SPARE_ECO_LEVEL)))' \
	  FLOW_SHIFT_SDC=$(call flow_shift_sdc,$(SPARE_ECO_LEVEL)) FLOW_TOOL_TCL=$(PNR_LATE_TCL) \
	  SPARE_ECO_REGISTER='$(SPARE_ECO_REGISTER)' SPARE_ECO_CHAINS=$(SPARE_ECO_CHAINS) SPARE_ECO_HOLD_MARGIN=$(SPARE_ECO_HOLD_MARGIN))
	@$(MAKE) --no-print-directory spare-eco-check
	@$(FLOW_PYTHON) flow/gds.py --def $(SPARE_ECO_DIR)/spare_eco.def --tech $(FLOW_LAYER_TECH) \
	  $(foreach lef,$(FLOW_LEFS_$(SPARE_ECO_LEVEL)),--lef $(lef)) \
	  $(foreach gds,$(FLOW_CELL_GDS) $(FLOW_BLOCK_GDS_$(SPARE_ECO_LEVEL)),--gds $(gds)) \
	  --allow-empty 'fakeram.*' --out $(SPARE_ECO_DIR)/spare_eco.gds > $(SPARE_ECO_DIR)/gds.log 2>&1 \
	  || { tail -n 20 $(SPARE_ECO_DIR)/gds.log; exit 1; }

# The change's own report: no router violation or wiring fault, no
# instance moved or added, and every new path met in both modes at both
# corners. SPARE_ECO_REPORT names another report to judge.
SPARE_ECO_REPORT ?= $(SPARE_ECO_DIR)/eco.txt
.PHONY: spare-eco-check
spare-eco-check:
	@cat $(SPARE_ECO_REPORT)
	@grep -q '^router violations 0$$' $(SPARE_ECO_REPORT) && grep -q '^wiring faults 0$$' $(SPARE_ECO_REPORT) \
	  && grep -q '^instances moved 0, added 0$$' $(SPARE_ECO_REPORT) && [ $$(grep -c '^slack ' $(SPARE_ECO_REPORT)) -eq 8 ] \
	  && ! grep -q '^slack .* -[0-9.]* ps$$' $(SPARE_ECO_REPORT) \
	  || { echo "spare-eco: the change was not metal-only, clean and met"; exit 1; }

# Scan shift through every chain of the changed level; the grown chain is
# one bit longer and inverts once more.
spare-eco-scan: $(B)/scan_shift/cells.v
	python3 tests/scan_shift.py --top $(SPARE_ECO_LEVEL) --netlist $(SPARE_ECO_DIR)/spare_eco.v \
	  $(foreach netlist,$(SPARE_ECO_SCAN_NETLISTS_$(SPARE_ECO_LEVEL)),--netlist $(netlist)) \
	  $(subst --chains $(SPARE_ECO_CHAINS),--chains $(SPARE_ECO_DIR)/chains.txt,$(SCAN_CHAINS_$(SPARE_ECO_LEVEL))) \
	  --cells $< $(foreach model,$(SCAN_MODELS),--model $(model)) --out $(SPARE_ECO_DIR)/scan_shift
	$(call simulate_four_state,$(SPARE_ECO_DIR)/scan_shift/files.f,scan_shift_tb,$(SPARE_ECO_DIR)/scan_shift/run.log)
	grep "SCAN SHIFT PASS" $(SPARE_ECO_DIR)/scan_shift/run.log

spare-eco-signoff:
	signoff run $(call signoff_config,$(SPARE_ECO_LEVEL)-spare) -j $(SPARE_ECO_CORES) --only $(SPARE_ECO_CHECKS) \
	  --out $(SPARE_ECO_DIR)/signoff

# The trial's spare group and its changed nets, drawn from the kept layout
# as an SVG: the group's cells, the changed register and the chain flop
# after the spare filled, the new nets and the rerouted data (the used
# inverter's input), scan and scan-enable nets by layer. The cells and
# pins are read from the change's report.
spare_eco_field = $$(awk '/^$(1) /{print $$$(2)}' $(SPARE_ECO_DIR)/eco.txt | sed 's/\[/[[]/g')
.PHONY: spare-eco-picture
spare-eco-picture:
	@$(call measure_inputs_present,spare-eco-picture,$(SPARE_ECO_DIR)/spare_eco.def $(SPARE_ECO_DIR)/eco.txt)
	group=$$(awk '/^register /{print $$4}' $(SPARE_ECO_DIR)/eco.txt | sed 's/_[^_]*_[0-9]*$$//'); \
	flop=$$(awk '/^flop /{print $$2}' $(SPARE_ECO_DIR)/eco.txt); \
	$(FLOW_PYTHON) flow/spare_eco_picture.py --def $(SPARE_ECO_DIR)/spare_eco.def \
	  $(foreach lef,$(filter %_1x_220121a.lef,$(FLOW_LEFS_$(SPARE_ECO_LEVEL))),--lef $(lef)) \
	  --cell "$${group}_*" --cell "$(call spare_eco_field,register,2)" --cell "$(call spare_eco_field,flop,6)" \
	  --net 'spare_eco_*' --pin-net "$$flop/SI" --pin-net "$$flop/SE" --pin-net "$(call spare_eco_field,register,4)/A" \
	  --out $(SPARE_ECO_DIR)/spare_eco.svg

# POWER ESTIMATE
# Before layout: the workload's power of each level from its synthesized
# netlist, the open share of every clock gate in the simulator's run of the
# workload on the RTL, and a reference sign-off run (POWER_REFERENCE, a
# sign-off output folder such as the last release's).
POWER_ESTIMATE_DIR := $(B)/power_estimate
POWER_PERIOD_NS := $(if $(filter 1g,$(GRADE)),1.0,1.176)
POWER_SCOPE_attn_tile := sosnar_attn_tb.dut.u_tile0
POWER_SCOPE_attn_norm := sosnar_attn_tb.dut.u_norm
POWER_SCOPE_sosnar_attn := sosnar_attn_tb.dut
POWER_EXCLUDE_sosnar_attn := u_tile0,u_tile1,u_tile2,u_tile3,u_norm

$(POWER_ESTIMATE_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	@cat $(RTL_LIST_sosnar_attn) | awk '!seen[$$0]++' > $@.new
	@ls tb/models/*.v tb/models/*.sv >> $@.new
	@cat tb/bench.f >> $@.new
	@echo flow/gate_duty.sv >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(POWER_ESTIMATE_DIR)/duty.log: $(POWER_ESTIMATE_DIR)/files.f $$(shell cat $(POWER_ESTIMATE_DIR)/files.f 2>/dev/null)
	$(call simulate_run,$<,sosnar_attn_tb,$@.new,+test=workload +period_ns=$(POWER_PERIOD_NS))
	grep -q "^BENCH PASS" $@.new
	mv $@.new $@

.PHONY: power-estimate
power-estimate: $(POWER_ESTIMATE_DIR)/duty.log
	@test -n "$(POWER_REFERENCE)" || { echo "power-estimate: set POWER_REFERENCE to a sign-off output folder"; exit 1; }
	@for level in $(LEVELS); do \
	  case $$level in \
	    attn_tile) scope="$(POWER_SCOPE_attn_tile)";; \
	    attn_norm) scope="$(POWER_SCOPE_attn_norm)";; \
	    *) scope="$(POWER_SCOPE_sosnar_attn) --exclude $(POWER_EXCLUDE_sosnar_attn) \
	         --partition $(POWER_ESTIMATE_DIR)/attn_tile.txt:4 --partition $(POWER_ESTIMATE_DIR)/attn_norm.txt:1";; \
	  esac; \
	  $(FLOW_PYTHON) flow/power_estimate.py --reference $(POWER_REFERENCE)/$$level$(GRADE_SUFFIX) \
	    --netlist $(B)/$$level/synth/netlist.v --duty $< --scope $$scope \
	    --out $(POWER_ESTIMATE_DIR)/$$level.txt > $(POWER_ESTIMATE_DIR)/$$level.log 2>&1 \
	    || { cat $(POWER_ESTIMATE_DIR)/$$level.log; exit 1; }; \
	  sed "s/^/$$level$(GRADE_SUFFIX): /" $(POWER_ESTIMATE_DIR)/$$level.log; \
	done
