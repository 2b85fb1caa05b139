# TOOLS
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# THREADS
SYNTH_THREADS ?= 4
EQUIV_THREADS ?= 4

# LIBRARIES
# Slow corner, LVT then RVT; the first library sets the units. The layout's
# repair may also take SLVT cells, so equivalence reads all three.
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
slow_libs = $(foreach vt,$(1),\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SYNTH_LIBS := $(call slow_libs,LVT RVT)
EQUIV_LIBS := $(call slow_libs,LVT RVT SLVT)
SRAM_LIBS := $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeram7_256x32.lib

# VERSIONS
# Part of every stage's content hash, so a new tool rebuilds the stage.
SYNTH_VERSION = $(shell $(SYNTH_TOOL) --version 2>&1 | head -1)
EQUIV_VERSION = $(shell $(EQUIV_TOOL) --version 2>&1 | head -1)

# SYNTHESIS
# $(call synthesize,LEVEL,RTL_LIST,SDC,OUT_DIR,LIBS,BLACKBOXES)
synthesize = $(SYNTH_TOOL) tools/synth.tcl level $(1) rtl '$(strip $(2))' sdc $(3) out $(4) threads $(SYNTH_THREADS) \
  libs '$(strip $(5))' blackboxes '$(strip $(6))' > $(4)/synth.log 2>&1 || { tail -n 30 $(4)/synth.log; exit 1; }; \
  if grep 'SDC-002' $(4)/synth.log; then echo "$(4)/synth.log: constraints that synthesis could not run"; exit 1; fi

# EQUIVALENCE
# $(call prove_equal,LEVEL,NETLIST,RTL_LISTS,STAGES,WORK_DIR,CLOCKS,LIBS,BLACKBOXES)
# scan_en is held low and the stitched scan outputs are compared nowhere.
prove_equal_command = python3 tools/equiv.py --top $(1) --netlist $(2) $(foreach list,$(3),--rtl-list $(list)) \
  --stages $(4) --work $(5) $(foreach lib,$(7),--lib $(lib)) $(foreach clock,$(6),--clock $(clock)) \
  $(foreach box,$(8),--blackbox $(box)) --hold scan_en=0 --remove-port scan_out --threads $(EQUIV_THREADS) \
  > $(5).log 2>&1
prove_equal = $(prove_equal_command) || { tail -n 30 $(5).log; exit 1; }
# prove_unequal passes only where the proof ends with a difference found;
# no answer does not count.
prove_unequal = if $(prove_equal_command); then echo "$(2): proven equal"; exit 1; fi; \
  grep "Verdict: NOT-EQUIVALENT" $(5).log

# FOUR-STATE SIMULATION
# $(call simulate_four_state,FILE_LIST,TOP,LOG)
# Flops start unknown; the run fails on $error.
simulate_four_state = $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 > $(3) 2>&1 || { tail -n 20 $(3); exit 1; }

# $(call simulate_run,FILE_LIST,TOP,LOG,PLUSARGS)
# One run of a bench with its plusargs, for measurements on the RTL.
simulate_run = $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 $(4) > $(3) 2>&1 || { tail -n 20 $(3); exit 1; }
