SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

export FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
WB_DEPTH ?= 6

BUILD := $(CURDIR)/build
FLOW_WORK := $(BUILD)/flow
RESULTS := $(FLOW_WORK)/results/asap7/hondo_pd/base
LOGS := $(FLOW_WORK)/logs/asap7/hondo_pd/base
STAMPS := $(FLOW_WORK)/stamps
OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)

# The platform sets DONT_USE_CELLS itself, so the whole list goes on the command line. DFFHQx4 has
# no scan twin, so flops must map to DFFHQN.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base \
  NUM_CORES=$(NUM_CORES) WB_DEPTH=$(WB_DEPTH) DONT_USE_CELLS='$(DONT_USE)'

.PHONY: all synth outline floorplan gplace place cts route finish gds views signoff \
  ci ci-flow ci-bad check-flow check-floorplan cell-count report-placed early clean-flow

all: place

# STAGE HASHES
# A stage is rebuilt when the content of its inputs changes, never for a file date, so a fresh
# checkout resumes from the databases under build/. Each hash includes the one before it.
hash = $(shell (echo '$(2)'; cat /dev/null $(1)) | sha256sum | cut -c1-16)
stamp_valid = $(if $(wildcard $(2)),,$(shell rm -f $(STAMPS)/$(1).*))

RTL := $(shell jq -r '.files[]' design.json)
SYNTH_HASH := $(shell (echo '$(WB_DEPTH) $(DONT_USE)'; cat design.json $(RTL); \
  sed '/^\# TIMING CORNERS/,$$d' flow/config.mk) | sha256sum | cut -c1-16)
