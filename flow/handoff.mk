# HAND-OFF
# Everything that chip integration receives is gathered in one folder from
# the outputs of the last sign-off run and the flat timing, and listed with
# its checksum in the manifest. Nothing here is committed.
HANDOFF_DIR := $(B)/handoff
HANDOFF_WORK := $(B)/handoff-work
HANDOFF_RUN ?= unnamed
HANDOFF_THREADS := 4
HANDOFF_MODES := func shift
HANDOFF_SPEF_CORNERS := SS TT FF
HANDOFF_VIEW_CORNERS := ss tt ff

# $(call handoff_sdc,LEVEL,MODE): the SDC files of a mode, in the order sign-off reads them
handoff_sdc = $(if $(filter shift,$(2)),constraints/$(1)/shift_held.sdc) constraints/$(1)/$(2).sdc
handoff_def = $(call signoff_out,$(1))/layout/final.def
handoff_spef = $(call signoff_out,$(1))/parasitics/$(2).spef
handoff_instances = $(foreach instance,$(MEASURE_INSTANCES),$(if $(filter $(1),$(MEASURE_LEVEL_$(instance))),$(instance)))
handoff_present = $(call measure_inputs_present,handoff,$(1))

# $(call handoff_copy,SOURCE,TARGET) copies only a changed file, so later
# steps rebuild on content.
handoff_copy = $(call handoff_present,$(1)) && mkdir -p $(dir $(2)) && if ! cmp -s $(1) $(2); then cp $(1) $(2); fi

# $(call handoff_session,LEVEL,SCRIPT,LOG,ENVIRONMENT)
handoff_session = HANDOFF_LIBS_SS='$(strip $(FLOW_LIBS_SS_$(1)))' HANDOFF_LIBS_FF='$(strip $(FLOW_LIBS_FF_$(1)))' \
  HANDOFF_SPEF_SS=$(call handoff_spef,$(1),SS) HANDOFF_SPEF_FF=$(call handoff_spef,$(1),FF) \
  HANDOFF_THREADS=$(HANDOFF_THREADS) $(4) $(PNR_RUN) $(2) > $(3) 2>&1 || { tail -n 20 $(3); exit 1; }

# LEVEL FILES
# GDS as merged by the flow, the netlist that sign-off timed, the same
# netlist with taps, fillers and supplies for LVS, the extracted parasitics
# of every sign-off corner, and each mode's SDC with the helper's calls
# replaced by their values.
# $(call handoff_mode,LEVEL,MODE)
define handoff_mode
$(HANDOFF_WORK)/$(1)/$(2)/inputs.sha256: FORCE
	@$$(call handoff_present,$(call handoff_sdc,$(1),$(2)) $(call handoff_def,$(1)) $(call handoff_spef,$(1),SS) \
	  $(call handoff_spef,$(1),FF) $(filter $(B)/%,$(FLOW_LEFS_$(1)) $(FLOW_LIBS_SS_$(1)) $(FLOW_LIBS_FF_$(1))))
	$$(call write_stamp,flow/handoff_sdc.tcl flow/handoff_slack.tcl constraints/grade.tcl $(call handoff_sdc,$(1),$(2)) $(call handoff_def,$(1)) \
	  $(call handoff_spef,$(1),SS) $(call handoff_spef,$(1),FF) $(FLOW_LEFS_$(1)) $(FLOW_LIBS_SS_$(1)) $(FLOW_LIBS_FF_$(1)),$$(PNR_VERSION))

