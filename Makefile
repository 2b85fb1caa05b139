SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

# PLATFORM
# The installed open flow carries the ASAP7 platform; the sign-off command
# reads the same variables.
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

include tools/tools.mk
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
LIBS_sosnar_attn := $(SYNTH_LIBS) $(wildcard build/attn_tile/views/attn_tile_ss.lib build/attn_norm/views/attn_norm_ss.lib)

EQUIV_LIBS_attn_tile := $(EQUIV_LIBS) $(SRAM_LIBS)
EQUIV_LIBS_attn_norm := $(EQUIV_LIBS)
EQUIV_LIBS_sosnar_attn := $(EQUIV_LIBS) $(wildcard build/attn_tile/views/attn_tile_ss.lib build/attn_norm/views/attn_norm_ss.lib)

BLACKBOXES_sosnar_attn := attn_tile attn_norm
CLOCKS_attn_tile := core_clk
CLOCKS_attn_norm := core_clk
CLOCKS_sosnar_attn := core_clk fab_clk

# The placed database of the tile is the layout's; the other levels are
# judged early on their synthesized netlists.
PLACED_NETLIST_attn_tile ?= build/attn_tile/place/placed.v
EARLY_INPUT_attn_tile ?= build/attn_tile/place/placed.def
EARLY_INPUT_attn_norm ?= build/attn_norm/synth/netlist.v
EARLY_INPUT_sosnar_attn ?= build/sosnar_attn/synth/netlist.v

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
$(foreach level,$(LEVELS),$(eval synth-$(level): build/$(level)/synth/netlist.v))

