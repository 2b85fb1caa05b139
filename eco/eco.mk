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

# PATCH
# The changed and added registers and the patched netlist's cones behind
# them, with leaves named as the release database names them.
ECO_CONE_LIBS := $(EQUIV_LIBS)
$(ECO_DIR)/patch/patch.json: eco/cones.py $(ECO_DIR)/synth/netlist.v $(B)/sosnar_attn/synth/netlist.v $(FLOW_VIEW_LEFS)
	@mkdir -p $(@D)
	python3 eco/cones.py --old $(B)/sosnar_attn/synth/netlist.v --new $(ECO_DIR)/synth/netlist.v \
	  $(foreach lef,$(FLOW_VIEW_LEFS),--lef $(lef)) $(foreach lib,$(ECO_CONE_LIBS),--lib $(lib)) \
	  --work $(@D)/prove --out $@.new --tcl $(@D)/patch.tcl > $(@D)/cones.log 2>&1 || { tail -n 20 $(@D)/cones.log; exit 1; }
	mv $@.new $@
	head -n 1 $(@D)/cones.log

.PHONY: eco-patch
eco-patch: $(ECO_DIR)/patch/patch.json

$(ECO_DIR)/patch/patch.tcl: $(ECO_DIR)/patch/patch.json ;

# What the patch will change in the release's routed top, counted before
# the ECO runs, from which its sign-off goals are set.
$(ECO_DIR)/patch/goals.json: eco/goals.py eco/cones.py $(ECO_DIR)/patch/patch.json $(B)/sosnar_attn/final/final.v $(FLOW_VIEW_LEFS)
	python3 eco/goals.py --patch $(ECO_DIR)/patch/patch.json --netlist $(B)/sosnar_attn/final/final.v \
	  $(foreach lef,$(FLOW_VIEW_LEFS),--lef $(lef)) --out $@

.PHONY: eco-goals
eco-goals: $(ECO_DIR)/patch/goals.json

# ECO STAGE
# On the release's routed top database, with the release's partition views.
$(ECO_DIR)/final/inputs.sha256: FORCE $(ECO_DIR)/patch/patch.json $(B)/sosnar_attn/final/final.def \
    $(B)/sosnar_attn/stitch/chains.txt $(B)/sosnar_attn/floorplan/plan.tcl \
    $(filter $(B)/%,$(FLOW_LEFS_sosnar_attn) $(FLOW_LIBS_SS_sosnar_attn) $(FLOW_LIBS_FF_sosnar_attn))
	$(call write_stamp,eco/eco.tcl flow/load.tcl flow/load_corners.tcl constraints/grade.tcl $(PNR_LATE_TCL) \
	  $(ECO_DIR)/patch/patch.tcl $(B)/sosnar_attn/final/final.def $(B)/sosnar_attn/stitch/chains.txt \
	  $(B)/sosnar_attn/floorplan/plan.tcl $(call flow_sdc,sosnar_attn) $(call flow_shift_sdc,sosnar_attn) \
	  $(FLOW_LEFS_sosnar_attn) $(FLOW_LIBS_SS_sosnar_attn) $(FLOW_LIBS_FF_sosnar_attn),$(PNR_VERSION))

$(ECO_DIR)/final/eco.def: FLOW_SDC = $(call flow_sdc,sosnar_attn)
$(ECO_DIR)/final/eco.def: FLOW_THREADS = 4
$(ECO_DIR)/final/eco.def: $(ECO_DIR)/final/inputs.sha256
	@$(call flow_run,sosnar_attn,eco/eco.tcl,$(B)/sosnar_attn/final/final.odb,$(ECO_DIR)/final/eco.odb,, \
	  FLOW_LIBS_SS='$(strip $(FLOW_LIBS_SS_sosnar_attn))' FLOW_LIBS_FF='$(strip $(FLOW_LIBS_FF_sosnar_attn))' \
	  FLOW_SHIFT_SDC=$(call flow_shift_sdc,sosnar_attn) FLOW_TOOL_TCL=$(PNR_LATE_TCL) \
	  ECO_PATCH=$(ECO_DIR)/patch/patch.tcl ECO_CHAINS=$(B)/sosnar_attn/stitch/chains.txt)

$(ECO_DIR)/final/eco.odb $(ECO_DIR)/final/eco.v $(ECO_DIR)/final/chains.txt: $(ECO_DIR)/final/eco.def ;

