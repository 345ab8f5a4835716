# Physical flow of smu_engine and smu_top on ORFS
#
# Each stage keeps a stamp with the hash of its inputs' content and of the
# stage before it, so a fresh checkout reruns nothing whose inputs are the
# same, and a change reruns the flow from the stage it belongs to.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := engine-place

ROOT := $(CURDIR)
FLOW := $(ROOT)/build/flow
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
CTS_TCL := flow/common/pre_cts.tcl flow/common/post_cts.tcl

# hash of files' content and some text
hash = $(firstword $(shell (echo '$(2)'; cat $(1)) | sha256sum))

# Stage inputs
smu_engine_synth_in := $(ENGINE_RTL) flow/sdc/smu_engine.sdc flow/smu_engine/config.mk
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
smu_top_synth_in = $(TOP_RTL) flow/sdc/smu_top.sdc flow/smu_top/config.mk \
                   $(wildcard $(ENGINE_ABSTRACT)/smu_engine*)
smu_top_floorplan_in := flow/smu_top/layout.mk $(wildcard flow/smu_top/*.tcl) $(FLOORPLAN_TCL)
smu_top_place_in := $(PLACE_TCL)
smu_top_cts_in := $(CTS_TCL)
smu_top_route_in :=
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
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' SMU_ROOT=$(ROOT) \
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
engine: smu_engine-final
top-synth: engine-abstract smu_top-synth
top-floorplan: top-synth smu_top-floorplan
top-place: top-floorplan smu_top-place
	$(MAKE) --no-print-directory place-report LEVEL=smu_top
top-cts: top-place smu_top-cts
top-route: top-cts smu_top-route
top: top-route smu_top-final

# Engine abstract for the top
# One corner a session: with both loaded, the fast view gets the slow
# clock-to-output.
abstract_stage := $(strip $(if $(filter 3_%,$(ABSTRACT_SOURCE)),place) $(if $(filter 4_%,$(ABSTRACT_SOURCE)),cts) \
  $(if $(filter 5_%,$(ABSTRACT_SOURCE)),route) $(if $(filter 6_%,$(ABSTRACT_SOURCE)),final))
.PHONY: engine-abstract
engine-abstract: smu_engine-$(abstract_stage)
	@mkdir -p $(ENGINE_ABSTRACT)
	@want=$$(cat $(FLOW_smu_engine)/smu_engine/stamps/$(abstract_stage))-$(ABSTRACT_SOURCE); \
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
	  > $(FLOW_$(LEVEL))/$(LEVEL)/place_report.log 2>&1
	@cat runs/$(LEVEL)_place.txt
	SMU_ROOT=$(ROOT) SMU_DB=$(call ORFS_RESULTS,$(LEVEL))/3_place.odb SMU_BOXES=$(FLOW_$(LEVEL))/$(LEVEL)/place_boxes.txt \
	  $(OPENROAD) -exit flow/common/image.tcl > $(FLOW_$(LEVEL))/$(LEVEL)/image.log 2>&1
	klayout -b -r flow/common/image.py -rd boxes=$(FLOW_$(LEVEL))/$(LEVEL)/place_boxes.txt -rd out=runs/$(LEVEL)_place.png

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
	else \
	  grep -E "^(FAIL|check)" $(FLOW)/selftest/check.log; echo "selftest: the damaged copy failed as it should"; \
	fi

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
CI_ABSTRACT := $(FLOW)/abstract_ci/smu_engine
.PHONY: top-synth-ci
top-synth-ci:
	@mkdir -p $(CI_ABSTRACT)
	for corner in slow fast typ; do \
	  $(call orfs,smu_engine) run RUN_SCRIPT=$(ROOT)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=smu_abstract_ci_$$corner \
	    CORNERS=$$corner SMU_CORNERS_ALL="slow fast" ABSTRACT_SOURCE=3_3_place_gp SMU_ABSTRACT_DIR=$(CI_ABSTRACT) \
	    > $(FLOW)/smu_engine/abstract_ci_$$corner.log 2>&1 || exit 1; \
	done
	$(call orfs,smu_top) FLOW_VARIANT=ci SMU_ENGINE_ABSTRACT=$(CI_ABSTRACT) $(orfs_synth)

# Slack of the requantizer's scale stage (kept at 500 ps for the B stepping)
.PHONY: scale-stage-report
scale-stage-report:
	$(call orfs,smu_engine) run RUN_SCRIPT=$(ROOT)/flow/common/report_scale_stage.tcl \
	  RUN_LOG_NAME_STEM=smu_scale_stage 2>&1 | tee $(FLOW)/smu_engine/scale_stage.log | grep "^scale stage"

# The README's test command
.PHONY: ci
ci:
	bash scripts/ci.sh

# Handoff of both levels from their final databases: GDS, abstract LEF,
# Liberty per corner (each written in its own session), netlist, SPEF, SDC
HANDOFF := $(FLOW)/handoff
define handoff_level
	@mkdir -p $(HANDOFF)/$(1)
	cp $(call ORFS_RESULTS,$(1))/6_final.{gds,v,sdc,spef} $(HANDOFF)/$(1)/
	cp flow/sdc/$(1).sdc flow/sdc/$(1)_shift.sdc $(HANDOFF)/$(1)/
	for corner in slow fast typ; do \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(ROOT)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=smu_handoff_$$corner \
	    CORNERS=$$corner SMU_CORNERS_ALL="slow fast" ABSTRACT_SOURCE=6_final SMU_ABSTRACT_DIR=$(HANDOFF)/$(1) \
	    > $(FLOW_$(1))/$(1)/handoff_$$corner.log 2>&1 || exit 1; \
	done
endef
.PHONY: handoff
handoff: engine top
	$(call handoff_level,smu_engine)
	$(call handoff_level,smu_top)

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW)