$(HANDOFF_WORK)/$(1)/$(2)/resolved.sdc: FLOW_THREADS = $(HANDOFF_THREADS)
$(HANDOFF_WORK)/$(1)/$(2)/resolved.sdc: $(HANDOFF_WORK)/$(1)/$(2)/inputs.sha256
	@echo "$(1): $(2) constraints resolved -> $$(@D)"
	@$$(call handoff_session,$(1),flow/handoff_sdc.tcl,$$(@D)/resolve.log,HANDOFF_LEFS='$(strip $(FLOW_LEFS_$(1)))' \
	  HANDOFF_DEF=$(call handoff_def,$(1)) HANDOFF_SDC='$(call handoff_sdc,$(1),$(2))' HANDOFF_OUT=$$(@D) \
	  HANDOFF_LVS=$(if $(filter func,$(2)),$(HANDOFF_WORK)/$(1)/lvs.v))
	@$$(call pnr_log_check,$$(@D)/resolve.log)

$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc: $(HANDOFF_WORK)/$(1)/$(2)/resolved.sdc flow/handoff.py
	$(FLOW_PYTHON) flow/handoff.py sdc --raw $$< --source $(call handoff_sdc,$(1),$(2)) --level $(1) --mode $(2) --out $$@

# The hand-off SDC is read against the hand-off netlist in a session of its
# own. A message while it is read fails the step, and so does any path
# group whose worst slack differs from the session that resolved it.
$(HANDOFF_WORK)/$(1)/$(2)/readback.txt: FLOW_THREADS = $(HANDOFF_THREADS)
$(HANDOFF_WORK)/$(1)/$(2)/readback.txt: $(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc $(HANDOFF_DIR)/$(1)/$(1).v \
    $(HANDOFF_WORK)/$(1)/$(2)/resolved.sdc flow/handoff_read.tcl flow/handoff_slack.tcl
	@echo "$(1): $(2) constraints read back -> $$@"
	@$$(call handoff_session,$(1),flow/handoff_read.tcl,$$(@D)/readback.log,HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
	  HANDOFF_TOP=$(1) HANDOFF_SDC=$$< HANDOFF_OUT=$$(@D))
	@sed -n '/^handoff: reading /,/^handoff: constraints read/p' $$(@D)/readback.log > $$(@D)/readback_sdc.log
	@grep -q '^handoff: constraints read' $$(@D)/readback_sdc.log || { echo "$$<: the read-back did not finish"; exit 1; }
	@$$(call pnr_log_check,$$(@D)/readback_sdc.log)
	@$$(call pnr_measure_log_check,$$(@D)/readback_sdc.log)
	@diff $$(@D)/slack.txt $$@ || { echo "$$<: times otherwise than the constraints it was resolved from"; exit 1; }
endef

define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: FORCE
	@$$(call handoff_copy,$(call final_file,$(1),GDS),$$@)

$(HANDOFF_DIR)/$(1)/$(1).v: FORCE
	@$$(call handoff_copy,$(call signoff_out,$(1))/layout/final.v,$$@)

$(HANDOFF_DIR)/$(1)/$(1)_chains.txt: FORCE
	@$$(call handoff_copy,$(if $(filter sosnar_attn,$(1)),$(TOP_CHAINS),$(B)/$(1)/stitch/chains.txt),$$@)

$(HANDOFF_DIR)/$(1)/$(1)_lvs.v: $(HANDOFF_WORK)/$(1)/func/resolved.sdc
	@$$(call handoff_copy,$(HANDOFF_WORK)/$(1)/lvs.v,$$@)

$(foreach corner,$(HANDOFF_SPEF_CORNERS),
$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef: FORCE
	@$$(call handoff_copy,$(call handoff_spef,$(1),$(corner)),$$@)
)

HANDOFF_FILES += $(foreach name,.gds .v _lvs.v _chains.txt $(HANDOFF_SPEF_CORNERS:%=_%.spef) $(HANDOFF_MODES:%=_%.sdc),$(HANDOFF_DIR)/$(1)/$(1)$(name))
HANDOFF_CHECKS += $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(1)/$(mode)/readback.txt)
endef

