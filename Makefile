# Physical flow of smu_engine and smu_top on ORFS
#
# Each stage keeps a stamp with the hash of its inputs' content and of the
# stage before it, so a fresh checkout reruns nothing whose inputs are the
# same, and a change reruns the flow from the stage it belongs to.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := engine-place

ROOT := $(CURDIR)

# Speed grade
# 1100 is the released grade. GRADE=1200 builds the same design at 833 ps in
# folders of its own (build/flow_1200 and so on), with the period of
# flow/grade/1200.mk and the settings of flow/LEVEL/grade_1200.mk, and signs
# off the levels smu_engine_1200 and smu_top_1200.
GRADE ?= 1100
include flow/grade/$(GRADE).mk
GRADE_SUFFIX := $(if $(filter 1100,$(GRADE)),,_$(GRADE))
GRADE_FILE := flow/grade/$(GRADE).mk

FLOW := $(ROOT)/build/flow$(GRADE_SUFFIX)
# Each level may run in a folder of its own, so that the top can be placed
# while the engine routes.
FLOW_smu_engine ?= $(FLOW)
FLOW_smu_top ?= $(FLOW)
ORFS_RESULTS = $(FLOW_$(1))/orfs/results/asap7/$(1)/base
NUM_CORES ?= 8
OPENROAD := openroad -no_splash -threads $(NUM_CORES)

# The platform sets DONT_USE_CELLS with '=', so it is given here on the
# command line. DFFHQx4 has Q and no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# A stand-in directory may shadow modules of rtl/ while trying the scripts.
STANDIN ?=

ENGINE_RTL := $(shell tclsh flow/common/rtl_files.tcl $(ROOT)/rtl smu_engine $(abspath $(STANDIN)) 2>/dev/null)
TOP_RTL := $(shell tclsh flow/common/rtl_files.tcl $(ROOT)/rtl smu_top -stop smu_engine $(abspath $(STANDIN)) 2>/dev/null)

