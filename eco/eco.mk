# FUNCTIONAL ECO
# The change stands as patches of the frozen RTL and bench. Make applies
# them to a copy, synthesizes the patched top at the release's period and
# changes the release's routed top database to match, partitions untouched.
ECO_SRC := build/eco/src
ECO_DIR := $(B)/eco
ECO_PATCHES := eco/rtl.patch eco/tb.patch
eco_patched_files = $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(1))
ECO_RTL_FILES := $(call eco_patched_files,eco/rtl.patch)

# PATCHED SOURCES
# Lists name the patched copy of each changed file and the frozen original
# of every other one, so the partitions keep their own sources.
$(ECO_SRC)/inputs.sha256: FORCE
	$(call write_stamp,$(wildcard $(ECO_PATCHES)) $(sort $(wildcard rtl/* tb/*.sv tb/*.f tb/models/*)),patch)

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(wildcard $(ECO_PATCHES)); do [ -s $$patch ] || continue; patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	for list in $(ECO_SRC)/rtl/*.f; do sed -i $(foreach file,$(ECO_RTL_FILES),-e 's|^$(file)$$|$(ECO_SRC)/$(file)|') $$list; done
	touch $@

ECO_RTL_LISTS := $(ECO_SRC)/rtl/tile.f $(ECO_SRC)/rtl/norm.f $(ECO_SRC)/rtl/top.f

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

# SYNTHESIS OF THE PATCHED TOP
# With the project's synthesis script and the release's period, as the
# release top was synthesized.
$(ECO_DIR)/synth/inputs.sha256: FORCE $(ECO_SRC)/applied
	$(call write_stamp,tools/synth.tcl tools/tools.mk $(ECO_RTL_LISTS) $(sort $(shell cat $(ECO_RTL_LISTS) 2>/dev/null)) \
	  $(wildcard constraints/sosnar_attn/*.sdc) constraints/grade.tcl $(LIBS_sosnar_attn),$(SYNTH_VERSION))

$(ECO_DIR)/synth/netlist.v: $(ECO_DIR)/synth/inputs.sha256
	rm -rf $(@D)/stages
	SOSNAR_GRADE=$(SYNTH_GRADE) $(call synthesize,sosnar_attn,$(ECO_RTL_LISTS),constraints/sosnar_attn/func.sdc,$(@D),$(LIBS_sosnar_attn),$(BLACKBOXES_sosnar_attn))
	cp constraints/sosnar_attn/func.sdc constraints/sosnar_attn/shift.sdc $(@D)/
	cat $(@D)/results.txt

.PHONY: eco-synth
eco-synth: $(ECO_DIR)/synth/netlist.v