$(ECO_DIR)/final/eco.gds: $(ECO_DIR)/final/eco.def flow/gds.py $(FLOW_LAYER_TECH) $(FLOW_CELL_GDS) $(FLOW_BLOCK_GDS_sosnar_attn)
	@echo "sosnar_attn: gds.py -> $@"
	@$(FLOW_PYTHON) flow/gds.py --def $< --tech $(FLOW_LAYER_TECH) \
	  $(foreach lef,$(FLOW_LEFS_sosnar_attn),--lef $(lef)) $(foreach gds,$(FLOW_CELL_GDS) $(FLOW_BLOCK_GDS_sosnar_attn),--gds $(gds)) \
	  --allow-empty 'fakeram.*' --out $@ > $(ECO_DIR)/final/gds.log 2>&1 || { tail -n 20 $(ECO_DIR)/final/gds.log; exit 1; }

.PHONY: eco eco-gds
eco: $(ECO_DIR)/final/eco.def
eco-gds: $(ECO_DIR)/final/eco.gds

# The frozen check's list of changed cells, from the ECO stage's own list,
# written into the sign-off configuration's include and committed.
.PHONY: eco-frozen
eco-frozen: $(ECO_DIR)/final/eco.def eco/frozen.py
	python3 eco/frozen.py --changes $(ECO_DIR)/final/changes.txt --start $(B)/sosnar_attn/final/final.def \
	  --out signoff/eco/frozen$(GRADE_SUFFIX).toml

# BASE DATABASE
# The ECO starts from the release's routed top, which must be release
# 1.2's byte for byte. eco/release-1.2.sha256 holds the checksums of
# release 1.2's top DEF in each grade, from a build of its own commit.
.PHONY: eco-base
eco-base: $(B)/sosnar_attn/final/final.def
	grep -F '  $<' eco/release-1.2.sha256 | sha256sum --check --strict

# EQUIVALENCE
# The ECO's top netlist against the patched RTL, partitions as black boxes,
# and a gate planted among the ECO's cells, which must make it fail.
ECO_EQUIV_NETLIST ?= $(ECO_DIR)/final/eco.v

$(ECO_DIR)/equiv/final.sha256: FORCE $(ECO_EQUIV_NETLIST)
	$(call write_stamp,$(ECO_EQUIV_NETLIST) $(ECO_DIR)/synth/inputs.sha256 tools/equiv.py,$(EQUIV_VERSION))

$(ECO_DIR)/equiv/final.pass: $(ECO_DIR)/equiv/final.sha256 $(ECO_DIR)/synth/netlist.v
	$(call prove_equal,sosnar_attn,$(ECO_EQUIV_NETLIST),$(ECO_RTL_LISTS),$(ECO_DIR)/synth/stages,$(ECO_DIR)/equiv/final,$(CLOCKS_sosnar_attn),$(EQUIV_LIBS_sosnar_attn),$(BLACKBOXES_sosnar_attn))
	touch $@

.PHONY: eco-equiv eco-equiv-planted
eco-equiv: $(ECO_DIR)/equiv/final.pass

eco-equiv-planted: $(ECO_EQUIV_NETLIST) $(ECO_DIR)/synth/netlist.v
	@mkdir -p $(ECO_DIR)/equiv
	python3 tests/plant_gate.py $(ECO_EQUIV_NETLIST) $(ECO_DIR)/equiv/planted.v --prefix eco_
	@$(call prove_unequal,sosnar_attn,$(ECO_DIR)/equiv/planted.v,$(ECO_RTL_LISTS),$(ECO_DIR)/synth/stages,$(ECO_DIR)/equiv/planted,$(CLOCKS_sosnar_attn),$(EQUIV_LIBS_sosnar_attn),$(BLACKBOXES_sosnar_attn))
	@echo "eco-equiv-planted: the proof failed on the planted gate, as it must"

# SIGN-OFF OF THE ECO
# From a clean checkout: the release's database, the ECO, the partitions'
# and the ECO top's sign-off with its frozen check, and every project
# script on the ECO's layout.
.PHONY: signoff-eco ci-eco
signoff-eco:
	$(MAKE) eco-src
	$(MAKE) signoff ECO=1

# The bench, coverage and mutants on the patched RTL, for CI.
ci-eco: $(ECO_SRC)/applied
	signoff run signoff/sosnar_attn-eco$(GRADE_SUFFIX).toml -j $(SIGNOFF_CORES) \
	  --only lock,design,bench,coverage,mutants --out $(B)/signoff-ci/sosnar_attn-eco

# PICTURE
# The ECO's cells alone, with the partitions, in the part of the top that
# holds them.
$(ECO_DIR)/final/eco.png: $(ECO_DIR)/final/eco.def eco/picture.tcl
	@echo "sosnar_attn: ECO picture -> $@"
	@PLATFORM_DIR='$(PLATFORM_DIR)' FLOW_LEFS='$(strip $(FLOW_LEFS_sosnar_attn))' FLOW_DEF=$< FLOW_PICTURE=$@ \
	  FLOW_PICTURE_WIDTH=640 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit eco/picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -n 20 $(@D)/picture.log; exit 1; }

.PHONY: eco-picture
eco-picture: $(ECO_DIR)/final/eco.png