FLOORPLAN_TCL := flow/common/util.tcl flow/common/rc.tcl flow/common/post_floorplan.tcl flow/scan/swap.tcl
PLACE_TCL := flow/common/post_global_place.tcl flow/common/post_detail_place.tcl flow/scan/stitch.tcl $(wildcard flow/spares/*.tcl)
CTS_TCL := flow/common/pre_cts.tcl flow/common/post_cts.tcl flow/common/scale_stage_keep.tcl flow/common/early_branch.tcl flow/common/gate_balance.tcl flow/common/hold_mend.tcl

# hash of files' content and some text
hash = $(firstword $(shell (echo '$(2)'; cat $(1)) | sha256sum))

# Stage inputs
smu_engine_synth_in := $(ENGINE_RTL) flow/sdc/smu_engine.sdc flow/smu_engine/config.mk $(GRADE_FILE) $(wildcard flow/smu_engine/grade_$(GRADE).mk)
smu_engine_floorplan_in := flow/smu_engine/layout.mk $(wildcard flow/smu_engine/*.tcl) $(FLOORPLAN_TCL)
smu_engine_place_in := $(PLACE_TCL)
smu_engine_cts_in := $(CTS_TCL)
smu_engine_route_in :=
smu_engine_final_in :=

# The top is built on the engine's views written from its final database.
# An earlier source (4_cts) lets the top start sooner, with a clock latency
# some tens of ps off the routed engine's.
ABSTRACT_SOURCE ?= 6_final
ENGINE_ABSTRACT := $(FLOW_smu_engine)/abstract/$(ABSTRACT_SOURCE)
smu_top_synth_in = $(TOP_RTL) flow/sdc/smu_top.sdc flow/smu_top/config.mk $(GRADE_FILE) $(wildcard flow/smu_top/grade_$(GRADE).mk) \
                   $(wildcard $(ENGINE_ABSTRACT)/smu_engine*)
smu_top_floorplan_in := flow/smu_top/layout.mk flow/smu_top/floorplan.tcl flow/smu_top/io.tcl flow/smu_top/pdn.tcl \
                        $(FLOORPLAN_TCL)
smu_top_place_in := $(PLACE_TCL) flow/smu_top/pre_resize.tcl
smu_top_cts_in := $(CTS_TCL) $(wildcard flow/smu_top/cts/*.tcl)
smu_top_route_in := flow/common/hold_mend.tcl flow/common/gate_balance.tcl flow/common/balance_route.tcl \
                    flow/smu_top/pre_global_route.tcl flow/smu_top/post_global_route.tcl $(wildcard flow/smu_top/cts/*.tcl)
# a grade's own route-stage scripts (flow/smu_top/grade_GRADE/), none for the released grade
smu_top_route_in := $(strip $(smu_top_route_in) $(wildcard flow/smu_top/grade_$(GRADE)/*.tcl))
smu_top_final_in :=

# ORFS targets of each stage
orfs_synth := do-yosys-canonicalize do-yosys do-1_synth
orfs_floorplan := do-floorplan
orfs_place := do-place
orfs_cts := do-cts
orfs_route := do-route
orfs_final := do-finish do-gds

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(FLOW_$(1))/orfs FLOW_VARIANT=base \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' SMU_ROOT=$(ROOT) SMU_GRADE=$(GRADE) \
  SMU_RTL_FILES='$(if $(filter smu_top,$(1)),$(TOP_RTL),$(ENGINE_RTL))' \
  SMU_ENGINE_ABSTRACT=$(ENGINE_ABSTRACT) SMU_ENGINE_GDS=$(call ORFS_RESULTS,smu_engine)/6_final.gds

# $(1) level, $(2) stage, $(3) stage before, $(4) stages after
define stage_rule
$(1)_hash_$(2) = $$(call hash,$$($(1)_$(2)_in),$(2) $$($(1)_hash_$(3)) $(DONT_USE) $$($(1)_$(2)_in))

.PHONY: $(1)-$(2)
$(1)-$(2): $(if $(3),$(1)-$(3))
	@mkdir -p $(FLOW_$(1))/$(1)/stamps
	@stamp=$(FLOW_$(1))/$(1)/stamps/$(2); want=$$($(1)_hash_$(2)); \
	if [ -f $$$$stamp ] && [ "$$$$(cat $$$$stamp)" = "$$$$want" ]; then \
	  echo "$(1) $(2): up to date"; \
	else \
	  for later in $(2) $(4); do rm -f $(FLOW_$(1))/$(1)/stamps/$$$$later; done; \
	  echo "$(1) $(2): running"; \
	  $$(call orfs,$(1)) $(orfs_$(2)) && echo "$$$$want" > $$$$stamp; \
	fi
endef

$(eval $(call stage_rule,smu_engine,synth,,floorplan place cts route final))
$(eval $(call stage_rule,smu_engine,floorplan,synth,place cts route final))
$(eval $(call stage_rule,smu_engine,place,floorplan,cts route final))
$(eval $(call stage_rule,smu_engine,cts,place,route final))
$(eval $(call stage_rule,smu_engine,route,cts,final))
$(eval $(call stage_rule,smu_engine,final,route,))
$(eval $(call stage_rule,smu_top,synth,,floorplan place cts route final))
$(eval $(call stage_rule,smu_top,floorplan,synth,place cts route final))
$(eval $(call stage_rule,smu_top,place,floorplan,cts route final))
$(eval $(call stage_rule,smu_top,cts,place,route final))
$(eval $(call stage_rule,smu_top,route,cts,final))
$(eval $(call stage_rule,smu_top,final,route,))

# Short names
.PHONY: engine-synth engine-floorplan engine-place engine-cts engine-route engine
.PHONY: top-synth top-floorplan top-place top-cts top-route top
engine-synth: smu_engine-synth
engine-floorplan: smu_engine-floorplan
engine-place: smu_engine-place
	$(MAKE) --no-print-directory place-report LEVEL=smu_engine
engine-cts: smu_engine-cts
engine-route: smu_engine-route
engine: smu_engine-land
top-synth: engine-abstract smu_top-synth
top-floorplan: top-synth smu_top-floorplan
top-place: top-floorplan smu_top-place
	$(MAKE) --no-print-directory place-report LEVEL=smu_top
top-cts: top-place smu_top-cts
top-route: top-cts smu_top-route
top: top-route smu_top-land

# Last fixes on the routed top
# flow/smu_top/fix_balance.tcl balances the clock gates again on the routed
# parasitics, one round a session, each round routed and extracted
# (flow/smu_top/fix_extract.tcl) before the next. The clock-leaf step of the
# land stage (flow/common/leaf_slew.tcl) follows, so that the fixes after it
# see its leaves. Then flow/smu_top/fix.tcl mends the misses left and routes
# only the nets it changed, in up to FIX_ROUNDS rounds, each on the
# extracted result of the one before; a round with nothing to mend ends
# them. The result of each round, the last included, is timed at the start
# of the next session, and a round after which the top misses more than
# before it is dropped: the stage goes on from that round's start. The
# final report and GDS are written again. The final stage's own
# database is kept as routed.odb, so that the fixes always start from it.
smu_top_fix_in := flow/smu_top/fix.tcl flow/smu_top/fix_common.tcl flow/smu_top/fix_balance.tcl \
                  flow/smu_top/fix_extract.tcl flow/smu_top/fix_pass.tcl flow/common/gate_balance.tcl \
                  flow/common/leaf_slew.tcl eco/spare_eco.tcl eco/corner_route.tcl eco/b_pass.tcl eco/b_route.tcl
FIX_BALANCE_ROUNDS := 2
FIX_ROUNDS := 3
smu_top_hash_fix = $(call hash,$(smu_top_fix_in),fix $(FIX_BALANCE_ROUNDS) $(FIX_ROUNDS) $(smu_top_hash_final) $(smu_top_fix_in))
FIX_RESULTS = $(call ORFS_RESULTS,smu_top)
FIX_REPORTS = $(FLOW_smu_top)/orfs/reports/asap7/smu_top/base
# Corner passes after a session of the fix stage (flow/smu_top/fix_pass.tcl,
# which routes both nets of each router violation again, and from pass 3 the
# nets of the cells beside a violation or a corner spacing): a pass that
# leaves no fewer corner spacings and router violations than the one before
# is dropped with the lists it wrote, the list of the session's nets among
# them, and line ends are extended at the corners left. A dropped pass 2
# goes on to pass 3, whose way is another; a later dropped pass ends them.
# $(1) is the session's name (reports eco_<name>*).
define fix_passes
stem=$(FIX_REPORTS)/eco_$(1); \
for pass in 2 3 4 5 6 7; do \
  before=$$(cat $${stem}_corners.txt $${stem}_violations.txt 2>/dev/null | wc -l); \
  test $$before -gt 0 || break; \
  cp $(FIX_RESULTS)/6_1_fill.odb $(FIX_RESULTS)/6_1_fill_before.odb; \
  for list in corners violations nets; do cp $${stem}_$$list.txt $${stem}_$${list}_before.txt; done; \
  $(call orfs,smu_top) SMU_ECO_LEVEL=$(1) SMU_ECO_PASS=$$pass \
    run RUN_SCRIPT=$(ROOT)/flow/smu_top/fix_pass.tcl RUN_LOG_NAME_STEM=$(1)_pass$$pass || exit 1; \
  after=$$(cat $${stem}_corners.txt $${stem}_violations.txt 2>/dev/null | wc -l); \
  if [ $$after -ge $$before ]; then \
    mv $(FIX_RESULTS)/6_1_fill_before.odb $(FIX_RESULTS)/6_1_fill.odb; \
    for list in corners violations nets; do mv $${stem}_$${list}_before.txt $${stem}_$$list.txt; done; \
    echo "eco: pass $$pass dropped, $$after corner spacings and router violations left against $$before" | tee -a $$stem.txt; \
    test $$pass -lt 3 || break; \
    continue; \
  fi; \
  rm -f $(FIX_RESULTS)/6_1_fill_before.odb $${stem}_*_before.txt; \
done; \
if [ -s $${stem}_corners.txt ]; then \
  $(call orfs,smu_top) SMU_ECO_LEVEL=$(1) SMU_ECO_PASS=ends SMU_ECO_STEP=extend SMU_ECO_EXTEND_HELD=1 \
    run RUN_SCRIPT=$(ROOT)/eco/b_pass.tcl RUN_LOG_NAME_STEM=$(1)_ends || exit 1; \
fi
endef
.PHONY: smu_top-fix
smu_top-fix: smu_top-final
	@stamp=$(FLOW_smu_top)/smu_top/stamps/fix; want=$(smu_top_hash_fix); \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$want" ]; then \
	  echo "smu_top fix: up to date"; \
	else \
	  echo "smu_top fix: running"; \
	  final=$$(cat $(FLOW_smu_top)/smu_top/stamps/final); \
	  if [ ! -f $(FIX_RESULTS)/routed.stamp ] || [ "$$(cat $(FIX_RESULTS)/routed.stamp)" != "$$final" ]; then \
	    for kind in odb sdc spef gds; do cp $(FIX_RESULTS)/6_final.$$kind $(FIX_RESULTS)/routed.$$kind || exit 1; done; \
	    echo "$$final" > $(FIX_RESULTS)/routed.stamp; \
	  fi; \
	  for name in fix_balance fix_top; do \
	    rm -f $(FIX_REPORTS)/eco_$$name.txt $(FIX_REPORTS)/eco_$${name}_nets.txt \
	      $(FIX_REPORTS)/eco_$${name}_corners.txt $(FIX_REPORTS)/eco_$${name}_blocked.txt \
	      $(FIX_REPORTS)/eco_$${name}_violations.txt $(FIX_REPORTS)/eco_$${name}_violations_blocked.txt; \
	  done; \
	  start=routed; \
	  for round in $$(seq 1 $(FIX_BALANCE_ROUNDS)); do \
	    $(call orfs,smu_top) SMU_FIX_START=$$start SMU_FIX_ROUND=$$round \
	      run RUN_SCRIPT=$(ROOT)/flow/smu_top/fix_balance.tcl RUN_LOG_NAME_STEM=fix_balance$$round || exit 1; \
	    test ! -f $(FIX_RESULTS)/balance_unchanged || break; \
	    $(call fix_passes,fix_balance); \
	    for kind in odb sdc; do cp $(FIX_RESULTS)/6_1_fill.$$kind $(FIX_RESULTS)/balanced.$$kind || exit 1; done; \
	    $(call orfs,smu_top) SMU_FIX_START=balanced \
	      run RUN_SCRIPT=$(ROOT)/flow/smu_top/fix_extract.tcl RUN_LOG_NAME_STEM=fix_extract$$round || exit 1; \
	    start=balanced; \
	  done; \
	  $(call orfs,smu_top) CORNERS=typ SMU_LEAF_START=$$start \
	    run RUN_SCRIPT=$(ROOT)/flow/common/leaf_slew.tcl RUN_LOG_NAME_STEM=fix_leaf_slew || exit 1; \
	  if [ -f $(FIX_RESULTS)/leaf_slew_fixed ]; then \
	    $(call leaf_passes,smu_top,$(FIX_RESULTS),leafed); \
	    $(call orfs,smu_top) SMU_FIX_START=leafed \
	      run RUN_SCRIPT=$(ROOT)/flow/smu_top/fix_extract.tcl RUN_LOG_NAME_STEM=fix_extract_leaf || exit 1; \
	    start=leafed; \
	  fi; \
	  prev=$$start; \
	  for round in $$(seq 1 $$(($(FIX_ROUNDS) + 1))); do \
	    rm -f $(FIX_RESULTS)/fix_clean $(FIX_RESULTS)/fix_worse; \
	    check=$$(test $$round -gt $(FIX_ROUNDS) && echo 1 || echo 0); \
	    $(call orfs,smu_top) SMU_FIX_START=$$start SMU_FIX_ROUND=$$round SMU_FIX_CHECK=$$check \
	      run RUN_SCRIPT=$(ROOT)/flow/smu_top/fix.tcl RUN_LOG_NAME_STEM=fix_top$$round || exit 1; \
	    if [ -f $(FIX_RESULTS)/fix_worse ]; then \
	      for kind in odb sdc; do cp $(FIX_RESULTS)/$$prev.$$kind $(FIX_RESULTS)/6_1_fill.$$kind || exit 1; done; \
	      break; \
	    fi; \
	    test ! -f $(FIX_RESULTS)/fix_clean || break; \
	    $(call fix_passes,fix_top); \
	    test ! -s $${stem}_corners.txt && test ! -s $${stem}_violations.txt || \
	      { echo "smu_top fix: round $$round left corner spacings or router violations, which the next round routes again and sign-off's routing check reads:"; \
	        cat $${stem}_corners.txt $${stem}_violations.txt; }; \
	    for kind in odb sdc; do cp $(FIX_RESULTS)/6_1_fill.$$kind $(FIX_RESULTS)/fixed$$round.$$kind || exit 1; done; \
	    $(call orfs,smu_top) SMU_FIX_START=fixed$$round \
	      run RUN_SCRIPT=$(ROOT)/flow/smu_top/fix_extract.tcl RUN_LOG_NAME_STEM=fix_extract_fixed$$round || exit 1; \
	    prev=$$start; \
	    start=fixed$$round; \
	  done; \
	  $(call orfs,smu_top) do-6_report || exit 1; \
	  cp $(FIX_RESULTS)/6_1_fill.sdc $(FIX_RESULTS)/6_final.sdc; \
	  $(call orfs,smu_top) do-gds || exit 1; \
	  grep "^fix:\|^eco:" $(FIX_REPORTS)/eco_fix_balance.txt $(FIX_REPORTS)/eco_fix_top.txt; \
	  echo "$$want" > $$stamp; \
	fi

# Landings for the metal-only respin
# flow/common/landings.tcl lands every pin of the spare and revision tie
# cells on one V1 via inside the pin (step land), then gives each open spare
# output a net and an M2 stub of its own (step stubs, in a process of its
# own), each step routing only the nets it changed, with every other net
# held. Corner passes follow as in the fix stage, and the line-end
# step of the B stepping where corner spacings are left, then its check,
# and the final report and GDS are written again. The database before it is
# kept as unlanded.odb, so that the stage always starts from it. It is the
# last stage of each level, after the engine's final stage and the top's fix.
# Before the landings, a leaf of the clock tree whose pins read over the TT
# slew limit gets a stronger driver (flow/common/leaf_slew.tcl, which
# changes nothing where no leaf is over), with the corner passes below, and
# the result becomes the stage's start.
land_in := flow/common/landings.tcl flow/common/leaf_slew.tcl flow/smu_top/fix_common.tcl eco/spare_eco.tcl \
  eco/corner_route.tcl eco/b_pass.tcl eco/b_route.tcl
# Corner passes of the leaf step: $(1) level, $(2) results folder, $(3) name
# of the result's copy, from which the next step starts
define leaf_passes
leaf_stem=$(FLOW_$(1))/orfs/reports/asap7/$(1)/base/eco_leaf_slew; \
for pass in 2 3 4 5; do \
  test -s $${leaf_stem}_corners.txt || test -s $${leaf_stem}_violations.txt || break; \
  $(call orfs,$(1)) SMU_ECO_LEVEL=leaf_slew SMU_ECO_PASS=$$pass \
    run RUN_SCRIPT=$(ROOT)/eco/corner_route.tcl RUN_LOG_NAME_STEM=leaf_slew_pass$$pass || exit 1; \
done; \
if [ -s $${leaf_stem}_corners.txt ]; then \
  $(call orfs,$(1)) SMU_ECO_LEVEL=leaf_slew SMU_ECO_PASS=ends SMU_ECO_STEP=extend \
    run RUN_SCRIPT=$(ROOT)/eco/b_pass.tcl RUN_LOG_NAME_STEM=leaf_slew_ends || exit 1; \
fi; \
if [ -s $${leaf_stem}_corners.txt ] || [ -s $${leaf_stem}_violations.txt ]; then \
  echo "$(1) land: the leaf step left corner spacings or router violations"; exit 1; \
fi; \
for kind in odb sdc; do cp $(2)/6_1_fill.$$kind $(2)/$(3).$$kind || exit 1; done
endef
smu_engine_hash_land = $(call hash,$(land_in),land $(smu_engine_hash_final) $(land_in))
smu_top_hash_land = $(call hash,$(land_in),land $(smu_top_hash_fix) $(land_in))
land_orfs = $(call orfs,$(1)) SMU_ECO_LEVEL=land_$(1) SMU_ECO_KEEP_M1=1
define land_recipe
@stamp=$(FLOW_$(1))/$(1)/stamps/land; want=$($(1)_hash_land); \
results=$(call ORFS_RESULTS,$(1)); stem=$(FLOW_$(1))/orfs/reports/asap7/$(1)/base/eco_land_$(1); \
if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$want" ]; then \
  echo "$(1) land: up to date"; \
else \
  echo "$(1) land: running"; \
  before=$$(cat $(FLOW_$(1))/$(1)/stamps/$(2)); \
  if [ ! -f $$results/unlanded.stamp ] || [ "$$(cat $$results/unlanded.stamp)" != "$$before" ]; then \
    for kind in odb sdc spef gds; do cp $$results/6_final.$$kind $$results/unlanded.$$kind || exit 1; done; \
    echo "$$before" > $$results/unlanded.stamp; \
  fi; \
  $(call orfs,$(1)) CORNERS=typ SMU_LEAF_START=unlanded \
    run RUN_SCRIPT=$(ROOT)/flow/common/leaf_slew.tcl RUN_LOG_NAME_STEM=leaf_slew || exit 1; \
  if [ -f $$results/leaf_slew_fixed ]; then $(call leaf_passes,$(1),$$results,unlanded); fi; \
  rm -f $${stem}_corners.txt $${stem}_blocked.txt $${stem}_violations.txt $${stem}_violations_blocked.txt \
    $${stem}_stub_skip.txt $${stem}_stub_retry; \
  $(call land_orfs,$(1)) SMU_LAND_STEP=land SMU_LAND_START=unlanded \
    run RUN_SCRIPT=$(ROOT)/flow/common/landings.tcl RUN_LOG_NAME_STEM=land || exit 1; \
  for try in 1 2 3 4; do \
    $(call land_orfs,$(1)) SMU_LAND_STEP=stubs \
      run RUN_SCRIPT=$(ROOT)/flow/common/landings.tcl RUN_LOG_NAME_STEM=land_stubs$$try && break; \
    test -f $${stem}_stub_retry && test $$try -lt 4 || exit 1; \
    rm -f $${stem}_stub_retry; \
  done; \
  for pass in 2 3 4 5; do \
    before=$$(cat $${stem}_corners.txt $${stem}_violations.txt 2>/dev/null | wc -l); \
    test $$before -gt 0 || break; \
    cp $$results/6_1_fill.odb $$results/6_1_fill_before.odb; \
    for list in corners violations; do cp $${stem}_$$list.txt $${stem}_$${list}_before.txt; done; \
    $(call land_orfs,$(1)) SMU_ECO_PASS=$$pass \
      run RUN_SCRIPT=$(ROOT)/eco/corner_route.tcl RUN_LOG_NAME_STEM=land_pass$$pass || exit 1; \
    after=$$(cat $${stem}_corners.txt $${stem}_violations.txt 2>/dev/null | wc -l); \
    if [ $$after -ge $$before ]; then \
      mv $$results/6_1_fill_before.odb $$results/6_1_fill.odb; \
      for list in corners violations; do mv $${stem}_$${list}_before.txt $${stem}_$$list.txt; done; \
      echo "eco: pass $$pass dropped, $$after corner spacings and router violations left against $$before" | tee -a $$stem.txt; \
      break; \
    fi; \
    rm -f $$results/6_1_fill_before.odb $${stem}_*_before.txt; \
  done; \
  if [ -s $${stem}_corners.txt ]; then \
    $(call land_orfs,$(1)) SMU_ECO_PASS=ends SMU_ECO_STEP=extend \
      run RUN_SCRIPT=$(ROOT)/eco/b_pass.tcl RUN_LOG_NAME_STEM=land_ends || exit 1; \
  fi; \
  $(call land_orfs,$(1)) SMU_LAND_STEP=check \
    run RUN_SCRIPT=$(ROOT)/flow/common/landings.tcl RUN_LOG_NAME_STEM=land_check || exit 1; \
  $(call orfs,$(1)) do-6_report || exit 1; \
  cp $$results/6_1_fill.sdc $$results/6_final.sdc; \
  $(call orfs,$(1)) do-gds || exit 1; \
  grep "^land:\|^eco: pass" $$stem.txt; \
  echo "$$want" > $$stamp; \
fi
endef
.PHONY: smu_engine-land smu_top-land
smu_engine-land: smu_engine-final
	$(call land_recipe,smu_engine,final)
smu_top-land: smu_top-fix
	$(call land_recipe,smu_top,fix)

# Engine abstract for the top
# One corner a session: with both loaded, the fast view gets the slow
# clock-to-output.
abstract_stage := $(strip $(if $(filter 3_%,$(ABSTRACT_SOURCE)),place) $(if $(filter 4_%,$(ABSTRACT_SOURCE)),cts) \
  $(if $(filter 5_%,$(ABSTRACT_SOURCE)),route) $(if $(filter 6_%,$(ABSTRACT_SOURCE)),land))
.PHONY: engine-abstract
engine-abstract: smu_engine-$(abstract_stage)
	@mkdir -p $(ENGINE_ABSTRACT)
	@want=$$(cat $(FLOW_smu_engine)/smu_engine/stamps/$(abstract_stage))-$(ABSTRACT_SOURCE)-$$(sha256sum < flow/common/abstract.tcl | cut -c1-16); \
	if [ -f $(ENGINE_ABSTRACT)/stamp ] && [ "$$(cat $(ENGINE_ABSTRACT)/stamp)" = "$$want" ]; then \
	  echo "smu_engine abstract: up to date"; \
	else \
	  for corner in slow fast typ; do \
	    $(call orfs,smu_engine) run RUN_SCRIPT=$(ROOT)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=smu_abstract_$$corner \
	      CORNERS=$$corner SMU_CORNERS_ALL="slow fast" ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) \
	      SMU_ABSTRACT_DIR=$(ENGINE_ABSTRACT) > $(FLOW_smu_engine)/smu_engine/abstract_$$corner.log 2>&1 || exit 1; \
	  done; \
	  echo "$$want" > $(ENGINE_ABSTRACT)/stamp; \
	fi

# Placement report and picture
LEVEL ?= smu_engine
.PHONY: place-report
place-report:
	@mkdir -p runs $(FLOW_$(LEVEL))/$(LEVEL)
	$(call orfs,$(LEVEL)) run RUN_SCRIPT=$(ROOT)/flow/common/report_place.tcl RUN_LOG_NAME_STEM=smu_place_report \
	  SMU_REPORT=$(ROOT)/runs/$(LEVEL)$(GRADE_SUFFIX)_place.txt > $(FLOW_$(LEVEL))/$(LEVEL)/place_report.log 2>&1
	@cat runs/$(LEVEL)$(GRADE_SUFFIX)_place.txt
	SMU_ROOT=$(ROOT) SMU_DB=$(call ORFS_RESULTS,$(LEVEL))/3_place.odb SMU_BOXES=$(FLOW_$(LEVEL))/$(LEVEL)/place_boxes.txt \
	  $(OPENROAD) -exit flow/common/image.tcl > $(FLOW_$(LEVEL))/$(LEVEL)/image.log 2>&1
	klayout -b -r flow/common/image.py -rd boxes=$(FLOW_$(LEVEL))/$(LEVEL)/place_boxes.txt \
	  -rd out=runs/$(LEVEL)$(GRADE_SUFFIX)_place.png

# Floorplan checks
.PHONY: check-floorplan check-floorplan-selftest
check-floorplan:
	SMU_ROOT=$(ROOT) SMU_LEVEL=smu_engine SMU_DB=$(call ORFS_RESULTS,smu_engine)/3_place.odb \
	  $(OPENROAD) -exit scripts/check_floorplan.tcl
	@if [ -f $(call ORFS_RESULTS,smu_top)/3_place.odb ]; then \
	  SMU_ROOT=$(ROOT) SMU_LEVEL=smu_top SMU_DB=$(call ORFS_RESULTS,smu_top)/3_place.odb \
	    $(OPENROAD) -exit scripts/check_floorplan.tcl; \
	fi

# The check must fail on a copy with one west pin moved to the east edge.
SMU_SELFTEST_DB ?= $(call ORFS_RESULTS,smu_engine)/3_place.odb
check-floorplan-selftest:
	@mkdir -p $(FLOW)/selftest
	SMU_ROOT=$(ROOT) SMU_DB=$(SMU_SELFTEST_DB) \
	  SMU_DAMAGED=$(FLOW)/selftest/damaged_3_place.odb \
	  $(OPENROAD) -exit flow/common/damage.tcl
	@if SMU_ROOT=$(ROOT) SMU_LEVEL=smu_engine SMU_DB=$(FLOW)/selftest/damaged_3_place.odb \
	    $(OPENROAD) -exit scripts/check_floorplan.tcl > $(FLOW)/selftest/check.log 2>&1; then \
	  cat $(FLOW)/selftest/check.log; echo "selftest: the damaged copy passed the check"; exit 1; \
	elif ! grep -q "^FAIL: chain 0 ends at" $(FLOW)/selftest/check.log; then \
	  cat $(FLOW)/selftest/check.log; echo "selftest: the damaged copy failed, but not on chain 0's end"; exit 1; \
	else \
	  grep -E "^(FAIL|check)" $(FLOW)/selftest/check.log; echo "selftest: the damaged copy failed as it should"; \
	fi

# Landings for the respin: every signal pin of the spare and revision tie
# cells on one V1 via inside the pin, and no stub at a corner spacing
# (flow/common/landings.tcl, the last step of each level's land stage). The
# self-test reads the engine's database from before that stage, which must
# fail.
land_check = SMU_ROOT=$(ROOT) SMU_COMMON_DIR=$(ROOT)/flow/common SMU_LAND_STEP=check SMU_DB=$(1) \
  $(OPENROAD) -exit flow/common/landings.tcl
.PHONY: check-landings check-landings-selftest
check-landings:
	$(call land_check,$(call ORFS_RESULTS,smu_engine)/6_final.odb) 2>&1 | grep "^land:"
	$(call land_check,$(call ORFS_RESULTS,smu_top)/6_final.odb) 2>&1 | grep "^land:"
check-landings-selftest:
	@mkdir -p $(FLOW)/selftest
	@if $(call land_check,$(call ORFS_RESULTS,smu_engine)/unlanded.odb) > $(FLOW)/selftest/landings.log 2>&1; then \
	  tail -3 $(FLOW)/selftest/landings.log; echo "selftest: the engine before its land stage passed"; exit 1; \
	fi
	@grep "^land: check\|SMU-ERROR" $(FLOW)/selftest/landings.log; \
	  echo "selftest: the engine before its land stage failed as it should"

# CI: the engine through global and detailed placement, held to its
# constraints after global placement. The
# check fails on a constraint that matches nothing, an unconstrained endpoint,
# an illegal macro or a supply pin off its net.
.PHONY: ci-place
ci-place:
	$(MAKE) --no-print-directory smu_engine-floorplan
	$(call orfs,smu_engine) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp
	$(call orfs,smu_engine) run RUN_SCRIPT=$(ROOT)/flow/common/ci_checks.tcl RUN_LOG_NAME_STEM=smu_ci_checks \
	  2>&1 | tee $(FLOW)/smu_engine/ci_checks.log
	@! grep -E "STA-[0-9]+\] ((port|pin|instance|net|clock|cell|lib cell|library) '.*' not found|no valid objects)" \
	  $(FLOW)/smu_engine/ci_checks.log
	@grep -q "^ci checks: pass" $(FLOW)/smu_engine/ci_checks.log

# CI: the top synthesized against an engine abstract written from the
# engine's global placement, so that early sign-off can judge the top's
# constraints without the engine's clock tree. Slack is not judged there.
# The speed grade's top is synthesized against the same views
# (CI_ABSTRACT of the released grade's folder), since the engine has the same
# ports and footprint in both grades.
CI_ABSTRACT ?= $(FLOW)/abstract_ci/smu_engine
.PHONY: engine-abstract-ci top-synth-ci
engine-abstract-ci:
	@mkdir -p $(CI_ABSTRACT)
	for corner in slow fast typ; do \
	  $(call orfs,smu_engine) run RUN_SCRIPT=$(ROOT)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=smu_abstract_ci_$$corner \
	    CORNERS=$$corner SMU_CORNERS_ALL="slow fast" ABSTRACT_SOURCE=3_3_place_gp SMU_ABSTRACT_DIR=$(CI_ABSTRACT) \
	    > $(FLOW)/smu_engine/abstract_ci_$$corner.log 2>&1 || exit 1; \
	done

top-synth-ci:
	$(call orfs,smu_top) FLOW_VARIANT=ci SMU_ENGINE_ABSTRACT=$(CI_ABSTRACT) $(orfs_synth)

# Slack of the requantizer's scale stage (kept at 500 ps for the B stepping),
# on the routed base unless SCALE_STAGE names an earlier stage
SCALE_STAGE ?= 6_final
.PHONY: scale-stage-report
scale-stage-report:
	$(call orfs,smu_engine) SMU_REPORT_STAGE=$(SCALE_STAGE) run RUN_SCRIPT=$(ROOT)/flow/common/report_scale_stage.tcl \
	  RUN_LOG_NAME_STEM=smu_scale_stage 2>&1 | tee $(FLOW)/smu_engine/scale_stage.log | grep "^scale stage"

# Estimate of the B stepping's NaN flag path on the base top, in two parts
# at the spare flop by each engine's spare_out pin
.PHONY: flag-hook-report
flag-hook-report:
	$(call orfs,smu_top) CORNERS=slow run RUN_SCRIPT=$(ROOT)/flow/smu_top/report_flag_hook.tcl \
	  RUN_LOG_NAME_STEM=smu_flag_hook 2>&1 | tee $(FLOW)/smu_top/flag_hook.log | grep "^flag hook"

# Sign-off of both levels and both revisions from a clean checkout: the flow
# to GDS, the views of the engine for the top, every check of the sign-off
# command, the project's own scripts and the B-stepping ECOs. Independent
# steps run side by side (scripts/signoff_all.sh gives the order). Each step
# runs even when one before it failed, and the target fails at the end if any
# did. The sign-off runs then take SIGNOFF_ALL_JOBS threads each.
SIGNOFF_OUT := $(ROOT)/build/signoff
SIGNOFF_ALL_JOBS ?= 4
# Threads of the engine and top steps, which lie on the critical path, and
# of the top-level sign-off runs, which follow the top
SIGNOFF_FLOW_CORES ?= $(NUM_CORES)
SIGNOFF_LATE_JOBS ?= $(SIGNOFF_ALL_JOBS)
# Both grades by default, side by side; GRADES=1100 or GRADES=1200 runs one.
GRADES ?= 1100 1200
.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_OUT)
	SIGNOFF_OUT=$(SIGNOFF_OUT) MAKE="$(MAKE)" SIGNOFF_JOBS=$(SIGNOFF_ALL_JOBS) GRADES="$(GRADES)" \
	  SIGNOFF_RECORD=$(if $(findstring --record,$(SIGNOFF_ARGS)),1) FLOW_CORES=$(SIGNOFF_FLOW_CORES) SIGNOFF_LATE_JOBS=$(SIGNOFF_LATE_JOBS) \
	  bash scripts/signoff_all.sh

.PHONY: signoff-run reset-xcheck
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
# Threads of one sign-off run; make signoff runs them beside flow stages.
SIGNOFF_JOBS ?= $(NUM_CORES)
signoff-run:
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/$(LEVEL_CONFIG).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$(LEVEL_CONFIG) \
	  2>&1 | tee $(SIGNOFF_OUT)/$(LEVEL_CONFIG).log

reset-xcheck:
	bash scripts/reset_xcheck.sh $(if $(filter b,$(REVISION)),--sources $(ECO_SOURCES) --work $(ROOT)/build/xsim/reset_xcheck_b)

# The README's test command
.PHONY: ci
ci:
	bash scripts/ci.sh

# Handoff of both levels and both revisions from their final databases: GDS,
# netlist, abstract LEF, Liberty per corner (each written in a session of its
# own), the sign-off run's SPEF per corner and the SDC per mode, with the
# grade's period written in. The B stepping's views come from the ECO's
# databases and B sign-off runs.
HANDOFF := $(FLOW)/handoff
# $(1) level, $(2) revision, $(3) flow call, $(4) results folder, $(5) sign-off folder
define handoff_level
	@mkdir -p $(HANDOFF)/$(2)/$(1)
	cp $(4)/6_final.gds $(4)/6_final.v $(HANDOFF)/$(2)/$(1)/
	for corner in SS TT FF; do \
	  cp $(5)/parasitics/$$corner.spef $(HANDOFF)/$(2)/$(1)/$(1)_$$corner.spef || exit 1; \
	done
	for mode in "" _shift; do \
	  sed 's/^set \(clk_period\|crossing_bound\) 909$$/set \1 $(SMU_CLK_PERIOD)/' flow/sdc/$(1)$$mode.sdc \
	    > $(HANDOFF)/$(2)/$(1)/$(1)$$mode.sdc || exit 1; \
	done
	for corner in slow fast typ; do \
	  $(3) run RUN_SCRIPT=$(ROOT)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=smu_handoff_$$corner \
	    CORNERS=$$corner SMU_CORNERS_ALL="slow fast" ABSTRACT_SOURCE=6_final SMU_ABSTRACT_DIR=$(HANDOFF)/$(2)/$(1) \
	    > $(HANDOFF)/$(2)/$(1)/abstract_$$corner.log 2>&1 || exit 1; \
	done
endef
# handoff-views writes from the final databases as they stand.
.PHONY: handoff handoff-views
handoff: engine top
	$(MAKE) --no-print-directory handoff-views

# The speed grade's B stepping is not in its first release, so GRADE=1200
# writes the base revision alone.
handoff-views:
	$(call handoff_level,smu_engine,base,$(call orfs,smu_engine),$(call ORFS_RESULTS,smu_engine),$(SIGNOFF_OUT)/smu_engine$(GRADE_SUFFIX))
	$(call handoff_level,smu_top,base,$(call orfs,smu_top),$(call ORFS_RESULTS,smu_top),$(SIGNOFF_OUT)/smu_top$(GRADE_SUFFIX))
ifeq ($(GRADE),1100)
	$(call handoff_level,smu_engine,b_step,$(call eco_orfs,smu_engine),$(call ECO_RESULTS,smu_engine),$(SIGNOFF_OUT)/smu_engine_b)
	$(call handoff_level,smu_top,b_step,$(call eco_orfs,smu_top) SMU_ENGINE_ABSTRACT=$(ECO_ENGINE_VIEWS),$(call ECO_RESULTS,smu_top),$(SIGNOFF_OUT)/smu_top_b)
endif
	find $(HANDOFF) -type f ! -name '*.log' | sort

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW)

# Layout checks
# Spares, SLVT share and utilization of both levels, and the clock trees at
# both corners, on the final databases unless CHECK_DB_<level> names others.
# Scratch files go to build/checks, never into a flow folder.
CHECKS := $(ROOT)/build/checks$(GRADE_SUFFIX)
CHECK_DB_smu_engine ?= $(call ORFS_RESULTS,smu_engine)/6_final.odb
CHECK_DB_smu_top ?= $(call ORFS_RESULTS,smu_top)/6_final.odb
CHECK_OPENROAD := timeout 1800 openroad -no_splash -threads 2 -exit
check_cells = SMU_ROOT=$(ROOT) SMU_LEVEL=$(1) SMU_DB=$(2) $(CHECK_OPENROAD) scripts/check_cells.tcl

.PHONY: check-layout check-layout-selftest clock-report clock-report-selftest
check-layout:
	@status=0; \
	$(call check_cells,smu_engine,$(CHECK_DB_smu_engine)) || status=1; \
	$(call check_cells,smu_top,$(CHECK_DB_smu_top)) || status=1; \
	exit $$status

# A copy of each level without the spares around its cluster register and
# with every RVT cell made SLVT must fail on reach, cluster and SLVT share,
# and the top's, without the spare flops by u_engine0's spare_out, on the
# flag hook too.
define layout_selftest
	@mkdir -p $(CHECKS)/selftest/$(1)
	SMU_ROOT=$(ROOT) SMU_DB=$(CHECK_DB_$(1)) SMU_DAMAGED=$(CHECKS)/selftest/$(1)/$(notdir $(CHECK_DB_$(1))) \
	  $(CHECK_OPENROAD) scripts/damage_cells.tcl > $(CHECKS)/selftest/$(1)/damage.log 2>&1
	@log=$(CHECKS)/selftest/$(1)/check.log; \
	if $(call check_cells,$(1),$(CHECKS)/selftest/$(1)/$(notdir $(CHECK_DB_$(1)))) > $$log 2>&1; then \
	  cat $$log; echo "selftest: the damaged $(1) passed the check"; exit 1; \
	fi; \
	for target in "spare reach" "spare cluster" "SLVT" $(if $(filter smu_top,$(1)),"flag hook"); do \
	  if ! grep -q "^FAIL: $$target" $$log; then \
	    cat $$log; echo "selftest: the damaged $(1) did not fail on $$target"; exit 1; \
	  fi; \
	done; \
	grep -E "^(FAIL|check_cells)" $$log; echo "selftest: the damaged $(1) failed as it should"
endef
check-layout-selftest:
	$(call layout_selftest,smu_engine)
	$(call layout_selftest,smu_top)

# One corner a session, with the corner's own Liberty
clock_report = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(CHECKS)/orfs FLOW_VARIANT=base NUM_CORES=2 SMU_ROOT=$(ROOT) SMU_GRADE=$(GRADE) \
  SMU_ENGINE_ABSTRACT=$(ENGINE_ABSTRACT) \
  CORNERS=$(2) SMU_DB=$(3) SMU_REPORT=$(4) \
  run RUN_SCRIPT=$(ROOT)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$(2)
clock-report:
	@mkdir -p $(CHECKS)
	@status=0; \
	for level in smu_engine smu_top; do \
	  for corner in slow fast; do \
	    rm -f $(CHECKS)/$${level}_clock_$$corner.txt; \
	  done; \
	done; \
	for corner in slow fast; do \
	  timeout 1800 $(call clock_report,smu_engine,$$corner,$(CHECK_DB_smu_engine),$(CHECKS)/smu_engine_clock_$$corner.txt) \
	    > $(CHECKS)/smu_engine_clock_$$corner.log 2>&1 || status=1; \
	  timeout 1800 $(call clock_report,smu_top,$$corner,$(CHECK_DB_smu_top),$(CHECKS)/smu_top_clock_$$corner.txt) \
	    > $(CHECKS)/smu_top_clock_$$corner.log 2>&1 || status=1; \
	done; \
	for level in smu_engine smu_top; do \
	  for corner in slow fast; do \
	    if [ -s $(CHECKS)/$${level}_clock_$$corner.txt ]; then \
	      cat $(CHECKS)/$${level}_clock_$$corner.txt; \
	    else \
	      tail -3 $(CHECKS)/$${level}_clock_$$corner.log; echo "clock_report: $$level $$corner not measured"; status=1; \
	    fi; \
	    echo; \
	  done; \
	done; \
	exit $$status

# The report must fail on a copy of the engine with one register taken off
# its clock.
CLOCK_SELFTEST = $(CHECKS)/selftest/clock/$(notdir $(CHECK_DB_smu_engine))
clock-report-selftest:
	@mkdir -p $(dir $(CLOCK_SELFTEST))
	SMU_ROOT=$(ROOT) SMU_DB=$(CHECK_DB_smu_engine) SMU_DAMAGED=$(CLOCK_SELFTEST) \
	  $(CHECK_OPENROAD) scripts/damage_clock.tcl > $(dir $(CLOCK_SELFTEST))damage.log 2>&1
	@log=$(dir $(CLOCK_SELFTEST))report.log; \
	if timeout 1800 $(call clock_report,smu_engine,slow,$(CLOCK_SELFTEST),$(dir $(CLOCK_SELFTEST))report.txt) > $$log 2>&1; then \
	  cat $(dir $(CLOCK_SELFTEST))report.txt; echo "selftest: the damaged engine was measured"; exit 1; \
	fi; \
	if ! grep -q "^FAIL: clock pin .* is not connected" $$log; then \
	  tail -5 $$log; echo "selftest: the damaged engine did not fail on its loose clock pin"; exit 1; \
	fi; \
	grep -E "^(FAIL|clock_report)" $$log; echo "selftest: the damaged engine failed as it should"

# B stepping
# The base sources and flow stay as they are. eco/b_step.patch is applied to
# a copy of rtl, tb, tests and model, whose cases are generated again, and
# the ECO scripts rewire spare cells of each level's base database into the
# b_step variant under build/eco. Only V1 and M2 upwards may change.
ECO ?= $(ROOT)/build/eco$(GRADE_SUFFIX)
ECO_SOURCES := $(ECO)/sources
ECO_RESULTS = $(ECO)/orfs/results/asap7/$(1)/b_step
ECO_ENGINE_RTL = $(shell tclsh flow/common/rtl_files.tcl $(ECO_SOURCES)/rtl smu_engine)
ECO_TOP_RTL = $(shell tclsh flow/common/rtl_files.tcl $(ECO_SOURCES)/rtl smu_top -stop smu_engine)
ECO_ENGINE_VIEWS := $(ECO)/abstract/smu_engine
eco_orfs = $(call orfs,$(1)) WORK_HOME=$(ECO)/orfs FLOW_VARIANT=b_step SMU_ECO_KEEP_M1=1

# REVISION=b runs flat-timing, scan-sim and reset-xcheck on the B stepping:
# the ECO's final netlists and SPEF and the patched sources, with results in
# folders of their own.
REVISION ?= base
ifeq ($(filter base b,$(REVISION)),)
$(error REVISION is base or b, not $(REVISION))
endif
REVISION_SUFFIX := $(if $(filter b,$(REVISION)),_b)
REVISION_RESULTS = $(if $(filter b,$(REVISION)),$(call ECO_RESULTS,$(1)),$(call ORFS_RESULTS,$(1)))

.PHONY: eco-sources eco-engine eco-top eco-xor eco-xor-selftest eco-untouched eco-untouched-selftest eco-corners
eco-sources:
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb tests model $(ECO_SOURCES)/
	rm -rf $(ECO_SOURCES)/tests/cases
	patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch < eco/b_step.patch
	python3 $(ECO_SOURCES)/tests/gen_cases.py

# The detailed router does not check corner spacing against held wiring, so
# while the ECO's nets keep some, those nets are routed again with blockages
# at the corners, up to pass 5; nets with router violations left are routed
# again in the same way, each pin that had a V1 via in the base on that via
# alone (eco/b_pass.tcl). Every pass runs in a new process, because a second
# route in one session ignores new blockages and still routes nets of its
# first call that were held since. A pass that leaves no fewer corners and
# violations than it found is dropped with its lists, and the passes stop
# there. Line ends at the corners left are then extended past each other.
eco_pass = $(call eco_orfs,$(1)) $(3) SMU_ECO_LEVEL=$(2) SMU_ECO_PASS=$(4) SMU_ECO_STEP=$(5) \
  run RUN_SCRIPT=$(ROOT)/eco/b_pass.tcl RUN_LOG_NAME_STEM=eco_$(2)_pass$(4)
eco_corner_passes = stem=$(ECO)/orfs/reports/asap7/$(1)/b_step/eco_$(2); results=$(call ECO_RESULTS,$(1)); \
  for pass in 2 3 4 5; do \
    before=$$(cat $${stem}_corners.txt $${stem}_violations.txt 2>/dev/null | wc -l); \
    test $$before -gt 0 || break; \
    cp $$results/6_1_fill.odb $$results/6_1_fill_before.odb; \
    for list in corners violations; do cp $${stem}_$$list.txt $${stem}_$${list}_before.txt; done; \
    $(call eco_pass,$(1),$(2),$(3),$$pass,route) || exit 1; \
    after=$$(cat $${stem}_corners.txt $${stem}_violations.txt 2>/dev/null | wc -l); \
    if [ $$after -ge $$before ]; then \
      mv $$results/6_1_fill_before.odb $$results/6_1_fill.odb; \
      for list in corners violations; do mv $${stem}_$${list}_before.txt $${stem}_$$list.txt; done; \
      echo "eco: pass $$pass dropped, $$after corner spacings and router violations left against $$before" | tee -a $$stem.txt; \
      break; \
    fi; \
    rm -f $$results/6_1_fill_before.odb $${stem}_*_before.txt; \
  done; \
  if [ -s $${stem}_corners.txt ]; then \
    $(call eco_pass,$(1),$(2),$(3),ends,extend) || exit 1; \
  fi

# The first route of the ECO lands every pin on its base via alone, and the
# detailed router stops (DRT-0255) where it finds no path from such a point
# to a pin. The spares of that connection then go out of the pool (the
# file eco_<level>_exclude.txt, read by eco_spares: the pin's cell and every
# spare within 1.5 um of the point) and the ECO runs again from the base, up
# to ten tries.
eco_try = log=$(ECO)/orfs/logs/asap7/$(1)/b_step/eco_$(2).log; \
  exclude=$(ECO)/orfs/reports/asap7/$(1)/b_step/eco_$(2)_exclude.txt; rm -f $$exclude; \
  for try in 1 2 3 4 5 6 7 8 9 10; do \
    if $(call eco_orfs,$(1)) $(3) SMU_ECO_START=base SMU_ECO_EXCLUDE=$$exclude \
        run RUN_SCRIPT=$(4) RUN_LOG_NAME_STEM=eco_$(2); then break; fi; \
    test $$try -lt 10 || exit 1; \
    grep -A1 "^Failed to find a path between pin" $$log | \
      sed -n 's/^Failed to find a path between pin \([^ ]*\) and.*/pin \1/p; s/^( [0-9 ]* ) (Idx) \/ ( \([0-9]*\) \([0-9]*\) ) (coords)/point \1 \2/p' \
      > $$exclude.new; \
    test -s $$exclude.new || exit 1; \
    cat $$exclude.new >> $$exclude; rm -f $$exclude.new; \
    echo "eco: try $$try stopped in the router; spares left out: $$(tr '\n' ' ' < $$exclude)"; \
  done

# The patched RTL is synthesized for the equivalence proof, then the ECO
# runs on a copy of the routed base database.
eco-engine: eco-sources
	@mkdir -p $(call ECO_RESULTS,smu_engine)
	$(call eco_orfs,smu_engine) SMU_RTL_FILES='$(ECO_ENGINE_RTL)' do-yosys-canonicalize do-yosys
	cp $(call ORFS_RESULTS,smu_engine)/6_final.odb $(call ECO_RESULTS,smu_engine)/base.odb
	cp $(call ORFS_RESULTS,smu_engine)/6_final.sdc $(call ECO_RESULTS,smu_engine)/base.sdc
	$(call eco_try,smu_engine,engine,,$(ROOT)/eco/smu_engine_b.tcl)
	$(call eco_corner_passes,smu_engine,engine)
	$(call eco_orfs,smu_engine) do-6_report
	cp $(call ECO_RESULTS,smu_engine)/6_1_fill.sdc $(call ECO_RESULTS,smu_engine)/6_final.sdc
	$(call eco_orfs,smu_engine) do-gds
	@grep "^eco:" $(ECO)/orfs/reports/asap7/smu_engine/b_step/eco_engine.txt

# The top is synthesized against views of the B engine. An engine already
# finished under $(ECO) is taken as it is.
$(call ECO_RESULTS,smu_engine)/6_final.gds:
	$(MAKE) --no-print-directory eco-engine

eco-top: $(call ECO_RESULTS,smu_engine)/6_final.gds
	@mkdir -p $(ECO_ENGINE_VIEWS) $(call ECO_RESULTS,smu_top)
	for corner in slow fast typ; do \
	  $(call eco_orfs,smu_engine) run RUN_SCRIPT=$(ROOT)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=eco_abstract_$$corner \
	    CORNERS=$$corner SMU_CORNERS_ALL="slow fast" ABSTRACT_SOURCE=6_final SMU_ABSTRACT_DIR=$(ECO_ENGINE_VIEWS) \
	    > $(ECO)/eco_abstract_$$corner.log 2>&1 || exit 1; \
	done
	$(call eco_orfs,smu_top) SMU_RTL_FILES='$(ECO_TOP_RTL)' SMU_ENGINE_ABSTRACT=$(ECO_ENGINE_VIEWS) \
	  do-yosys-canonicalize do-yosys
	cp $(call ORFS_RESULTS,smu_top)/6_final.odb $(call ECO_RESULTS,smu_top)/base.odb
	cp $(call ORFS_RESULTS,smu_top)/6_final.sdc $(call ECO_RESULTS,smu_top)/base.sdc
	$(call eco_try,smu_top,top,SMU_ENGINE_ABSTRACT=$(ECO_ENGINE_VIEWS),$(ROOT)/eco/smu_top_b.tcl)
	$(call eco_corner_passes,smu_top,top,SMU_ENGINE_ABSTRACT=$(ECO_ENGINE_VIEWS))
	$(call eco_orfs,smu_top) SMU_ENGINE_ABSTRACT=$(ECO_ENGINE_VIEWS) do-6_report
	cp $(call ECO_RESULTS,smu_top)/6_1_fill.sdc $(call ECO_RESULTS,smu_top)/6_final.sdc
	$(call eco_orfs,smu_top) SMU_ENGINE_ABSTRACT=$(ECO_ENGINE_VIEWS) \
	  SMU_ENGINE_GDS=$(call ECO_RESULTS,smu_engine)/6_final.gds do-gds
	@grep "^eco:" $(ECO)/orfs/reports/asap7/smu_top/b_step/eco_top.txt

# Every layer but V1 and M2 upwards must be equal in the base and B GDS.
eco_xor = klayout -b -r eco/gds_xor.py -rd base=$(call ORFS_RESULTS,$(1))/6_final.gds \
  -rd respin=$(call ECO_RESULTS,$(1))/6_final.gds -rd out=$(ECO)/$(1)_xor.gds > $(ECO)/$(1)_xor.log 2>&1
eco-xor:
	@status=0; \
	$(call eco_xor,smu_engine) || status=1; \
	tail -2 $(ECO)/smu_engine_xor.log; \
	$(call eco_xor,smu_top) || status=1; \
	tail -2 $(ECO)/smu_top_xor.log; \
	exit $$status

# The XOR must pass on the base against itself and fail with one cell moved.
eco-xor-selftest:
	@mkdir -p $(ECO)/selftest
	klayout -b -r eco/gds_move_cell.py -rd in=$(call ORFS_RESULTS,smu_engine)/6_final.gds \
	  -rd out=$(ECO)/selftest/moved.gds
	@if ! klayout -b -r eco/gds_xor.py -rd base=$(call ORFS_RESULTS,smu_engine)/6_final.gds \
	    -rd respin=$(call ORFS_RESULTS,smu_engine)/6_final.gds > $(ECO)/selftest/same.log 2>&1; then \
	  tail -3 $(ECO)/selftest/same.log; echo "selftest: the base failed against itself"; exit 1; \
	fi
	@if klayout -b -r eco/gds_xor.py -rd base=$(call ORFS_RESULTS,smu_engine)/6_final.gds \
	    -rd respin=$(ECO)/selftest/moved.gds > $(ECO)/selftest/moved.log 2>&1; then \
	  tail -3 $(ECO)/selftest/moved.log; echo "selftest: the copy with a moved cell passed"; exit 1; \
	fi
	@grep "FAIL" $(ECO)/selftest/moved.log; echo "selftest: the copy with a moved cell failed as it should"

# Every net that the ECO left alone must keep the base DEF's routing text.
eco_untouched = python3 eco/untouched_nets.py $(call ORFS_RESULTS,$(1))/6_final.def $(call ECO_RESULTS,$(1))/6_final.def
eco-untouched:
	@status=0; \
	$(call eco_untouched,smu_engine) || status=1; \
	$(call eco_untouched,smu_top) || status=1; \
	exit $$status

# No net that the ECO routed may keep a corner within 20 nm of other metal on
# M2 or M3, which the detailed router does not check against held wiring.
eco_corners = SMU_ROOT=$(ROOT) SMU_COMMON_DIR=$(ROOT)/flow/common ECO_DB=$(call ECO_RESULTS,$(1))/6_final.odb \
  ECO_NETS=$(ECO)/orfs/reports/asap7/$(1)/b_step/eco_$(2)_nets.txt openroad -no_splash -threads 1 -exit eco/corner_check.tcl \
  > $(ECO)/$(1)_corners.log 2>&1
eco-corners:
	@status=0; \
	$(call eco_corners,smu_engine,engine) || status=1; \
	tail -1 $(ECO)/smu_engine_corners.log; \
	$(call eco_corners,smu_top,top) || status=1; \
	tail -1 $(ECO)/smu_top_corners.log; \
	exit $$status

# The check must fail on a copy of the B engine's DEF with one such net moved.
eco-untouched-selftest:
	@mkdir -p $(ECO)/selftest
	$(call eco_untouched,smu_engine) --alter $(ECO)/selftest/altered.def
	@if python3 eco/untouched_nets.py $(call ORFS_RESULTS,smu_engine)/6_final.def $(ECO)/selftest/altered.def \
	    > $(ECO)/selftest/altered.log 2>&1; then \
	  cat $(ECO)/selftest/altered.log; echo "selftest: the altered DEF passed"; exit 1; \
	fi
	@tail -3 $(ECO)/selftest/altered.log; echo "selftest: the altered DEF failed as it should"

# Flat timing
# The top's and the engine's final netlists are linked into one design, and
# the engine's SPEF is read under each of its instances. Each corner and mode
# gets a session of its own. The platform extracts a single RC corner, so the
# same SPEF serves both.
FLAT_DIR ?= $(ROOT)/build/flat$(GRADE_SUFFIX)$(REVISION_SUFFIX)
FLAT_TOP_NETLIST ?= $(call REVISION_RESULTS,smu_top)/6_final.v
FLAT_TOP_SPEF ?= $(call REVISION_RESULTS,smu_top)/6_final.spef
FLAT_ENGINE_NETLIST ?= $(call REVISION_RESULTS,smu_engine)/6_final.v
FLAT_ENGINE_SPEF ?= $(call REVISION_RESULTS,smu_engine)/6_final.spef
FLAT_CLOCK_TREE ?= 1
FLAT_TIMEOUT ?= 3h
flat_env = SMU_ROOT=$(ROOT) SMU_TOP_NETLIST=$(FLAT_TOP_NETLIST) SMU_TOP_SPEF=$(FLAT_TOP_SPEF) \
  SMU_ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) SMU_ENGINE_SPEF='$(FLAT_ENGINE_SPEF)' SMU_CLOCK_TREE=$(FLAT_CLOCK_TREE)