OUTLINE_HASH := $(call hash,flow/outline.tcl flow/units.tcl,$(SYNTH_HASH))
FLOORPLAN_HASH := $(call hash,flow/config.mk constraints/*.sdc flow/hondo_pd.pins flow/pins.tcl flow/pin_order.tcl flow/units.tcl \
  flow/scan_swap.tcl flow/macros.tcl flow/guides.tcl flow/tapcell.tcl flow/pdn.tcl,$(OUTLINE_HASH))
GPLACE_HASH := $(call hash,flow/post_gplace.tcl flow/scan_stitch.tcl,$(FLOORPLAN_HASH))
PLACE_HASH := $(call hash,,$(GPLACE_HASH))

$(call stamp_valid,synth,$(RESULTS)/1_synth.odb)
$(call stamp_valid,outline,$(FLOW_WORK)/outline.mk)
$(call stamp_valid,floorplan,$(RESULTS)/2_floorplan.odb)
$(call stamp_valid,gplace,$(RESULTS)/3_3_place_gp.odb)
$(call stamp_valid,place,$(RESULTS)/3_place.odb)

# SYNTHESIS
synth: $(STAMPS)/synth.$(SYNTH_HASH)
$(STAMPS)/synth.$(SYNTH_HASH):
	rm -f $(STAMPS)/synth.*
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	HONDO_ODB=$(RESULTS)/1_synth.odb $(OPENROAD) scripts/cell_count.tcl | tee $(FLOW_WORK)/cell_count.txt
	mkdir -p $(STAMPS) && touch $@

cell-count: synth
	HONDO_ODB=$(RESULTS)/1_synth.odb $(OPENROAD) scripts/cell_count.tcl

# FLOORPLAN
outline: $(STAMPS)/outline.$(OUTLINE_HASH)
$(STAMPS)/outline.$(OUTLINE_HASH): $(STAMPS)/synth.$(SYNTH_HASH)
	rm -f $(STAMPS)/outline.*
	HONDO_SYNTH_ODB=$(RESULTS)/1_synth.odb HONDO_OUTLINE_MK=$(FLOW_WORK)/outline.mk \
	  $(OPENROAD) flow/outline.tcl | tee $(FLOW_WORK)/outline.log
	touch $@

floorplan: $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
$(STAMPS)/floorplan.$(FLOORPLAN_HASH): $(STAMPS)/outline.$(OUTLINE_HASH)
	rm -f $(STAMPS)/floorplan.*
	HONDO_ODB=$(RESULTS)/1_synth.odb $(OPENROAD) flow/scan_swap.tcl
	cp constraints/hondo_pd_func.sdc $(RESULTS)/1_synth.sdc
	$(ORFS) do-floorplan
	touch $@

# PLACEMENT
gplace: $(STAMPS)/gplace.$(GPLACE_HASH)
$(STAMPS)/gplace.$(GPLACE_HASH): $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
	rm -f $(STAMPS)/gplace.*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

place: $(STAMPS)/place.$(PLACE_HASH)
$(STAMPS)/place.$(PLACE_HASH): $(STAMPS)/gplace.$(GPLACE_HASH)
	rm -f $(STAMPS)/place.*
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# Timing at SS in func after global placement, and the placer's last congestion estimate.
report-placed: gplace
	HONDO_ODB=$(RESULTS)/3_3_place_gp.odb $(OPENROAD) scripts/report_placed.tcl \
	  | tee $(FLOW_WORK)/report_placed.txt
	grep -E "GPL-004[0-7]" $(LOGS)/3_3_place_gp.log | tail -8 | tee -a $(FLOW_WORK)/report_placed.txt

# LATER STAGES
cts route finish gds views signoff:
	@echo "make $@: this stage has no script yet" >&2
	@exit 1

# CHECKS
PLACED := $(RESULTS)/3_3_place_gp.odb
CHECK_FLOW = HONDO_ODB=$(PLACED) HONDO_SDC=constraints/hondo_pd_func.sdc HONDO_ENDPOINTS=1 \
  $(OPENROAD) scripts/check_flow.tcl
CHECK_FLOORPLAN = HONDO_ODB=$(PLACED) HONDO_OUTLINE_MK=$(FLOW_WORK)/outline.mk HONDO_CONFIG=flow/config.mk \
  HONDO_PIN_ORDER=flow/hondo_pd.pins HONDO_PIN_ORDER_TCL=flow/pin_order.tcl $(OPENROAD) scripts/check_floorplan.tcl

check-flow: gplace
	$(CHECK_FLOW)
	$(subst HONDO_ENDPOINTS=1,,$(subst hondo_pd_func,hondo_pd_shift,$(CHECK_FLOW)))

check-floorplan: gplace
	$(CHECK_FLOORPLAN)

early: gplace
	signoff run signoff/hondo_pd.toml --early $(PLACED)

ci-flow: gplace
	$(MAKE) --no-print-directory check-flow check-floorplan early

# Each check must fail on its bad input from tests/cases, with the item that the input breaks.
define expect_fail
	@echo "bad input $(1): expecting FAIL $(2)"
	@if $(3) > $(FLOW_WORK)/bad_$(1).log 2>&1; then echo "$(1) passed, but must fail" >&2; exit 1; fi
	@grep -q "^FAIL $(2)" $(FLOW_WORK)/bad_$(1).log || \
	  { echo "$(1) did not fail on $(2)" >&2; tail -5 $(FLOW_WORK)/bad_$(1).log >&2; exit 1; }
endef

ci-bad: gplace
	$(call expect_fail,sdc_unmatched,sdc,$(subst constraints/hondo_pd_func.sdc,tests/cases/sdc_unmatched.sdc,$(CHECK_FLOW)))
	$(call expect_fail,sdc_unconstrained,constrained,$(subst constraints/hondo_pd_func.sdc,tests/cases/sdc_unconstrained.sdc,$(CHECK_FLOW)))
	$(call expect_fail,macro_overlap,macro,HONDO_MUTATE=tests/cases/macro_overlap.tcl $(CHECK_FLOW))
	$(call expect_fail,supply_open,supply,HONDO_MUTATE=tests/cases/supply_open.tcl $(CHECK_FLOW))
	$(call expect_fail,pin_wrong_edge,pins,HONDO_MUTATE=tests/cases/pin_wrong_edge.tcl $(CHECK_FLOORPLAN))
	$(call expect_fail,macro_turned,orientation,HONDO_MUTATE=tests/cases/macro_turned.tcl $(CHECK_FLOORPLAN))
	$(call expect_fail,chain_broken,chains,HONDO_MUTATE=tests/cases/chain_broken.tcl $(CHECK_FLOORPLAN))
	$(call expect_fail,layers,layers,$(subst flow/config.mk,tests/cases/layers.mk,$(CHECK_FLOORPLAN)))

ci:
	signoff run signoff/hondo_pd.toml --only lock,design,bench
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory ci-bad

clean-flow:
	rm -rf $(FLOW_WORK)

include mk/verify.mk
