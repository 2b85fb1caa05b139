# PHYSICAL FLOW
include tools/pnr.mk
include tools/pnr_late.mk

FLOW_THREADS ?= 8
FLOW_PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_LEVELS := attn_tile attn_norm sosnar_attn
FLOW_PARTITIONS := attn_tile attn_norm

# LIBRARIES
FLOW_LEF_DIR := $(PLATFORM_DIR)/lef
FLOW_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
FLOW_CELL_LEFS := $(FLOW_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
FLOW_SRAM_LEFS := $(FLOW_LEF_DIR)/fakeram_256x128.lef $(FLOW_LEF_DIR)/fakeram7_256x32.lef
FLOW_SRAM_LIBS := $(FLOW_LIB_DIR)/fakeram_256x128.lib $(FLOW_LIB_DIR)/fakeram7_256x32.lib

# $(call flow_corner_libs,SS|TT|FF)
flow_corner_libs = $(foreach vt,RVT LVT SLVT, \
  $(FLOW_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLOW_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(FLOW_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLOW_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(FLOW_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

FLOW_VIEW_LEFS := $(foreach level,$(FLOW_PARTITIONS),$(B)/$(level)/views/$(level).lef)
FLOW_VIEW_SS_LIBS := $(foreach level,$(FLOW_PARTITIONS),$(B)/$(level)/views/$(level)_ss.lib)

FLOW_LEFS_attn_tile := $(FLOW_CELL_LEFS) $(FLOW_SRAM_LEFS)
FLOW_LEFS_attn_norm := $(FLOW_CELL_LEFS)
FLOW_LEFS_sosnar_attn := $(FLOW_CELL_LEFS) $(FLOW_VIEW_LEFS)
FLOW_LIBS_attn_tile := $(call flow_corner_libs,SS) $(FLOW_SRAM_LIBS)
FLOW_LIBS_attn_norm := $(call flow_corner_libs,SS)
FLOW_LIBS_sosnar_attn := $(call flow_corner_libs,SS) $(FLOW_VIEW_SS_LIBS)

# INPUTS FROM SYNTHESIS
# Placement is timed in the functional mode at the real clock.
flow_netlist = $(B)/$(1)/synth/netlist.v
flow_sdc = $(or $(FLOW_SDC_$(1)),$(B)/$(1)/synth/func.sdc)
flow_rtl = $(shell cat rtl/$(1).f 2>/dev/null)
FLOW_RTL_LIST_attn_tile := tile
FLOW_RTL_LIST_attn_norm := norm
FLOW_RTL_LIST_sosnar_attn := top

# SPEED GRADE SETTINGS
# A grade's own file replaces single settings of the levels; each stage
# reads them from the plan, so a changed setting reruns what follows it.
FLOW_GRADE_SETTINGS := $(if $(GRADE),flow/settings/grade-$(GRADE).toml)

# FLOORPLAN DATA
# NORM takes its width from the tile's plan, and the top its die from the
# partitions' abstracts.
FLOW_PLAN_INPUTS_attn_tile :=
FLOW_PLAN_INPUTS_attn_norm := $(B)/attn_tile/floorplan/plan.json
FLOW_PLAN_INPUTS_sosnar_attn := $(FLOW_VIEW_LEFS)
FLOW_PLAN_OPTIONS_attn_norm := --tile-plan $(B)/attn_tile/floorplan/plan.json

.SECONDEXPANSION:
$(B)/%/floorplan/plan.tcl: flow/floorplan.py flow/lefdef.py flow/settings/%.toml flow/settings/sosnar_attn.toml \
    $(FLOW_GRADE_SETTINGS) $$(call flow_netlist,$$*) $$(FLOW_PLAN_INPUTS_$$*) $$(call flow_rtl,$$(FLOW_RTL_LIST_$$*))
	@$(FLOW_PYTHON) flow/floorplan.py $* --netlist $(call flow_netlist,$*) --out $(@D) \
	  $(if $(FLOW_GRADE_SETTINGS),--grade-settings $(FLOW_GRADE_SETTINGS)) \
	  $(foreach lef,$(FLOW_LEFS_$*),--lef $(lef)) $(FLOW_PLAN_OPTIONS_$*) \
	  $(foreach file,$(call flow_rtl,$(FLOW_RTL_LIST_$*)),--rtl $(file))

$(B)/%/floorplan/plan.json: $(B)/%/floorplan/plan.tcl ;

# STAGES
# A stage reads the database of the stage before it, writes its own with a
# DEF beside it, and reruns only when the hash of its inputs changes. The
# DEF stands for the database in the hash, since it is written alike.
# $(call flow_run,LEVEL,SCRIPT,INPUT,OUTPUT_ODB,LIBS[,ENVIRONMENT])
flow_run = echo "$(1): $(notdir $(2)) -> $(4)" && mkdir -p $(dir $(4)) && \
  PLATFORM_DIR='$(PLATFORM_DIR)' FLOW_LEFS='$(strip $(FLOW_LEFS_$(1)))' FLOW_LIBS='$(strip $(5))' \
  FLOW_PLAN=$(B)/$(1)/floorplan/plan.tcl FLOW_NETLIST=$(call flow_netlist,$(1)) FLOW_SDC=$(FLOW_SDC) \
  FLOW_INPUT=$(3) FLOW_OUTPUT=$(4) FLOW_THREADS=$(FLOW_THREADS) $(6) \
  $(PNR_RUN) $(2) > $(basename $(4)).log 2>&1 \
  || { tail -n 40 $(basename $(4)).log; exit 1; }; \
  $(call pnr_log_check,$(basename $(4)).log)

# $(call flow_stage,LEVEL,FOLDER,NAME,SCRIPT,INPUT_DEF)
# INPUT_DEF empty means the synthesized netlist.
define flow_stage
$(B)/$(1)/$(2)/inputs.sha256: FORCE $(or $(5),$(call flow_netlist,$(1))) $(B)/$(1)/floorplan/plan.tcl \
    $(filter $(B)/%,$(FLOW_LEFS_$(1)) $(FLOW_LIBS_$(1)))
	$$(call write_stamp,$(4) flow/load.tcl constraints/grade.tcl $(B)/$(1)/floorplan/plan.tcl $(or $(5),$(call flow_netlist,$(1))) \
	  $(call flow_sdc,$(1)) $(FLOW_LEFS_$(1)) $(FLOW_LIBS_$(1)),$$(PNR_VERSION))

$(B)/$(1)/$(2)/$(3).def: FLOW_SDC = $(call flow_sdc,$(1))
$(B)/$(1)/$(2)/$(3).def: $(B)/$(1)/$(2)/inputs.sha256
	@$$(call flow_run,$(1),$(4),$(if $(5),$(5:.def=.odb),netlist),$(B)/$(1)/$(2)/$(3).odb,$(FLOW_LIBS_$(1)))

$(B)/$(1)/$(2)/$(3).odb: $(B)/$(1)/$(2)/$(3).def ;
endef

define flow_level
$(call flow_stage,$(1),floorplan,floorplan,flow/floorplan.tcl,)
$(call flow_stage,$(1),pdn,pdn,flow/pdn.tcl,$(B)/$(1)/floorplan/floorplan.def)
$(call flow_stage,$(1),scan,swapped,flow/scan_swap.tcl,$(B)/$(1)/pdn/pdn.def)
$(call flow_stage,$(1),gplace,gplace,flow/global_place.tcl,$(B)/$(1)/scan/swapped.def)
$(call flow_stage,$(1),stitch,stitched,flow/scan_stitch.tcl,$(B)/$(1)/gplace/gplace.def)
$(call flow_stage,$(1),spares,spared,flow/spares.tcl,$(B)/$(1)/stitch/stitched.def)
$(call flow_stage,$(1),place,placed,flow/detail_place.tcl,$(B)/$(1)/spares/spared.def)

$(B)/$(1)/place/placed.v: $(B)/$(1)/place/placed.def ;
$(B)/$(1)/stitch/chains.txt: $(B)/$(1)/stitch/stitched.def ;

.PHONY: floorplan-$(1) pdn-$(1) swap-$(1) gplace-$(1) stitch-$(1) spares-$(1) place-$(1) picture-$(1) check-$(1)
floorplan-$(1): $(B)/$(1)/floorplan/floorplan.def
pdn-$(1): $(B)/$(1)/pdn/pdn.def
swap-$(1): $(B)/$(1)/scan/swapped.def
gplace-$(1): $(B)/$(1)/gplace/gplace.def
stitch-$(1): $(B)/$(1)/stitch/stitched.def
spares-$(1): $(B)/$(1)/spares/spared.def
place-$(1): $(B)/$(1)/place/placed.def
picture-$(1): $(B)/$(1)/place/placed.png
check-$(1): $(B)/$(1)/place/check.txt
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# PARTITION VIEWS
# One session for each corner, from an SDC without drivers, since several
# corners in one session give every view the slow clock-to-output, and a
# driver would be counted into every arc. The slow session also writes the
# LEF abstract.
#
# The views come from the placed database unless FLOW_VIEWS_FROM=final,
# which takes the routed one with extracted wires and its built tree.
FLOW_VIEWS_FROM ?= place
flow_view_source = $(if $(filter final,$(FLOW_VIEWS_FROM)),$(B)/$(1)/final/final,$(B)/$(1)/place/placed)
FLOW_VIEW_SCRIPT := $(if $(filter final,$(FLOW_VIEWS_FROM)),flow/routed_views.tcl,flow/views.tcl)
FLOW_VIEW_STAMPED := $(FLOW_VIEW_SCRIPT) $(if $(filter final,$(FLOW_VIEWS_FROM)),$(PNR_LATE_TCL))
# $(call flow_view,LEVEL,CORNER)
define flow_view
$(B)/$(1)/views/$(1)_$(2).lib: FLOW_SDC = $(B)/$(1)/views/views.sdc
$(B)/$(1)/views/$(1)_$(2).lib: $(B)/$(1)/views/inputs.sha256
	@$$(call flow_run,$(1),$(FLOW_VIEW_SCRIPT),$(call flow_view_source,$(1)).odb,$(B)/$(1)/views/$(1)_$(2).odb,$$(call flow_corner_libs,$(FLOW_CORNER_$(2))) $(if $(filter attn_tile,$(1)),$(FLOW_SRAM_LIBS)),FLOW_CORNER=$(2) FLOW_TOOL_TCL=$(PNR_LATE_TCL))
endef

FLOW_CORNER_ss := SS
FLOW_CORNER_tt := TT
FLOW_CORNER_ff := FF

define flow_views
$(B)/$(1)/views/views.sdc: $(call flow_sdc,$(1))
	mkdir -p $$(@D)
	sed '/set_driving_cell/d' $$< > $$@

$(B)/$(1)/views/inputs.sha256: FORCE $(call flow_view_source,$(1)).def $(B)/$(1)/views/views.sdc
	$$(call write_stamp,$(FLOW_VIEW_STAMPED) flow/load.tcl constraints/grade.tcl $(call flow_view_source,$(1)).def $(B)/$(1)/views/views.sdc,$$(PNR_VERSION))

$(call flow_view,$(1),ss)
$(call flow_view,$(1),tt)
$(call flow_view,$(1),ff)

$(B)/$(1)/views/$(1).lef: $(B)/$(1)/views/$(1)_ss.lib flow/abstract.py flow/lefdef.py
	$(FLOW_PYTHON) flow/abstract.py $(B)/$(1)/views/$(1)_raw.lef $$@ --layers $(FLOW_BLOCKED_LAYERS)

.PHONY: views-$(1)
views-$(1): $(B)/$(1)/views/$(1).lef $(B)/$(1)/views/$(1)_tt.lib $(B)/$(1)/views/$(1)_ff.lib
endef

FLOW_BLOCKED_LAYERS := M1 M2 M3 M4 M5 M6
$(foreach level,$(FLOW_PARTITIONS),$(eval $(call flow_views,$(level))))

# PICTURES
# The router's database cannot be read by the open tools, so pictures come
# from the DEF. Each is kept small enough for a README.
FLOW_PICTURE_WIDTH_attn_tile := 480
FLOW_PICTURE_WIDTH_attn_norm := 520
FLOW_PICTURE_WIDTH_sosnar_attn := 640
FLOW_PICTURE_NAMES_sosnar_attn := 1
FLOW_PICTURE_DENSITY_sosnar_attn := 1
FLOW_PICTURE_BYTES := 300000

# $(call flow_picture,LEVEL,DEF,DENSITY)
flow_picture = echo "$(1): picture -> $@" && \
  PLATFORM_DIR='$(PLATFORM_DIR)' FLOW_LEFS='$(strip $(FLOW_LEFS_$(1)))' FLOW_DEF=$(2) FLOW_PICTURE=$@ \
  FLOW_PICTURE_WIDTH=$(FLOW_PICTURE_WIDTH_$(1)) FLOW_PICTURE_NAMES=$(or $(FLOW_PICTURE_NAMES_$(1)),0) \
  FLOW_PICTURE_DENSITY=$(3) \
  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > $(basename $@)_picture.log 2>&1 \
  || { tail -n 20 $(basename $@)_picture.log; exit 1; }; \
  size=$$(stat -c %s $@); if [ $$size -gt $(FLOW_PICTURE_BYTES) ]; then \
  echo "$@ is $$size bytes, over $(FLOW_PICTURE_BYTES)"; rm -f $@; exit 1; fi

# The placed picture shows the top's cell density; the routed one its wires
# on M4 and above.
$(B)/%/place/placed.png: $(B)/%/place/placed.def flow/picture.tcl
	@$(call flow_picture,$*,$<,$(or $(FLOW_PICTURE_DENSITY_$*),0))

$(B)/%/final/final.png: $(B)/%/final/final.def flow/picture.tcl
	@$(call flow_picture,$*,$<,0)

# FLOORPLAN AND SCAN CHECK
$(B)/%/place/check.txt: $(B)/%/place/placed.def $(B)/%/floorplan/floorplan.def $(B)/%/floorplan/plan.json \
    $(B)/%/stitch/chains.txt flow/check_floorplan.py flow/lefdef.py flow/settings/%.toml
	$(FLOW_PYTHON) flow/check_floorplan.py $* --floorplan $(B)/$*/floorplan/floorplan.def \
	  --placed $(B)/$*/place/placed.def --plan $(B)/$*/floorplan/plan.json \
	  $(foreach lef,$(FLOW_LEFS_$*),--lef $(lef)) $(foreach file,$(call flow_rtl,$(FLOW_RTL_LIST_$*)),--rtl $(file)) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@

# GROUPS
.PHONY: place pictures routed-pictures views checks
place: $(foreach level,$(FLOW_LEVELS),place-$(level))
pictures: $(foreach level,$(FLOW_LEVELS),picture-$(level))
routed-pictures: $(foreach level,$(FLOW_LEVELS),$(B)/$(level)/final/final.png)
views: $(foreach level,$(FLOW_PARTITIONS),views-$(level))
checks: $(foreach level,$(FLOW_LEVELS),check-$(level))

# CI runs the tile through detailed placement, whose netlist the equivalence
# check reads, and holds it to the floorplan and scan targets.
FLOW_CI_TARGETS := place-attn_tile
FLOW_CHECK_TARGETS := check-attn_tile

# CLOCK TREE, ROUTING AND FINISH
# From the tree on, a stage times the slow and the fast corner together and
# both modes, so it gets each corner's libraries and the shift SDC too.
FLOW_VIEW_FF_LIBS := $(foreach level,$(FLOW_PARTITIONS),$(B)/$(level)/views/$(level)_ff.lib)
FLOW_LIBS_SS_attn_tile := $(call flow_corner_libs,SS) $(FLOW_SRAM_LIBS)
FLOW_LIBS_FF_attn_tile := $(call flow_corner_libs,FF) $(FLOW_SRAM_LIBS)
FLOW_LIBS_SS_attn_norm := $(call flow_corner_libs,SS)
FLOW_LIBS_FF_attn_norm := $(call flow_corner_libs,FF)
FLOW_LIBS_SS_sosnar_attn := $(call flow_corner_libs,SS) $(FLOW_VIEW_SS_LIBS)
FLOW_LIBS_FF_sosnar_attn := $(call flow_corner_libs,FF) $(FLOW_VIEW_FF_LIBS)
flow_shift_sdc = $(B)/$(1)/synth/shift.sdc

# With the partitions' routed views, the top's late stages also read each
# partition's finish report of its register clock arrivals, from which they
# time the stream inputs against the chip's mean arrival.
FLOW_PARTITION_CLOCKS := $(if $(filter final,$(FLOW_VIEWS_FROM)),\
  $(foreach instance,u_tile0 u_tile1 u_tile2 u_tile3,$(instance) $(B)/attn_tile/final/clock.rpt) \
  u_norm $(B)/attn_norm/final/clock.rpt)
FLOW_LATE_INPUTS_sosnar_attn := $(if $(FLOW_PARTITION_CLOCKS),$(B)/attn_tile/final/final.def $(B)/attn_norm/final/final.def)
FLOW_LATE_STAMPED_sosnar_attn := $(if $(FLOW_PARTITION_CLOCKS),$(B)/attn_tile/final/clock.rpt $(B)/attn_norm/final/clock.rpt)
FLOW_LATE_ENV_sosnar_attn := $(if $(FLOW_PARTITION_CLOCKS),FLOW_PARTITION_CLOCKS='$(strip $(FLOW_PARTITION_CLOCKS))')

# $(call flow_late_stage,LEVEL,FOLDER,NAME,SCRIPT,INPUT_DEF)
define flow_late_stage
$(B)/$(1)/$(2)/inputs.sha256: FORCE $(5) $(B)/$(1)/floorplan/plan.tcl \
    $(filter $(B)/%,$(FLOW_LEFS_$(1)) $(FLOW_LIBS_SS_$(1)) $(FLOW_LIBS_FF_$(1))) $(FLOW_LATE_INPUTS_$(1))
	$$(call write_stamp,$(4) flow/load.tcl flow/load_corners.tcl constraints/grade.tcl $(PNR_LATE_TCL) $(B)/$(1)/floorplan/plan.tcl $(5) \
	  $(call flow_sdc,$(1)) $(call flow_shift_sdc,$(1)) $(FLOW_LEFS_$(1)) $(FLOW_LIBS_SS_$(1)) $(FLOW_LIBS_FF_$(1)) \
	  $(FLOW_LATE_STAMPED_$(1)),$$(PNR_VERSION))

$(B)/$(1)/$(2)/$(3).def: FLOW_SDC = $(call flow_sdc,$(1))
$(B)/$(1)/$(2)/$(3).def: $(B)/$(1)/$(2)/inputs.sha256
	@$$(call flow_run,$(1),$(4),$(5:.def=.odb),$(B)/$(1)/$(2)/$(3).odb,,FLOW_LIBS_SS='$(strip $(FLOW_LIBS_SS_$(1)))' \
	  FLOW_LIBS_FF='$(strip $(FLOW_LIBS_FF_$(1)))' FLOW_SHIFT_SDC=$(call flow_shift_sdc,$(1)) FLOW_TOOL_TCL=$(PNR_LATE_TCL) \
	  $(FLOW_LATE_ENV_$(1)))

$(B)/$(1)/$(2)/$(3).odb: $(B)/$(1)/$(2)/$(3).def ;
endef

# The GDS is streamed from the final DEF by KLayout, with the platform's
# layer map, and every standard cell's layout merged in. The SRAMs have no
# layout in the platform and stay empty cells.
FLOW_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
FLOW_LAYER_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
FLOW_BLOCK_GDS_sosnar_attn := $(foreach level,$(FLOW_PARTITIONS),$(B)/$(level)/final/final.gds)

define flow_finish
$(call flow_late_stage,$(1),cts,cts,flow/clock_tree.tcl,$(B)/$(1)/place/placed.def)
$(call flow_late_stage,$(1),route,routed,flow/route.tcl,$(B)/$(1)/cts/cts.def)
$(call flow_late_stage,$(1),final,final,flow/finish.tcl,$(B)/$(1)/route/routed.def)

$(B)/$(1)/final/final.v: $(B)/$(1)/final/final.def ;

$(B)/$(1)/final/final.gds: $(B)/$(1)/final/final.def flow/gds.py $(FLOW_LAYER_TECH) $(FLOW_CELL_GDS) $(FLOW_BLOCK_GDS_$(1))
	@echo "$(1): gds.py -> $$@"
	@$(FLOW_PYTHON) flow/gds.py --def $$< --tech $(FLOW_LAYER_TECH) \
	  $(foreach lef,$(FLOW_LEFS_$(1)),--lef $(lef)) $(foreach gds,$(FLOW_CELL_GDS) $(FLOW_BLOCK_GDS_$(1)),--gds $(gds)) \
	  --allow-empty 'fakeram.*' --out $$@ > $(B)/$(1)/final/gds.log 2>&1 || { tail -n 20 $(B)/$(1)/final/gds.log; exit 1; }

.PHONY: cts-$(1) route-$(1) final-$(1) gds-$(1)
cts-$(1): $(B)/$(1)/cts/cts.def
route-$(1): $(B)/$(1)/route/routed.def
final-$(1): $(B)/$(1)/final/final.def
gds-$(1): $(B)/$(1)/final/final.gds
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_finish,$(level))))

.PHONY: final gds
final: $(foreach level,$(FLOW_LEVELS),final-$(level))
gds: $(foreach level,$(FLOW_LEVELS),gds-$(level))