flat_sta = timeout $(FLAT_TIMEOUT) sta -no_init -no_splash -threads 2 -exit $(ROOT)/scripts/flat_timing.tcl

.PHONY: flat-timing flat-timing-selftest
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/summary.txt
	@echo "Flat timing in ps. Cross and inside give the worst slack across an engine boundary and inside an engine." > $(FLAT_DIR)/summary.txt
	@status=0; \
	for corner in slow fast; do \
	  for mode in func shift; do \
	    run=$(FLAT_DIR)/$${corner}_$$mode; \
	    rm -f $$run.summary; \
	    $(flat_env) SMU_CORNER=$$corner SMU_MODE=$$mode SMU_SUMMARY=$$run.summary SMU_REPORT=$$run.txt \
	      $(flat_sta) > $$run.log 2>&1; \
	    code=$$?; \
	    if [ ! -s $$run.summary ]; then \
	      printf "%-5s %-6s FAIL the session ended with status %d (see %s)\n" $$corner $$mode $$code $$run.log > $$run.summary; \
	    fi; \
	    if [ $$code -ne 0 ] || ! grep -q " pass " $$run.summary; then \
	      status=1; \
	    fi; \
	    cat $$run.summary >> $(FLAT_DIR)/summary.txt; \
	  done; \
	done; \
	cat $(FLAT_DIR)/summary.txt; \
	exit $$status

