SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

# PLATFORM
# The installed open flow carries the ASAP7 platform; the sign-off command
# reads the same variables.
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

# SPEED GRADE
# GRADE names a speed grade of the block; without it every target builds
# the 850 MHz release. A grade builds in a folder of its own, is judged by
# its own sign-off configurations (signoff/LEVEL-GRADE.toml) and reads the
# same constraints, which take the core period from constraints/grade.tcl
# through SOSNAR_GRADE.
GRADES := 1g
GRADE ?=
ifneq ($(GRADE),)
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE) is not one of: $(GRADES))
endif
endif
export SOSNAR_GRADE := $(GRADE)
B := build$(if $(GRADE),/$(GRADE))
GRADE_SUFFIX := $(if $(GRADE),-$(GRADE))

TOP_FINAL_DEF := $(B)/sosnar_attn/final/final.def
TOP_FINAL_GDS := $(B)/sosnar_attn/final/final.gds
TOP_CHAINS := $(B)/sosnar_attn/stitch/chains.txt
# $(call final_file,LEVEL,EXTENSION): a level's finished layout
final_file = $(if $(filter sosnar_attn,$(1)),$(TOP_FINAL_$(2)),$(B)/$(1)/final/final.$(call lowercase,$(2)))
lowercase = $(subst DEF,def,$(subst GDS,gds,$(1)))

# $(call signoff_name,LEVEL): the name of a level's sign-off configuration
signoff_name = $(1)$(GRADE_SUFFIX)
signoff_config = signoff/$(call signoff_name,$(1)).toml
signoff_out = build/signoff/$(call signoff_name,$(1))

include tools/tools.mk
include tools/sim.mk
-include flow/flow.mk
-include flow/measure.mk
-include flow/handoff.mk

LEVELS := attn_tile attn_norm sosnar_attn
SIGNOFF_CORES ?= 8

# LEVELS
RTL_LIST_attn_tile := rtl/tile.f
RTL_LIST_attn_norm := rtl/norm.f
RTL_LIST_sosnar_attn := rtl/tile.f rtl/norm.f rtl/top.f

LIBS_attn_tile := $(SYNTH_LIBS) $(SRAM_LIBS)
LIBS_attn_norm := $(SYNTH_LIBS)
LIBS_sosnar_attn := $(SYNTH_LIBS) $(wildcard $(B)/attn_tile/views/attn_tile_ss.lib $(B)/attn_norm/views/attn_norm_ss.lib)

EQUIV_LIBS_attn_tile := $(EQUIV_LIBS) $(SRAM_LIBS)
EQUIV_LIBS_attn_norm := $(EQUIV_LIBS)
EQUIV_LIBS_sosnar_attn := $(EQUIV_LIBS) $(wildcard $(B)/attn_tile/views/attn_tile_ss.lib $(B)/attn_norm/views/attn_norm_ss.lib)

BLACKBOXES_sosnar_attn := attn_tile attn_norm
CLOCKS_attn_tile := core_clk
CLOCKS_attn_norm := core_clk
CLOCKS_sosnar_attn := core_clk fab_clk

# The placed database of the tile is the layout's; the other levels are
# judged early on their synthesized netlists.
PLACED_NETLIST_attn_tile ?= $(B)/attn_tile/place/placed.v
EARLY_INPUT_attn_tile ?= $(B)/attn_tile/place/placed.def
EARLY_INPUT_attn_norm ?= $(B)/attn_norm/synth/netlist.v
EARLY_INPUT_sosnar_attn ?= $(B)/sosnar_attn/synth/netlist.v