# PARTITION ABSTRACTS
# The views must be those of the final layout, as their stamp tells.
# The budget file sets the clock latency and port delays that the
# partition was built to beside its own insertion from the flat run.
define handoff_partition
$(HANDOFF_DIR)/$(1)/$(1).lef: FORCE
	@$$(call handoff_present,$(B)/$(1)/views/inputs.sha256 $(B)/$(1)/final/final.def)
	@grep -q "^$$$$(sha256sum $(B)/$(1)/final/final.def | cut -d' ' -f1)  $(B)/$(1)/final/final.def$$$$" \
	  $(B)/$(1)/views/inputs.sha256 || { echo "$(B)/$(1)/views are not of the final layout"; exit 1; }
	@$$(call handoff_copy,$(B)/$(1)/views/$(1).lef,$$@)

$(foreach corner,$(HANDOFF_VIEW_CORNERS),
$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib: $(HANDOFF_DIR)/$(1)/$(1).lef
	@$$(call handoff_copy,$(B)/$(1)/views/$(1)_$(corner).lib,$$@)
)

$(HANDOFF_DIR)/$(1)/$(1)_budget.toml: $(HANDOFF_MODES:%=$(HANDOFF_DIR)/$(1)/$(1)_%.sdc) flow/settings/$(1).toml \
    flow/handoff.py flow/measure_timing.py $(CLOCK_TABLE_REPORTS)
	$(FLOW_PYTHON) flow/handoff.py budget --level $(1) --instances $(call handoff_instances,$(1)) \
	  --settings flow/settings/$(1).toml --sdc $(foreach mode,$(HANDOFF_MODES),$(mode)=$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc) \
	  --flat $(CLOCK_TABLE_REPORTS) --run $(HANDOFF_RUN) $(MEASURE_CLOCK_TARGETS) --out $$@

HANDOFF_FILES += $(foreach name,.lef $(HANDOFF_VIEW_CORNERS:%=_%.lib) _budget.toml,$(HANDOFF_DIR)/$(1)/$(1)$(name))
endef

HANDOFF_FILES :=
HANDOFF_CHECKS :=
$(foreach level,$(FLOW_LEVELS),$(eval $(call handoff_level,$(level)))$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(level),$(mode)))))
$(foreach level,$(FLOW_PARTITIONS),$(eval $(call handoff_partition,$(level))))

# FLAT TIMING AND CLOCK TABLE
# Setup at SS and hold at SS and FF, worst paths of every path group, in
# both modes, from the flat sessions over both levels.
HANDOFF_REPORTS := $(foreach mode,$(MEASURE_MODES),$(foreach check,SS_setup SS_hold FF_hold,$(HANDOFF_DIR)/timing/$(mode)_$(check).rpt))

$(HANDOFF_DIR)/timing/%_SS_setup.rpt: $(MEASURE_DIR)/flat/%_SS/timing.txt
	@$(call handoff_copy,$(<D)/setup_paths.rpt,$@)

$(HANDOFF_DIR)/timing/%_hold.rpt: $(MEASURE_DIR)/flat/%/timing.txt
	@$(call handoff_copy,$(<D)/hold_paths.rpt,$@)

$(HANDOFF_DIR)/timing/summary.txt: flat-timing
	@$(call handoff_copy,$(MEASURE_DIR)/flat_timing.txt,$@)

$(HANDOFF_DIR)/clock-table.rst: $(CLOCK_TABLE_REPORTS) flow/measure_timing.py
	$(call clock_table,$@,$(HANDOFF_RUN))

HANDOFF_FILES += $(HANDOFF_REPORTS) $(HANDOFF_DIR)/timing/summary.txt $(HANDOFF_DIR)/clock-table.rst

# MANIFEST
.PHONY: handoff
handoff: $(HANDOFF_FILES) $(HANDOFF_CHECKS)
	$(FLOW_PYTHON) flow/handoff.py manifest --dir $(HANDOFF_DIR) --run $(HANDOFF_RUN) --out $(HANDOFF_DIR)/manifest.tsv \
	  --files $(HANDOFF_FILES)