# Each damaged input must make a session fail for its own reason: a missing
# SPEF, a cell that no library holds, one engine instance whose SPEF holds
# only its port nets, one whose SPEF lacks its clock port net, and a clock
# period that no path meets.
FLAT_SELFTEST := $(FLAT_DIR)/selftest
flat-timing-selftest:
	@mkdir -p $(FLAT_SELFTEST)
	sed '0,/ BUFx2_ASAP7_75t_R /s// BUFx2_ASAP7_75t_Q /' $(FLAT_ENGINE_NETLIST) > $(FLAT_SELFTEST)/engine.v
	grep -q " BUFx2_ASAP7_75t_Q " $(FLAT_SELFTEST)/engine.v
	awk '/^\*D_NET/ {block = $$0 ORS; port = 0; net = 1; next} \
	  net {block = block $$0 ORS; if ($$1 == "*P") port = 1; if ($$1 == "*END") {if (port) printf "%s", block; net = 0}; next} \
	  {print}' $(FLAT_ENGINE_SPEF) > $(FLAT_SELFTEST)/engine_ports.spef
	grep -q "^\*D_NET" $(FLAT_SELFTEST)/engine_ports.spef
	awk '/^\*D_NET/ {block = $$0 ORS; clock = 0; net = 1; next} \
	  net {block = block $$0 ORS; if ($$1 == "*P" && $$2 == "clk") clock = 1; if ($$1 == "*END") {if (!clock) printf "%s", block; net = 0}; next} \
	  {print}' $(FLAT_ENGINE_SPEF) > $(FLAT_SELFTEST)/engine_no_clock.spef
	grep -q "^\*D_NET" $(FLAT_SELFTEST)/engine_no_clock.spef
	! grep -q "^\*P clk " $(FLAT_SELFTEST)/engine_no_clock.spef
	sed 's/^  set clk_period $$::env(SMU_CLK_PERIOD)$$/  set clk_period 300/' flow/sdc/smu_top.sdc > $(FLAT_SELFTEST)/smu_top.sdc
	grep -q "^  set clk_period 300$$" $(FLAT_SELFTEST)/smu_top.sdc
	@status=0; \
	damaged() { \
	  name=$$1; reason=$$2; shift 2; \
	  rm -f $(FLAT_SELFTEST)/$$name.summary; \
	  if env $(flat_env) SMU_CORNER=slow SMU_MODE=func SMU_SUMMARY=$(FLAT_SELFTEST)/$$name.summary \
	      SMU_REPORT=$(FLAT_SELFTEST)/$$name.txt "$$@" $(flat_sta) > $(FLAT_SELFTEST)/$$name.log 2>&1; then \
	    echo "selftest $$name: the damaged input passed"; status=1; \
	  elif grep -q "$$reason" $(FLAT_SELFTEST)/$$name.summary 2>/dev/null; then \
	    echo "selftest $$name: failed as it should ($$reason)"; \
	  else \
	    tail -3 $(FLAT_SELFTEST)/$$name.log; echo "selftest $$name: did not fail on $$reason"; status=1; \
	  fi; \
	}; \
	damaged missing_spef "FAIL missing $(FLAT_SELFTEST)/absent.spef" SMU_TOP_SPEF=$(FLAT_SELFTEST)/absent.spef; \
	damaged unknown_cell "FAIL unresolved" SMU_ENGINE_NETLIST=$(FLAT_SELFTEST)/engine.v; \
	damaged no_parasitics "FAIL u_engine3 has no parasitics" \
	  SMU_ENGINE_SPEF="$(FLAT_ENGINE_SPEF) $(FLAT_ENGINE_SPEF) $(FLAT_ENGINE_SPEF) $(FLAT_SELFTEST)/engine_ports.spef"; \
	damaged port_net "FAIL partly annotated nets (1," \
	  SMU_ENGINE_SPEF="$(FLAT_ENGINE_SPEF) $(FLAT_ENGINE_SPEF) $(FLAT_ENGINE_SPEF) $(FLAT_SELFTEST)/engine_no_clock.spef"; \
	damaged tight_clock "FAIL setup" SMU_SDC=$(FLAT_SELFTEST)/smu_top.sdc; \
	exit $$status