rtl_files = $(sort $(shell cat $(RTL_LIST_$(1)) 2>/dev/null))

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so stages
# rebuild on content and not on file dates.
define write_stamp
@mkdir -p $(@D)
@{ echo "$(2)"; sha256sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# SYNTHESIS
.PHONY: synth $(addprefix synth-,$(LEVELS))
synth: $(addprefix synth-,$(LEVELS))
$(foreach level,$(LEVELS),$(eval synth-$(level): $(B)/$(level)/synth/netlist.v))

.SECONDEXPANSION:
$(B)/%/synth/inputs.sha256: FORCE
	$(call write_stamp,tools/synth.tcl tools/tools.mk $(RTL_LIST_$*) $(call rtl_files,$*) $(wildcard constraints/$*/*.sdc) constraints/grade.tcl $(LIBS_$*),$(SYNTH_VERSION))

# Every grade synthesizes at the release's period, so that each grade starts
# from the release's netlist and the frozen outlines from its starting
# utilization; the layout's repair then meets the grade's period where the
# placed timing asks for it. Synthesized at 1,000 ps the tile and NORM came
# out 3.3% and 2.4% larger, which outgrew the frozen outlines.
SYNTH_GRADE :=

$(B)/%/synth/netlist.v: $(B)/%/synth/inputs.sha256
	rm -rf $(@D)/stages
	SOSNAR_GRADE=$(SYNTH_GRADE) $(call synthesize,$*,$(RTL_LIST_$*),constraints/$*/func.sdc,$(@D),$(LIBS_$*),$(BLACKBOXES_$*))
	cp constraints/$*/func.sdc constraints/$*/shift.sdc $(@D)/
	cat $(@D)/results.txt

# EQUIVALENCE
# The placed netlist, scan included, against the RTL; equiv-synth-LEVEL
# proves the synthesized netlist alone.
.PHONY: equiv-attn_tile $(addprefix equiv-synth-,$(LEVELS))
equiv-attn_tile: $(B)/attn_tile/equiv/placed.pass
$(foreach level,$(LEVELS),$(eval equiv-synth-$(level): $(B)/$(level)/equiv/synth.pass))

$(B)/attn_tile/equiv/placed.sha256: FORCE $(PLACED_NETLIST_attn_tile)
	$(call write_stamp,$(PLACED_NETLIST_attn_tile) $(B)/attn_tile/synth/inputs.sha256 tools/equiv.py,$(EQUIV_VERSION))

$(B)/attn_tile/equiv/placed.pass: $(B)/attn_tile/equiv/placed.sha256 $(B)/attn_tile/synth/netlist.v
	$(call prove_equal,attn_tile,$(PLACED_NETLIST_attn_tile),$(RTL_LIST_attn_tile),$(B)/attn_tile/synth/stages,$(B)/attn_tile/equiv/placed,$(CLOCKS_attn_tile),$(EQUIV_LIBS_attn_tile))
	touch $@

# The final netlists, with tree, hold and repair cells; the top is proven
# with the partitions as black boxes. make signoff proves the netlists that
# sign-off timed, which are the ones handed over.
.PHONY: equiv-final $(addprefix equiv-final-,$(LEVELS))
equiv-final: $(addprefix equiv-final-,$(LEVELS))
$(foreach level,$(LEVELS),$(eval equiv-final-$(level): $(B)/$(level)/equiv/final.pass))
$(foreach level,$(LEVELS),$(eval EQUIV_FINAL_NETLIST_$(level) ?= $(B)/$(level)/final/final.v))

$(B)/%/equiv/final.sha256: FORCE $$(EQUIV_FINAL_NETLIST_$$*)
	$(call write_stamp,$(EQUIV_FINAL_NETLIST_$*) $(B)/$*/synth/inputs.sha256 tools/equiv.py,$(EQUIV_VERSION))

$(B)/%/equiv/final.pass: $(B)/%/equiv/final.sha256 $(B)/%/synth/netlist.v
	$(call prove_equal,$*,$(EQUIV_FINAL_NETLIST_$*),$(RTL_LIST_$*),$(B)/$*/synth/stages,$(B)/$*/equiv/final,$(CLOCKS_$*),$(EQUIV_LIBS_$*),$(BLACKBOXES_$*))
	touch $@

# A planted fault: one gate of the tile's final netlist changed to its
# complement, where the bench sees it, must make the proof fail. The gate is
# the first XOR2x1 in the netlist whose complement, in every tile of a
# simulation of the bench's sum_range run with the chip's other RTL, makes
# the run fail. A gate whose complement the run passes is passed over and
# named in the log: it may sit where no input that the chip can give the
# tile shows it, and then no proof can end with a difference. The final
# netlist itself must pass the same run first.
PLANT_TRIES := 8
PLANT_TEST := +test=sum_range
PLANT_DIR = $(B)/attn_tile/equiv/plant
PLANT_FILES = $(B)/scan_shift/cells.v $(sort $(wildcard tb/models/*.v tb/models/*.sv))
PLANT_RTL = $(shell cat $(RTL_LIST_attn_norm) rtl/top.f | awk '!seen[$$0]++') $(shell cat tb/bench.f)

.PHONY: equiv-planted
equiv-planted: $(EQUIV_FINAL_NETLIST_attn_tile) $(B)/attn_tile/synth/netlist.v $(B)/scan_shift/cells.v
	rm -rf $(PLANT_DIR) && mkdir -p $(PLANT_DIR)
	printf '%s\n' $(PLANT_FILES) $(EQUIV_FINAL_NETLIST_attn_tile) $(PLANT_RTL) > $(PLANT_DIR)/final.f
	$(call simulate_verdict,$(PLANT_DIR)/final.f,sosnar_attn_tb,$(PLANT_DIR)/final.log,$(PLANT_TEST))
	@grep "BENCH PASS" $(PLANT_DIR)/final.log || { echo "equiv-planted: the final netlist does not pass the run"; tail -n 5 $(PLANT_DIR)/final.log; exit 1; }
	@index=0; while [ $$index -lt $(PLANT_TRIES) ]; do \
	  python3 tests/plant_gate.py --index $$index $(EQUIV_FINAL_NETLIST_attn_tile) $(B)/attn_tile/equiv/planted.v || exit 1; \
	  printf '%s\n' $(PLANT_FILES) $(B)/attn_tile/equiv/planted.v $(PLANT_RTL) > $(PLANT_DIR)/planted.f; \
	  $(call simulate_verdict,$(PLANT_DIR)/planted.f,sosnar_attn_tb,$(PLANT_DIR)/planted-$$index.log,$(PLANT_TEST)); \
	  if grep -q "BENCH PASS" $(PLANT_DIR)/planted-$$index.log; then \
	    echo "equiv-planted: the run passes with gate $$index planted, so it is passed over"; \
	    index=$$((index + 1)); continue; \
	  fi; \
	  grep "BENCH FAIL" $(PLANT_DIR)/planted-$$index.log || { echo "equiv-planted: no verdict in planted-$$index.log"; exit 1; }; \
	  $(call prove_unequal,attn_tile,$(B)/attn_tile/equiv/planted.v,$(RTL_LIST_attn_tile),$(B)/attn_tile/synth/stages,$(B)/attn_tile/equiv/planted,$(CLOCKS_attn_tile),$(EQUIV_LIBS_attn_tile)) || exit 1; \
	  echo "equiv-planted: the proof failed on planted gate $$index, as it must"; exit 0; \
	done; \
	echo "equiv-planted: the run passes with each of the first $(PLANT_TRIES) gates planted"; exit 1

# RESET CHECK
# A four-state simulation from unknown flops: after both resets no control
# output of the top or of a partition may be unknown.
.PHONY: reset-check
reset-check: $(B)/reset_check/run.log

RESET_CHECK_LISTS := $(RTL_LIST_sosnar_attn)
RESET_CHECK_TB := tb/reset_unknown_tb.sv

$(B)/reset_check/files.f: FORCE
	@mkdir -p $(@D)
	@cat $(RESET_CHECK_LISTS) | awk '!seen[$$0]++' > $@.new
	@ls tb/models/*.v tb/models/*.sv >> $@.new
	@echo $(RESET_CHECK_TB) >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(B)/reset_check/run.log: $(B)/reset_check/files.f $$(shell cat $(B)/reset_check/files.f 2>/dev/null)
	$(call simulate_four_state,$<,reset_unknown_tb,$@.new)
	grep -q "RESET CHECK PASS" $@.new
	mv $@.new $@

# SCAN SHIFT
# Shifts a pattern through every chain of a level's netlist, with test_mode
# and scan_en at 1. The top runs over the partitions' netlists, so its 24
# chains are checked end to end. Cell models are read from the slow-corner
# Liberty of every Vt.
SCAN_LIBS := $(foreach vt,LVT RVT SLVT,$(call slow_libs,$(vt)))
SCAN_MODELS := tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v
SCAN_NETLIST_attn_tile ?= $(B)/attn_tile/place/placed.v
SCAN_NETLIST_attn_norm ?= $(B)/attn_norm/place/placed.v
SCAN_NETLIST_sosnar_attn ?= $(B)/sosnar_attn/place/placed.v
SCAN_CHAINS_attn_tile := --chains $(B)/attn_tile/stitch/chains.txt
SCAN_CHAINS_attn_norm := --chains $(B)/attn_norm/stitch/chains.txt
SCAN_CHAINS_sosnar_attn := $(foreach offset,0 4 8 12,--chains $(B)/attn_tile/stitch/chains.txt@$(offset)) \
  --chains $(B)/attn_norm/stitch/chains.txt@16 --chains $(TOP_CHAINS)
SCAN_NETLISTS_attn_tile = $(SCAN_NETLIST_attn_tile)
SCAN_NETLISTS_attn_norm = $(SCAN_NETLIST_attn_norm)
SCAN_NETLISTS_sosnar_attn = $(SCAN_NETLIST_sosnar_attn) $(SCAN_NETLIST_attn_tile) $(SCAN_NETLIST_attn_norm)

.PHONY: $(addprefix scan-shift-,$(LEVELS)) scan-shift
scan-shift: $(addprefix scan-shift-,$(LEVELS))
$(foreach level,$(LEVELS),$(eval scan-shift-$(level): $(B)/scan_shift/$(level)/run.log))

$(B)/scan_shift/cells.v: $(SCAN_LIBS)
	@mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new" > $(@D)/cells.log 2>&1
	mv $@.new $@

$(B)/scan_shift/%/run.log: $(B)/scan_shift/cells.v tests/scan_shift.py $$(SCAN_NETLISTS_$$*) FORCE
	python3 tests/scan_shift.py --top $* $(foreach netlist,$(SCAN_NETLISTS_$*),--netlist $(netlist)) \
	  $(SCAN_CHAINS_$*) --cells $< $(foreach model,$(SCAN_MODELS),--model $(model)) --out $(@D)
	$(call simulate_four_state,$(@D)/files.f,scan_shift_tb,$@.new)
	grep "SCAN SHIFT PASS" $@.new
	mv $@.new $@

# SIGN-OFF
# ci-LEVEL is the sign-off command's part that CI runs on every landing;
# early-LEVEL holds the constraints to the limits before routing.
.PHONY: $(addprefix ci-,$(LEVELS)) $(addprefix early-,$(LEVELS)) $(addprefix signoff-,$(LEVELS)) validate lock
$(foreach level,$(LEVELS),$(eval ci-$(level): ; signoff run $(call signoff_config,$(level)) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(B)/signoff-ci/$(level)))
$(foreach level,$(LEVELS),$(eval early-$(level): $$(EARLY_INPUT_$(level)) ; signoff run $(call signoff_config,$(level)) -j $(SIGNOFF_CORES) --early $$< --out $(B)/signoff-early/$(level)))
$(foreach level,$(LEVELS),$(eval signoff-$(level): ; signoff run $(call signoff_config,$(level)) -j $(SIGNOFF_CORES)))

# FULL SIGN-OFF
# Rebuilds every level to GDS, the top over views of the routed partitions,
# runs the sign-off command on each level and then the project's own
# checks on the final netlists. Every part runs; the target fails at the end
# if any part failed.
SIGNOFF_FINAL_NETLISTS := $(foreach level,$(LEVELS),SCAN_NETLIST_$(level)=$(call signoff_out,$(level))/layout/final.v)
SIGNOFF_FINAL_EQUIV := $(foreach level,$(LEVELS),EQUIV_FINAL_NETLIST_$(level)=$(call signoff_out,$(level))/layout/final.v)

.PHONY: signoff signoff-partitions bump-check
signoff:
	$(MAKE) gds-attn_tile gds-attn_norm FLOW_VIEWS_FROM=final
	$(MAKE) views FLOW_VIEWS_FROM=final
	$(MAKE) gds-sosnar_attn FLOW_VIEWS_FROM=final
	@failed=0; \
	$(MAKE) bump-check || failed=1; \
	$(MAKE) -k -j 2 signoff-partitions || failed=1; \
	signoff run $(call signoff_config,sosnar_attn) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) || failed=1; \
	$(MAKE) -k scan-shift reset-check $(SIGNOFF_FINAL_NETLISTS) || failed=1; \
	$(MAKE) -k equiv-final equiv-planted $(SIGNOFF_FINAL_EQUIV) || failed=1; \
	$(MAKE) -k flat-timing clock-slew measure || failed=1; \
	exit $$failed

# A full sign-off writes its figures to runs/signoff.csv, which is then
# committed; SIGNOFF_RECORD= leaves the file as it is. A release run adds
# SIGNOFF_RELEASE=--release, so that every level is judged against the
# release bars with no item open. It compares its figures with the
# committed record and so writes none.
SIGNOFF_RELEASE ?=
SIGNOFF_RECORD ?= $(if $(SIGNOFF_RELEASE),,--record)

# The two partitions are judged side by side, the tile on more cores.
SIGNOFF_CORES_attn_tile := 8
SIGNOFF_CORES_attn_norm := 6
signoff-partitions: $(addprefix signoff-part-,attn_tile attn_norm)
$(foreach level,attn_tile attn_norm,$(eval signoff-part-$(level): ; signoff run $(call signoff_config,$(level)) -j $(SIGNOFF_CORES_$(level)) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE)))

# The power sources in the top's sign-off configuration follow its grid.
# It reads the top's final DEF as it stands and builds nothing.
bump-check:
	$(FLOW_PYTHON) flow/bump_sources.py --def $(TOP_FINAL_DEF) --settings flow/settings/sosnar_attn.toml \
	  --config signoff/common/sosnar_attn.toml --check

validate:
	for file in signoff/*.toml; do signoff validate $$file; done

lock:
	signoff lock

# REFERENCE MODEL
.PHONY: model-test
model-test:
	python3 model/test_model.py

# CI
# Each step runs on its own and is counted; a failed step does not stop the
# ones after it.
TEST_STEPS := validate model-test ci-partitions ci-top $(addprefix synth-,$(LEVELS)) \
  $(FLOW_CI_TARGETS) equiv-attn_tile $(addprefix early-,$(LEVELS)) $(FLOW_CHECK_TARGETS) reset-check \
  scan-shift-attn_tile $(foreach grade,$(GRADES),grade-$(grade)-synth grade-$(grade)-early)

# The partitions' sign-off parts run side by side on seven cores each, and
# the top's alone on fourteen.
.PHONY: ci-partitions ci-top
ci-partitions:
	$(MAKE) --no-print-directory -k -j 2 SIGNOFF_CORES=7 ci-attn_tile ci-attn_norm

ci-top:
	$(MAKE) --no-print-directory SIGNOFF_CORES=14 ci-sosnar_attn

# Each speed grade shares the RTL, bench and cells of the release, which the
# steps above judge; what a grade adds are its constraints and sign-off
# configurations. CI synthesizes every level of the grade, at the release's
# 1,176 ps as every grade is (see SYNTH_GRADE), and judges each synthesized
# netlist early against the grade's configuration.
.PHONY: $(foreach grade,$(GRADES),grade-$(grade)-synth grade-$(grade)-early)
$(foreach grade,$(GRADES),$(eval grade-$(grade)-synth: ; $$(MAKE) --no-print-directory GRADE=$(grade) synth))
# The three early runs go side by side on five cores each.
$(foreach grade,$(GRADES),$(eval grade-$(grade)-early: ; $$(MAKE) --no-print-directory -k -j 3 GRADE=$(grade) SIGNOFF_CORES=5 \
  $(addprefix early-,$(LEVELS)) EARLY_INPUT_attn_tile=build/$(grade)/attn_tile/synth/netlist.v))

.PHONY: test
test:
	@mkdir -p build/test
	@rm -f build/test/steps.txt
	@for step in $(TEST_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > build/test/$$step.log 2>&1; then result=PASS; else result=FAIL; fi; \
	  echo "$$result $$step $$(( $$(date +%s) - start ))s" | tee -a build/test/steps.txt; \
	  if [ $$result = FAIL ]; then tail -n 30 build/test/$$step.log | sed 's/^/    /'; fi; \
	done
	@passed=$$(grep -c '^PASS' build/test/steps.txt || true); \
	failed=$$(grep -c '^FAIL' build/test/steps.txt || true); \
	echo "make test: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: clean
clean:
	rm -rf $(B)/attn_tile $(B)/attn_norm $(B)/sosnar_attn $(foreach level,$(LEVELS),$(call signoff_out,$(level))) \
	  $(B)/signoff-ci $(B)/signoff-early $(if $(GRADE),,build/test) $(B)/scan_shift $(B)/reset_check $(B)/measure $(B)/handoff $(B)/handoff-work