.SECONDEXPANSION:
build/%/synth/inputs.sha256: FORCE
	$(call write_stamp,tools/synth.tcl tools/tools.mk $(RTL_LIST_$*) $(call rtl_files,$*) $(wildcard constraints/$*/*.sdc) $(LIBS_$*),$(SYNTH_VERSION))

build/%/synth/netlist.v: build/%/synth/inputs.sha256
	rm -rf $(@D)/stages
	$(call synthesize,$*,$(RTL_LIST_$*),constraints/$*/func.sdc,$(@D),$(LIBS_$*),$(BLACKBOXES_$*))
	cp constraints/$*/func.sdc constraints/$*/shift.sdc $(@D)/
	cat $(@D)/results.txt

# EQUIVALENCE
# The placed netlist, scan included, against the RTL; equiv-synth-LEVEL
# proves the synthesized netlist alone.
.PHONY: equiv-attn_tile $(addprefix equiv-synth-,$(LEVELS))
equiv-attn_tile: build/attn_tile/equiv/placed.pass
$(foreach level,$(LEVELS),$(eval equiv-synth-$(level): build/$(level)/equiv/synth.pass))

build/attn_tile/equiv/placed.sha256: FORCE $(PLACED_NETLIST_attn_tile)
	$(call write_stamp,$(PLACED_NETLIST_attn_tile) build/attn_tile/synth/inputs.sha256 tools/equiv.py,$(EQUIV_VERSION))

build/attn_tile/equiv/placed.pass: build/attn_tile/equiv/placed.sha256 build/attn_tile/synth/netlist.v
	$(call prove_equal,attn_tile,$(PLACED_NETLIST_attn_tile),$(RTL_LIST_attn_tile),build/attn_tile/synth/stages,build/attn_tile/equiv/placed,$(CLOCKS_attn_tile),$(EQUIV_LIBS_attn_tile))
	touch $@

# The final netlists, with tree, hold and repair cells; the top is proven
# with the partitions as black boxes. make signoff proves the netlists that
# sign-off timed, which are the ones handed over.
.PHONY: equiv-final $(addprefix equiv-final-,$(LEVELS))
equiv-final: $(addprefix equiv-final-,$(LEVELS))
$(foreach level,$(LEVELS),$(eval equiv-final-$(level): build/$(level)/equiv/final.pass))
$(foreach level,$(LEVELS),$(eval EQUIV_FINAL_NETLIST_$(level) ?= build/$(level)/final/final.v))

build/%/equiv/final.sha256: FORCE $$(EQUIV_FINAL_NETLIST_$$*)
	$(call write_stamp,$(EQUIV_FINAL_NETLIST_$*) build/$*/synth/inputs.sha256 tools/equiv.py,$(EQUIV_VERSION))

build/%/equiv/final.pass: build/%/equiv/final.sha256 build/%/synth/netlist.v
	$(call prove_equal,$*,$(EQUIV_FINAL_NETLIST_$*),$(RTL_LIST_$*),build/$*/synth/stages,build/$*/equiv/final,$(CLOCKS_$*),$(EQUIV_LIBS_$*),$(BLACKBOXES_$*))
	touch $@

# A planted fault: one gate of the tile's final netlist changed to another
# function must make the proof fail.
.PHONY: equiv-planted
equiv-planted: $(EQUIV_FINAL_NETLIST_attn_tile) build/attn_tile/synth/netlist.v
	@mkdir -p build/attn_tile/equiv
	python3 tests/plant_gate.py $(EQUIV_FINAL_NETLIST_attn_tile) build/attn_tile/equiv/planted.v
	@$(call prove_unequal,attn_tile,build/attn_tile/equiv/planted.v,$(RTL_LIST_attn_tile),build/attn_tile/synth/stages,build/attn_tile/equiv/planted,$(CLOCKS_attn_tile),$(EQUIV_LIBS_attn_tile))
	@echo "equiv-planted: the proof failed on the planted gate, as it must"

# RESET CHECK
# A four-state simulation from unknown flops: after both resets no control
# output of the top or of a partition may be unknown.
.PHONY: reset-check
reset-check: build/reset_check/run.log

build/reset_check/files.f: FORCE
	@mkdir -p $(@D)
	@cat $(RTL_LIST_sosnar_attn) | awk '!seen[$$0]++' > $@.new
	@ls tb/models/*.v tb/models/*.sv >> $@.new
	@echo tb/reset_unknown_tb.sv >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/reset_check/run.log: build/reset_check/files.f $$(shell cat build/reset_check/files.f 2>/dev/null)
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
SCAN_NETLIST_attn_tile ?= build/attn_tile/place/placed.v
SCAN_NETLIST_attn_norm ?= build/attn_norm/place/placed.v
SCAN_NETLIST_sosnar_attn ?= build/sosnar_attn/place/placed.v
SCAN_CHAINS_attn_tile := --chains build/attn_tile/stitch/chains.txt
SCAN_CHAINS_attn_norm := --chains build/attn_norm/stitch/chains.txt
SCAN_CHAINS_sosnar_attn := $(foreach offset,0 4 8 12,--chains build/attn_tile/stitch/chains.txt@$(offset)) \
  --chains build/attn_norm/stitch/chains.txt@16 --chains build/sosnar_attn/stitch/chains.txt
SCAN_NETLISTS_attn_tile = $(SCAN_NETLIST_attn_tile)
SCAN_NETLISTS_attn_norm = $(SCAN_NETLIST_attn_norm)
SCAN_NETLISTS_sosnar_attn = $(SCAN_NETLIST_sosnar_attn) $(SCAN_NETLIST_attn_tile) $(SCAN_NETLIST_attn_norm)

.PHONY: $(addprefix scan-shift-,$(LEVELS)) scan-shift
scan-shift: $(addprefix scan-shift-,$(LEVELS))
$(foreach level,$(LEVELS),$(eval scan-shift-$(level): build/scan_shift/$(level)/run.log))

build/scan_shift/cells.v: $(SCAN_LIBS)
	@mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new" > $(@D)/cells.log 2>&1
	mv $@.new $@

build/scan_shift/%/run.log: build/scan_shift/cells.v tests/scan_shift.py $$(SCAN_NETLISTS_$$*) FORCE
	python3 tests/scan_shift.py --top $* $(foreach netlist,$(SCAN_NETLISTS_$*),--netlist $(netlist)) \
	  $(SCAN_CHAINS_$*) --cells $< $(foreach model,$(SCAN_MODELS),--model $(model)) --out $(@D)
	$(call simulate_four_state,$(@D)/files.f,scan_shift_tb,$@.new)
	grep "SCAN SHIFT PASS" $@.new
	mv $@.new $@

# SIGN-OFF
# ci-LEVEL is the sign-off command's part that CI runs on every landing;
# early-LEVEL holds the constraints to the limits before routing.
.PHONY: $(addprefix ci-,$(LEVELS)) $(addprefix early-,$(LEVELS)) $(addprefix signoff-,$(LEVELS)) validate lock
$(foreach level,$(LEVELS),$(eval ci-$(level): ; signoff run signoff/$(level).toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff-ci/$(level)))
$(foreach level,$(LEVELS),$(eval early-$(level): $$(EARLY_INPUT_$(level)) ; signoff run signoff/$(level).toml -j $(SIGNOFF_CORES) --early $$< --out build/signoff-early/$(level)))
$(foreach level,$(LEVELS),$(eval signoff-$(level): ; signoff run signoff/$(level).toml -j $(SIGNOFF_CORES)))

# FULL SIGN-OFF
# Rebuilds every level to GDS, the top over views of the routed partitions,
# runs the sign-off command on each level and then the project's own
# checks on the final netlists. Every part runs; the target fails at the end
# if any part failed.
SIGNOFF_FINAL_NETLISTS := $(foreach level,$(LEVELS),SCAN_NETLIST_$(level)=build/signoff/$(level)/layout/final.v)
SIGNOFF_FINAL_EQUIV := $(foreach level,$(LEVELS),EQUIV_FINAL_NETLIST_$(level)=build/signoff/$(level)/layout/final.v)

.PHONY: signoff signoff-partitions bump-check
signoff:
	$(MAKE) gds-attn_tile gds-attn_norm FLOW_VIEWS_FROM=final
	$(MAKE) views FLOW_VIEWS_FROM=final
	$(MAKE) gds-sosnar_attn FLOW_VIEWS_FROM=final
	@failed=0; \
	$(MAKE) bump-check || failed=1; \
	$(MAKE) -k -j 2 signoff-partitions || failed=1; \
	signoff run signoff/sosnar_attn.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) || failed=1; \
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
$(foreach level,attn_tile attn_norm,$(eval signoff-part-$(level): ; signoff run signoff/$(level).toml -j $(SIGNOFF_CORES_$(level)) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE)))

# The power sources in the top's sign-off configuration follow its grid.
# It reads the top's final DEF as it stands and builds nothing.
bump-check:
	$(FLOW_PYTHON) flow/bump_sources.py --def build/sosnar_attn/final/final.def --settings flow/settings/sosnar_attn.toml \
	  --config signoff/sosnar_attn.toml --check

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
TEST_STEPS := validate model-test $(addprefix ci-,$(LEVELS)) $(addprefix synth-,$(LEVELS)) \
  $(FLOW_CI_TARGETS) equiv-attn_tile $(addprefix early-,$(LEVELS)) $(FLOW_CHECK_TARGETS) reset-check scan-shift-attn_tile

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
	rm -rf build/attn_tile build/attn_norm build/sosnar_attn build/signoff build/signoff-ci build/signoff-early \
	  build/test build/scan_shift build/reset_check build/measure build/handoff build/handoff-work