# Scan shift simulation
# Each level's netlist is simulated in Icarus with scan_en high and every
# other input but the clocks unknown. Every chain must carry a random pattern
# from its scan_in to its scan_out with the length and polarity that the
# netlist gives, and every scan flop must be on a chain.
SCAN_SIM := $(ROOT)/build/scan_sim$(GRADE_SUFFIX)$(REVISION_SUFFIX)
SCAN_NETLIST_smu_engine ?= $(call REVISION_RESULTS,smu_engine)/6_final.v
SCAN_NETLIST_smu_top ?= $(call REVISION_RESULTS,smu_top)/6_final.v
SCAN_SHIFT := python3 scripts/scan_shift.py

.PHONY: scan-sim scan-sim-selftest
scan-sim:
	@status=0; \
	$(SCAN_SHIFT) check --level smu_engine --netlist $(SCAN_NETLIST_smu_engine) \
	  --work $(SCAN_SIM)/smu_engine || status=1; \
	$(SCAN_SHIFT) check --level smu_top --netlist $(SCAN_NETLIST_smu_top) \
	  --engine-netlist $(SCAN_NETLIST_smu_engine) --work $(SCAN_SIM)/smu_top || status=1; \
	exit $$status

# The check must fail on a copy of the engine whose chains 0 and 1 have the
# scan inputs of their middle flops swapped, in the trace and in the
# simulation of both chains.
scan-sim-selftest:
	$(SCAN_SHIFT) selftest --netlist $(SCAN_NETLIST_smu_engine) --work $(SCAN_SIM)/selftest

# Stage hashes of a level, as the stamps hold them
.PHONY: stage-hashes
stage-hashes:
	@echo "$(LEVEL) synth $($(LEVEL)_hash_synth)"
	@echo "$(LEVEL) floorplan $($(LEVEL)_hash_floorplan)"
	@echo "$(LEVEL) place $($(LEVEL)_hash_place)"
	@echo "$(LEVEL) cts $($(LEVEL)_hash_cts)"
	@echo "$(LEVEL) route $($(LEVEL)_hash_route)"
	@echo "$(LEVEL) final $($(LEVEL)_hash_final)"
