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

# The flow's steps run one at a time: under 'make -j2 ci' its do- targets would otherwise start
# together, and a step would read a database that the one before has not written yet.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base \
  NUM_CORES=$(NUM_CORES) WB_DEPTH=$(WB_DEPTH) DONT_USE_CELLS='$(DONT_USE)'

.PHONY: release release-bars all synth outline floorplan gplace place cts grt route finish gds eco eco2 eco2-trial eco900 views signoff signoff-900 check-final-900 views-900 views-bad drc-coverage drc-coverage-900 drc-coverage-bad final eco-vt-bad eco3 eco4 eco5 eco6 eco7 eco8 eco-slew-bad eco-port-bad \
  ci ci-function ci-layout ci-flow ci-bad check-flow check-floorplan cell-count report-placed early clean-flow \
  check-final check-final-bad scan-shift scan-shift-900 picture

all: place

# STAGE HASHES
# A stage is rebuilt when the content of its inputs changes, never for a file date, so a fresh
# checkout resumes from the databases under build/. Each hash includes the one before it.
hash = $(shell (echo '$(2)'; cat /dev/null $(1)) | sha256sum | cut -c1-16)
stamp_valid = $(if $(wildcard $(2)),,$(shell rm -f $(STAMPS)/$(1).*))

RTL := $(shell jq -r '.files[]' design.json)
SYNTH_HASH := $(shell (echo '$(WB_DEPTH) $(DONT_USE)'; jq -c '{top, files, inc, macros}' design.json; cat $(RTL); \
  sed '/^\# TIMING CORNERS/,$$d' flow/config.mk) | sha256sum | cut -c1-16)
OUTLINE_HASH := $(call hash,flow/outline.tcl flow/units.tcl,$(SYNTH_HASH))
# config.mk is split by stage: settings from CLOCK TREE on do not move the placement.
PLACE_SETTINGS := $(shell sed '/^\# CLOCK TREE/,$$d' flow/config.mk | sha256sum | cut -c1-16)
FLOORPLAN_HASH := $(call hash,constraints/hondo_pd_common.sdc constraints/hondo_pd_func.sdc \
  constraints/hondo_pd_shift.sdc flow/hondo_pd.pins flow/pins.tcl flow/pin_order.tcl flow/units.tcl \
  flow/scan_swap.tcl flow/macros.tcl flow/guides.tcl flow/tapcell.tcl flow/pdn.tcl,$(OUTLINE_HASH) $(PLACE_SETTINGS))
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

# CLOCK TREE AND ROUTING
# Each stage hashes its own section of config.mk and its hooks.
section = $(shell sed -n '/^\# $(1)/,/^\# $(2)/p' flow/config.mk | sha256sum | cut -c1-16)
CTS_HASH := $(call hash,flow/pre_cts.tcl flow/post_cts.tcl flow/scan_reorder.tcl,$(PLACE_HASH) $(call section,CLOCK TREE,GLOBAL ROUTE))
GRT_HASH := $(call hash,flow/post_grt.tcl,$(CTS_HASH) $(call section,GLOBAL ROUTE,FINAL REPORT))
ROUTE_HASH := $(call hash,,$(GRT_HASH))
FINISH_HASH := $(call hash,flow/pre_final_report.tcl flow/post_final_report.tcl,$(ROUTE_HASH) $(call section,FINAL REPORT,REPORTS))
GDS_HASH := $(call hash,,$(FINISH_HASH))

$(call stamp_valid,cts,$(RESULTS)/4_cts.odb)
$(call stamp_valid,grt,$(RESULTS)/5_1_grt.odb)
$(call stamp_valid,route,$(RESULTS)/5_route.odb)
$(call stamp_valid,finish,$(RESULTS)/6_final.odb)
$(call stamp_valid,gds,$(RESULTS)/6_final.gds)

cts: $(STAMPS)/cts.$(CTS_HASH)
$(STAMPS)/cts.$(CTS_HASH): $(STAMPS)/place.$(PLACE_HASH)
	rm -f $(STAMPS)/cts.*
	$(ORFS) do-4_1_cts do-4_cts
	touch $@

# Global route repairs timing on its own parasitics. Detailed routing should start only from a
# global route with no overflow and timing nearly met, so read grt.txt first.
grt: $(STAMPS)/grt.$(GRT_HASH)
$(STAMPS)/grt.$(GRT_HASH): $(STAMPS)/cts.$(CTS_HASH)
	rm -f $(STAMPS)/grt.*
	$(ORFS) do-5_1_grt
	grep -E "GRT-0(096|101|103|115|116)|Final congestion|Total|overflow" $(LOGS)/5_1_grt.log | tail -20 \
	  > $(FLOW_WORK)/grt.txt || true
	cat $(FLOW_WORK)/grt_timing.txt >> $(FLOW_WORK)/grt.txt
	cat $(FLOW_WORK)/grt.txt
	touch $@

route: $(STAMPS)/route.$(ROUTE_HASH)
$(STAMPS)/route.$(ROUTE_HASH): $(STAMPS)/grt.$(GRT_HASH)
	rm -f $(STAMPS)/route.*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

finish: $(STAMPS)/finish.$(FINISH_HASH)
$(STAMPS)/finish.$(FINISH_HASH): $(STAMPS)/route.$(ROUTE_HASH)
	rm -f $(STAMPS)/finish.*
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	touch $@

gds: $(STAMPS)/gds.$(GDS_HASH)
$(STAMPS)/gds.$(GDS_HASH): $(STAMPS)/finish.$(FINISH_HASH)
	rm -f $(STAMPS)/gds.*
	$(ORFS) do-gds
	touch $@

# ECO
# One scripted round of repair on the routed database (flow/eco.tcl), in the flow variant 'eco',
# followed by the flow's own final report and GDS for that variant. Sign-off and the project's
# final checks read the variant 'eco'. The script ends by printing 'ECO complete', and the flow's
# 'run' target hides its exit status, so that line is required.
ECO_RESULTS := $(FLOW_WORK)/results/asap7/hondo_pd/eco
ECO_LOGS := $(FLOW_WORK)/logs/asap7/hondo_pd/eco
ORFS_ECO = $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco,$(ORFS))
ECO_HASH := $(call hash,flow/eco.tcl flow/eco_pdn.tcl,$(GDS_HASH) $(shell sed -n '/^\# ECO$$/,/^\# ECO ROUNDS$$/p' flow/config.mk | sed '/^$$/d;$$d' | sha256sum | cut -c1-16))
$(call stamp_valid,eco,$(ECO_RESULTS)/6_final.gds)

eco: $(STAMPS)/eco.$(ECO_HASH)
$(STAMPS)/eco.$(ECO_HASH): $(STAMPS)/gds.$(GDS_HASH)
	rm -f $(STAMPS)/eco.*
	rm -rf $(ECO_RESULTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(RESULTS)/6_1_fill.odb $(ECO_RESULTS)/5_eco_in.odb
	cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/5_eco_in.sdc
	cp $(RESULTS)/6_final.spef $(ECO_RESULTS)/5_eco_in.spef
	cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	grep -q '^ECO complete' $(ECO_LOGS)/6_0_eco.log
	grep -E '^ECO|^tns|^worst|violation count' $(ECO_LOGS)/6_0_eco.log | tee $(FLOW_WORK)/eco.txt
	$(ORFS_ECO) do-6_final.sdc do-6_report do-gds
	touch $@

# ECO ROUND 2
# A further round (flow/eco_round.tcl) on the first round's routed database, in the variant
# 'eco2': it splits the nets whose extracted slew is over the limit, repairs, and routes the block
# again. Sign-off and the final checks read this variant. 'make eco2-trial' runs the same changes
# on the same input in the variant 'eco2trial' and stops before the route.
ECO2_RESULTS := $(FLOW_WORK)/results/asap7/hondo_pd/eco2
ECO2_LOGS := $(FLOW_WORK)/logs/asap7/hondo_pd/eco2
ORFS_ECO2 = $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco2,$(ORFS))
ECO2_HASH := $(call hash,flow/eco_round.tcl,$(ECO_HASH) $(shell sed -n '/^\# ECO ROUNDS$$/,$$p' flow/config.mk | sha256sum | cut -c1-16))
$(call stamp_valid,eco2,$(ECO2_RESULTS)/6_final.gds)

# $(1): the variant's results; $(2): the results of the round before
eco_copy = mkdir -p $(1) && cp $(2)/6_1_fill.odb $(1)/5_eco_in.odb && cp $(2)/6_1_fill.sdc $(1)/5_eco_in.sdc \
  && cp $(2)/6_final.spef $(1)/5_eco_in.spef && cp $(2)/6_1_fill.sdc $(1)/6_1_fill.sdc \
  && cp $(2)/5_route.sdc $(1)/5_route.sdc

eco2: $(STAMPS)/eco2.$(ECO2_HASH)
$(STAMPS)/eco2.$(ECO2_HASH): $(STAMPS)/eco.$(ECO_HASH)
	rm -f $(STAMPS)/eco2.*
	rm -rf $(ECO2_RESULTS) $(ECO2_LOGS)
	mkdir -p $(ECO2_LOGS)
	$(call eco_copy,$(ECO2_RESULTS),$(ECO_RESULTS))
	$(ORFS_ECO2) run RUN_SCRIPT=$(CURDIR)/flow/eco_round.tcl RUN_LOG_NAME_STEM=6_0_eco
	grep -q '^ECO complete' $(ECO2_LOGS)/6_0_eco.log
	grep -E '^ECO|^tns|^worst|violation count' $(ECO2_LOGS)/6_0_eco.log | tee $(FLOW_WORK)/eco2.txt
	$(ORFS_ECO2) do-6_final.sdc do-6_report do-gds
	touch $@

ECO2_TRIAL := $(FLOW_WORK)/results/asap7/hondo_pd/eco2trial
eco2-trial: $(STAMPS)/eco.$(ECO_HASH)
	rm -rf $(ECO2_TRIAL) $(FLOW_WORK)/logs/asap7/hondo_pd/eco2trial
	mkdir -p $(FLOW_WORK)/logs/asap7/hondo_pd/eco2trial
	$(call eco_copy,$(ECO2_TRIAL),$(ECO_RESULTS))
	HONDO_ECO_DRY_RUN=1 $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco2trial,$(ORFS)) run \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_round.tcl RUN_LOG_NAME_STEM=6_0_eco
	grep -q '^ECO dry run ends' $(FLOW_WORK)/logs/asap7/hondo_pd/eco2trial/6_0_eco.log
	grep -E '^ECO|^tns|^worst|violation count' $(FLOW_WORK)/logs/asap7/hondo_pd/eco2trial/6_0_eco.log

# The apply step of a swap round: $(1) results, $(2) logs, $(3) summary. The choice
# (flow/eco_vt.tcl) must have ended; flow/eco_vt_apply.tcl swaps on a fresh copy of the input.
define vt_apply
	grep -q '^ECO swaps chosen' $(2)/6_0_eco.log
	HONDO_ODB=$(1)/5_eco_in.odb HONDO_SWAPS=$(1)/eco_swaps.txt HONDO_ODB_OUT=$(1)/6_1_fill.odb \
	  HONDO_SPEF_OUT=$(1)/6_0_eco.spef HONDO_SDC=$(1)/5_eco_in.sdc \
	  $(OPENROAD) flow/eco_vt_apply.tcl | tee $(2)/6_0_apply.log
	grep -q '^ECO complete' $(2)/6_0_apply.log
	grep -hE '^ECO|^tns|^worst|violation count' $(2)/6_0_eco.log $(2)/6_0_apply.log | grep -v '^ECO swap ' | tee $(3)
endef

# ECO ROUND 3
# Threshold-voltage swaps (flow/eco_vt.tcl) at 1,149 ps on round 2's layout, in the variant 'eco3':
# round 2's new route left setup at -13.6 ps, and a swap needs no new route.
ECO3_RESULTS := $(FLOW_WORK)/results/asap7/hondo_pd/eco3
ECO3_LOGS := $(FLOW_WORK)/logs/asap7/hondo_pd/eco3
ORFS_ECO3 = $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco3,$(ORFS))
ECO3_HASH := $(call hash,flow/eco_vt.tcl flow/eco_vt_apply.tcl,$(ECO2_HASH))
$(call stamp_valid,eco3,$(ECO3_RESULTS)/6_final.gds)

eco3: $(STAMPS)/eco3.$(ECO3_HASH)
$(STAMPS)/eco3.$(ECO3_HASH): $(STAMPS)/eco2.$(ECO2_HASH)
	rm -f $(STAMPS)/eco3.*
	rm -rf $(ECO3_RESULTS) $(ECO3_LOGS)
	mkdir -p $(ECO3_LOGS)
	$(call eco_copy,$(ECO3_RESULTS),$(ECO2_RESULTS))
	$(ORFS_ECO3) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(call vt_apply,$(ECO3_RESULTS),$(ECO3_LOGS),$(FLOW_WORK)/eco3.txt)
	$(ORFS_ECO3) do-6_final.sdc do-6_report do-gds
	touch $@

# ECO ROUND 4
# Slew by swaps on round 3's layout, in the variant 'eco4': the driver of each net with a pin over
# 320 ps goes to its SL flavour (flow/eco_slew_swap.tcl), made and timed by flow/eco_vt_apply.tcl.
ECO4_RESULTS := $(FLOW_WORK)/results/asap7/hondo_pd/eco4
ECO4_LOGS := $(FLOW_WORK)/logs/asap7/hondo_pd/eco4
ORFS_ECO4 = $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco4,$(ORFS))
ECO4_HASH := $(call hash,flow/eco_slew_swap.tcl flow/eco_vt_apply.tcl,$(ECO3_HASH) 320)
$(call stamp_valid,eco4,$(ECO4_RESULTS)/6_final.gds)

eco4: $(STAMPS)/eco4.$(ECO4_HASH)
$(STAMPS)/eco4.$(ECO4_HASH): $(STAMPS)/eco3.$(ECO3_HASH)
	rm -f $(STAMPS)/eco4.*
	rm -rf $(ECO4_RESULTS) $(ECO4_LOGS)
	mkdir -p $(ECO4_LOGS)
	$(call eco_copy,$(ECO4_RESULTS),$(ECO3_RESULTS))
	HONDO_ODB=$(ECO4_RESULTS)/5_eco_in.odb HONDO_SPEF=$(ECO4_RESULTS)/5_eco_in.spef HONDO_SDC=$(ECO4_RESULTS)/5_eco_in.sdc \
	  HONDO_SLEW_LIMIT=320 HONDO_SWAPS_OUT=$(ECO4_RESULTS)/eco_swaps.txt \
	  $(OPENROAD) flow/eco_slew_swap.tcl | tee $(ECO4_LOGS)/6_0_eco.log
	$(call vt_apply,$(ECO4_RESULTS),$(ECO4_LOGS),$(FLOW_WORK)/eco4.txt)
	$(ORFS_ECO4) do-6_final.sdc do-6_report do-gds
	touch $@

# ECO ROUNDS 5 AND 6
# The slew and hold round (flow/eco_slew.tcl) on round 4's layout, in the variant 'eco5', and
# once more on round 5's, in 'eco6': the load pins still over HONDO_ECO_SPLIT_SLEW are split from
# their nets behind buffers, the endpoints under the hold margin get delay cells, and only the
# changed nets are routed, with every other net held as fixed wiring. The second round repairs
# what the first one's route changed in the coupling of the nets beside it.
ECO_ROUNDS_HASH := $(shell sed -n '/^\# ECO ROUNDS$$/,$$p' flow/config.mk | sha256sum | cut -c1-16)
# $(1): variant; $(2): the results of the round before
define eco_slew_round
	rm -f $(STAMPS)/$(1).*
	rm -rf $(FLOW_WORK)/results/asap7/hondo_pd/$(1) $(FLOW_WORK)/logs/asap7/hondo_pd/$(1)
	mkdir -p $(FLOW_WORK)/logs/asap7/hondo_pd/$(1)
	$(call eco_copy,$(FLOW_WORK)/results/asap7/hondo_pd/$(1),$(2))
	$(subst FLOW_VARIANT=base,FLOW_VARIANT=$(1),$(ORFS)) run RUN_SCRIPT=$(CURDIR)/flow/eco_slew.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco
	grep -q '^ECO complete' $(FLOW_WORK)/logs/asap7/hondo_pd/$(1)/6_0_eco.log
	grep -E '^ECO|^tns|^worst|violation count' $(FLOW_WORK)/logs/asap7/hondo_pd/$(1)/6_0_eco.log \
	  | tee $(FLOW_WORK)/$(1).txt
	$(subst FLOW_VARIANT=base,FLOW_VARIANT=$(1),$(ORFS)) do-6_final.sdc do-6_report do-gds
endef

ECO5_RESULTS := $(FLOW_WORK)/results/asap7/hondo_pd/eco5
ECO5_HASH := $(call hash,flow/eco_slew.tcl,$(ECO4_HASH) $(ECO_ROUNDS_HASH))
$(call stamp_valid,eco5,$(ECO5_RESULTS)/6_final.gds)
eco5: $(STAMPS)/eco5.$(ECO5_HASH)
$(STAMPS)/eco5.$(ECO5_HASH): $(STAMPS)/eco4.$(ECO4_HASH)
	$(call eco_slew_round,eco5,$(ECO4_RESULTS))
	touch $@

ECO6_RESULTS := $(FLOW_WORK)/results/asap7/hondo_pd/eco6
ECO6_HASH := $(call hash,flow/eco_slew.tcl,$(ECO5_HASH))
$(call stamp_valid,eco6,$(ECO6_RESULTS)/6_final.gds)
eco6: $(STAMPS)/eco6.$(ECO6_HASH)
$(STAMPS)/eco6.$(ECO6_HASH): $(STAMPS)/eco5.$(ECO5_HASH)
	$(call eco_slew_round,eco6,$(ECO5_RESULTS))
	touch $@

# Bad inputs for the slew and hold round: on a copy of the final layout, in the variant
# 'ecoslewbad', each case of flow/eco_slew_bad.tcl must stop the round on its check.
ECOSLEW_BAD := $(FLOW_WORK)/results/asap7/hondo_pd/ecoslewbad
ECOSLEW_BAD_LOG := $(FLOW_WORK)/logs/asap7/hondo_pd/ecoslewbad/6_0_eco.log
eco-slew-bad: final
	for case in no_report:FLW-0062 violation:FLW-0061 unwired:FLW-0051; do \
	  rm -rf $(ECOSLEW_BAD) $(dir $(ECOSLEW_BAD_LOG)) && mkdir -p $(dir $(ECOSLEW_BAD_LOG)) && \
	  $(call eco_copy,$(ECOSLEW_BAD),$(FINAL_RESULTS)) && \
	  HONDO_ECO_BAD=$${case%%:*} HONDO_ECO_ROUND_SCRIPT=$(CURDIR)/flow/eco_slew.tcl \
	    $(subst FLOW_VARIANT=base,FLOW_VARIANT=ecoslewbad,$(ORFS)) run RUN_SCRIPT=$(CURDIR)/flow/eco_slew_bad.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco > /dev/null 2>&1 || true; \
	  if grep -q '^ECO complete' $(ECOSLEW_BAD_LOG); then echo "$${case%%:*} passed, but must fail" >&2; exit 1; fi; \
	  grep -q "$${case##*:}" $(ECOSLEW_BAD_LOG) || { echo "$${case%%:*} did not stop on $${case##*:}" >&2; exit 1; }; \
	  echo "$${case%%:*}: stopped on $${case##*:}, as it must"; \
	  cp $(ECOSLEW_BAD_LOG) $(FLOW_WORK)/eco_slew_bad_$${case%%:*}.log; \
	done

# ECO ROUNDS 7 AND 8
# Port buffers (flow/eco_port.tcl): each input port of the round's list gets a buffer beside its
# pin that drives the port's old loads, and only the changed nets are routed
# (flow/eco_route_changed.tcl). Round 7, in the variant 'eco7' on round 6's layout, buffers
# prim_in_data[0], the valid bit of slot 0, which ran 93 um from its pin to its one input buffer
# near the input stage, with 16.3 fF on the net: a top timing the block through its views read
# its hold 7.2 ps better than the block's own timing (runs/r13_signoff_every_step.rst). Round 8,
# in 'eco8' on round 7's layout, buffers eng2_ready, which runs 51 um to its buffer and carries
# the worst setup paths at 1,111 ps (+6.1 ps in run 14). A trial of round 8 with all four ready
# inputs that run over 30 um (variant 'eco8trial', run 15) moved their worst setup at 1,149 ps,
# by the flow's timing, by +10.7 ps at eng2_ready, +0.1 ps at eng0_ready, -10.4 ps at eng1_ready
# and -11.1 ps at eng4_ready, whose own buffers are nearer their loads or already strong; only
# eng2_ready is buffered.
ECO_PORT_BUFFER := BUFx4f_ASAP7_75t_L
ECO_PORT_REACH := 5
ECO_PORT_ENV = HONDO_ECO_PORT_BUFFER=$(ECO_PORT_BUFFER) HONDO_ECO_PORT_REACH=$(ECO_PORT_REACH) \
  HONDO_ECO_ROUTE_SCRIPT=$(CURDIR)/flow/eco_route_changed.tcl
ECO7_PORT_BUFFERS := prim_in_data[0]
ECO8_PORT_BUFFERS := eng2_ready

# $(1): variant; $(2): the results of the round before; $(3): the ports to buffer
define eco_port_round
	rm -f $(STAMPS)/$(1).*
	rm -rf $(FLOW_WORK)/results/asap7/hondo_pd/$(1) $(FLOW_WORK)/logs/asap7/hondo_pd/$(1)
	mkdir -p $(FLOW_WORK)/logs/asap7/hondo_pd/$(1)
	$(call eco_copy,$(FLOW_WORK)/results/asap7/hondo_pd/$(1),$(2))
	$(ECO_PORT_ENV) HONDO_ECO_PORT_BUFFERS='$(3)' $(subst FLOW_VARIANT=base,FLOW_VARIANT=$(1),$(ORFS)) run \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_port.tcl RUN_LOG_NAME_STEM=6_0_eco
	grep -q '^ECO complete' $(FLOW_WORK)/logs/asap7/hondo_pd/$(1)/6_0_eco.log
	grep -E '^ECO|^tns|^worst|violation count' $(FLOW_WORK)/logs/asap7/hondo_pd/$(1)/6_0_eco.log \
	  | tee $(FLOW_WORK)/$(1).txt
	$(subst FLOW_VARIANT=base,FLOW_VARIANT=$(1),$(ORFS)) do-6_final.sdc do-6_report do-gds
endef

ECO7_RESULTS := $(FLOW_WORK)/results/asap7/hondo_pd/eco7
ECO7_HASH := $(call hash,flow/eco_port.tcl flow/eco_route_changed.tcl,$(ECO6_HASH) $(ECO7_PORT_BUFFERS) \
  $(ECO_PORT_BUFFER) $(ECO_PORT_REACH))
$(call stamp_valid,eco7,$(ECO7_RESULTS)/6_final.gds)
eco7: $(STAMPS)/eco7.$(ECO7_HASH)
$(STAMPS)/eco7.$(ECO7_HASH): $(STAMPS)/eco6.$(ECO6_HASH)
	$(call eco_port_round,eco7,$(ECO6_RESULTS),$(ECO7_PORT_BUFFERS))
	touch $@

ECO8_RESULTS := $(FLOW_WORK)/results/asap7/hondo_pd/eco8
ECO8_HASH := $(call hash,flow/eco_port.tcl flow/eco_route_changed.tcl,$(ECO7_HASH) $(ECO8_PORT_BUFFERS) \
  $(ECO_PORT_BUFFER) $(ECO_PORT_REACH))
$(call stamp_valid,eco8,$(ECO8_RESULTS)/6_final.gds)
eco8: $(STAMPS)/eco8.$(ECO8_HASH)
$(STAMPS)/eco8.$(ECO8_HASH): $(STAMPS)/eco7.$(ECO7_HASH)
	$(call eco_port_round,eco8,$(ECO7_RESULTS),$(ECO8_PORT_BUFFERS))
	touch $@

# Bad inputs for the port round, on copies of round 6's layout in the variant 'ecoportbad'. The
# first three break the shared route steps as flow/eco_slew_bad.tcl does for round 5's script;
# 'far' asks for a buffer within 0 um of its pin, and 'output' names an output port. Each must
# stop the round on the check named.
ECOPORT_BAD := $(FLOW_WORK)/results/asap7/hondo_pd/ecoportbad
ECOPORT_BAD_LOG := $(FLOW_WORK)/logs/asap7/hondo_pd/ecoportbad/6_0_eco.log
ECOPORT_BAD_CASES := no_report:FLW-0062 violation:FLW-0061 unwired:FLW-0051 far:FLW-0064 output:FLW-0065
eco-port-bad: $(STAMPS)/eco6.$(ECO6_HASH)
	for entry in $(ECOPORT_BAD_CASES); do \
	  name=$${entry%%:*}; check=$${entry##*:}; \
	  rm -rf $(ECOPORT_BAD) $(dir $(ECOPORT_BAD_LOG)) && mkdir -p $(dir $(ECOPORT_BAD_LOG)) && \
	  $(call eco_copy,$(ECOPORT_BAD),$(ECO6_RESULTS)) && \
	  case $$name in \
	    far) settings="HONDO_ECO_PORT_REACH=0"; script=eco_port.tcl;; \
	    output) settings="HONDO_ECO_PORT_BUFFERS=eng0_valid"; script=eco_port.tcl;; \
	    *) settings="HONDO_ECO_BAD=$$name HONDO_ECO_ROUND_SCRIPT=$(CURDIR)/flow/eco_port.tcl"; script=eco_slew_bad.tcl;; \
	  esac; \
	  env $(ECO_PORT_ENV) HONDO_ECO_PORT_BUFFERS='$(ECO7_PORT_BUFFERS)' $$settings \
	    $(subst FLOW_VARIANT=base,FLOW_VARIANT=ecoportbad,$(ORFS)) run \
	    RUN_SCRIPT=$(CURDIR)/flow/$$script RUN_LOG_NAME_STEM=6_0_eco > /dev/null 2>&1 || true; \
	  if grep -q '^ECO complete' $(ECOPORT_BAD_LOG); then echo "$$name passed, but must fail" >&2; exit 1; fi; \
	  grep -q "$$check" $(ECOPORT_BAD_LOG) || { echo "$$name did not stop on $$check" >&2; exit 1; }; \
	  echo "$$name: stopped on $$check, as it must"; \
	  cp $(ECOPORT_BAD_LOG) $(FLOW_WORK)/eco_port_bad_$$name.log; \
	done

# FINAL LAYOUT OF THE 870 MHZ REVISION
# The last round, which sign-off, the final checks, the views, the picture and the 900 MHz round
# read.
FINAL_RESULTS := $(ECO8_RESULTS)
FINAL_HASH := $(ECO8_HASH)
FINAL_STAMP := $(STAMPS)/eco8.$(ECO8_HASH)
final: $(FINAL_STAMP)

# 900 MHZ ROUND 1
# The first timing ECO round towards 900 MHz, on the 870 MHz revision's final database,
# in the variant 'eco900': threshold-voltage swaps only (flow/eco_vt.tcl), with the functional
# constraints resolved at 1,111 ps and the setup uncertainty of constraints/hondo_pd_func_900.sdc
# (flow/eco_sdc.tcl). The wires stay as they are, so there is no route. 'make signoff-900' judges
# it with signoff/hondo_pd_900.toml.
ECO900_PERIOD := 1111
ECO900_RESULTS := $(FLOW_WORK)/results/asap7/hondo_pd/eco900
ECO900_LOGS := $(FLOW_WORK)/logs/asap7/hondo_pd/eco900
ORFS_ECO900 = $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco900,$(ORFS))
ECO900_SDC_ADD := constraints/hondo_pd_func_900.sdc
ECO900_HASH := $(call hash,flow/eco_vt.tcl flow/eco_vt_apply.tcl flow/eco_sdc.tcl constraints/hondo_pd_func.sdc \
  constraints/hondo_pd_common.sdc $(ECO900_SDC_ADD),$(FINAL_HASH) $(ECO900_PERIOD))
$(call stamp_valid,eco900,$(ECO900_RESULTS)/6_final.gds)

eco900: $(STAMPS)/eco900.$(ECO900_HASH)
$(STAMPS)/eco900.$(ECO900_HASH): $(FINAL_STAMP)
	rm -f $(STAMPS)/eco900.*
	rm -rf $(ECO900_RESULTS) $(ECO900_LOGS)
	mkdir -p $(ECO900_LOGS)
	$(call eco_copy,$(ECO900_RESULTS),$(FINAL_RESULTS))
	HONDO_ODB=$(ECO900_RESULTS)/5_eco_in.odb HONDO_SPEF=$(ECO900_RESULTS)/5_eco_in.spef \
	  HONDO_CORE_PERIOD=$(ECO900_PERIOD) HONDO_SDC_ADD=$(ECO900_SDC_ADD) HONDO_SDC_OUT=$(ECO900_RESULTS)/5_eco_in.sdc \
	  $(OPENROAD) flow/eco_sdc.tcl | tee $(ECO900_LOGS)/eco_sdc.log
	grep -q '^eco_sdc: written' $(ECO900_LOGS)/eco_sdc.log
	cp $(ECO900_RESULTS)/5_eco_in.sdc $(ECO900_RESULTS)/6_1_fill.sdc
	$(ORFS_ECO900) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(call vt_apply,$(ECO900_RESULTS),$(ECO900_LOGS),$(FLOW_WORK)/eco900.txt)
	$(ORFS_ECO900) do-6_final.sdc do-6_report do-gds
	touch $@

# Bad input for the swap round: the same round on the final layout at 1,111 ps with size-ups
# instead of swaps must stop on its check (FLW-0056), in the variant 'ecovtbad'.
ECOVT_BAD := $(FLOW_WORK)/results/asap7/hondo_pd/ecovtbad
eco-vt-bad: final
	rm -rf $(ECOVT_BAD) $(FLOW_WORK)/logs/asap7/hondo_pd/ecovtbad
	mkdir -p $(FLOW_WORK)/logs/asap7/hondo_pd/ecovtbad
	$(call eco_copy,$(ECOVT_BAD),$(FINAL_RESULTS))
	HONDO_ODB=$(ECOVT_BAD)/5_eco_in.odb HONDO_SPEF=$(ECOVT_BAD)/5_eco_in.spef HONDO_CORE_PERIOD=1111 \
	  HONDO_SDC_OUT=$(ECOVT_BAD)/5_eco_in.sdc $(OPENROAD) flow/eco_sdc.tcl > $(FLOW_WORK)/bad_eco_vt_sdc.log
	HONDO_ECO_MOVES=sizeup $(subst FLOW_VARIANT=base,FLOW_VARIANT=ecovtbad,$(ORFS)) run \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco > $(FLOW_WORK)/bad_eco_vt.log 2>&1 || true
	@if grep -q '^ECO swaps chosen' $(FLOW_WORK)/logs/asap7/hondo_pd/ecovtbad/6_0_eco.log; then \
	  echo "eco_vt with size-ups completed, but must stop" >&2; exit 1; fi
	grep 'FLW-0056' $(FLOW_WORK)/logs/asap7/hondo_pd/ecovtbad/6_0_eco.log
	@if HONDO_ODB=$(ECOVT_BAD)/5_eco_in.odb HONDO_SWAPS=tests/cases/swap_not_flavour.txt \
	  HONDO_ODB_OUT=$(ECOVT_BAD)/6_1_fill.odb HONDO_SPEF_OUT=$(ECOVT_BAD)/6_0_eco.spef HONDO_SDC=$(ECOVT_BAD)/5_eco_in.sdc \
	  $(OPENROAD) flow/eco_vt_apply.tcl > $(FLOW_WORK)/bad_eco_vt_apply.log 2>&1; then \
	  echo "eco_vt_apply took a swap that is not of flavour, but must stop" >&2; exit 1; fi
	grep '^FAIL swap' $(FLOW_WORK)/bad_eco_vt_apply.log

# A small picture of the final layout for the README.
picture: final
	HONDO_GDS=$(FINAL_RESULTS)/6_final.gds HONDO_PICTURE=$(BUILD)/hondo_pd.png \
	  HONDO_LYP=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp $${PYTHON_EXE:-python3} scripts/layout_picture.py

# SIGN-OFF
# The command's own checks, then the project's scripts for what it does not measure: the final
# checks and the scan shift on the layout, and on the RTL the four-state simulation after reset
# (xcheck), the throughput at each write-buffer depth from 2 to 6 (sim-depths) and every proof
# (formal, with the register bridge). Each step runs even when one before it fails, prints a
# verdict line, and any failure fails the target. The proofs run four at a time.
SIGNOFF_RTL_STEPS := xcheck sim-depths formal

define signoff_steps
	status=0; \
	signoff run $(1) $(SIGNOFF_ARGS) && echo "signoff: signoff run $(1) pass" \
	  || { echo "signoff: signoff run $(1) FAIL"; status=1; }; \
	for step in $(2) $(SIGNOFF_RTL_STEPS); do \
	  jobs=; if [ $$step = formal ]; then jobs='-j4 --output-sync=target'; fi; \
	  if $(MAKE) --no-print-directory $$jobs $$step; then echo "signoff: $$step pass"; \
	  else echo "signoff: $$step FAIL"; status=1; fi; \
	done; \
	exit $$status
endef

signoff: final
	$(call signoff_steps,signoff/hondo_pd.toml,check-final scan-shift)

# The 900 MHz revision, judged by its own configuration and the final checks on its layout.
signoff-900: eco900
	$(call signoff_steps,signoff/hondo_pd_900.toml,check-final-900 scan-shift-900)

# RELEASE
# Every step that a release is judged on, from one build folder, each timed and each run even when
# one before it fails: both sign-offs with their final checks and scan shifts (one after the other,
# since both scan shifts write build/scan), both again with the release bars, the hand-off sets
# and their comparisons with flat timing, the views' bad inputs and the picture.
RELEASE_STEPS := signoff signoff-900 release-bars views views-900 views-top views-top-900 views-top-bad \
  views-bad pin-order-bad unit-picture

release:
	status=0; \
	for step in $(RELEASE_STEPS); do \
	  echo "release: $$step started $$(date -u +%FT%TZ)"; \
	  if $(MAKE) --no-print-directory $$step; then result=pass; else result=FAIL; status=1; fi; \
	  echo "release: $$step $$result $$(date -u +%FT%TZ)"; \
	done; \
	exit $$status

release-bars: final eco900
	status=0; \
	signoff run signoff/hondo_pd.toml --release --out $(BUILD)/signoff/hondo_pd_release || status=1; \
	signoff run signoff/hondo_pd_900.toml --release --out $(BUILD)/signoff/hondo_pd_900_release || status=1; \
	exit $$status

# DRC OVER MORE OF THE DIE
# Sign-off's deck runs on 50 windows of about 10 um, a fifth of the die, and --seed draws another 50.
# Each seed here is such a run on the final GDS, with its own folder; drc-coverage measures the
# share of the die's area that the plain sign-off run and the seeds have checked together
# (scripts/drc_coverage.py), and stops if any of them did not pass. Two seeds at a time on three
# cores each: make -j2 drc-coverage.
DRC_SEEDS := $(shell seq 1 20)
DRC_SEED_REPORTS := $(foreach s,$(DRC_SEEDS),$(BUILD)/signoff/drc_seed$(s)/report.json)
$(BUILD)/signoff/drc_seed%/report.json: $(FINAL_STAMP)
	signoff run signoff/hondo_pd.toml --only drc --seed $* -j 3 --out $(BUILD)/signoff/drc_seed$* \
	  > $(FLOW_WORK)/drc_seed$*.log 2>&1 || { tail -5 $(FLOW_WORK)/drc_seed$*.log; exit 1; }
	tail -2 $(FLOW_WORK)/drc_seed$*.log

drc-coverage: $(DRC_SEED_REPORTS)
	$${PYTHON_EXE:-python3} scripts/drc_coverage.py $(FINAL_RESULTS)/6_final.gds $(BUILD)/signoff/hondo_pd \
	  $(dir $(DRC_SEED_REPORTS)) \
	  | tee $(FLOW_WORK)/drc_coverage.txt

# The same draws on the 900 MHz revision's GDS: make -j2 drc-coverage-900.
DRC900_SEED_REPORTS := $(foreach s,$(DRC_SEEDS),$(BUILD)/signoff/drc900_seed$(s)/report.json)
$(BUILD)/signoff/drc900_seed%/report.json: $(STAMPS)/eco900.$(ECO900_HASH)
	signoff run signoff/hondo_pd_900.toml --only drc --seed $* -j 3 --out $(BUILD)/signoff/drc900_seed$* \
	  > $(FLOW_WORK)/drc900_seed$*.log 2>&1 || { tail -5 $(FLOW_WORK)/drc900_seed$*.log; exit 1; }
	tail -2 $(FLOW_WORK)/drc900_seed$*.log

drc-coverage-900: $(DRC900_SEED_REPORTS)
	$${PYTHON_EXE:-python3} scripts/drc_coverage.py $(ECO900_RESULTS)/6_final.gds $(BUILD)/signoff/hondo_pd_900 \
	  $(dir $(DRC900_SEED_REPORTS)) \
	  | tee $(FLOW_WORK)/drc_coverage_900.txt

# Bad input for the tally: a report whose drc group failed (tests/cases/drc_not_passed) must stop it.
drc-coverage-bad: final
	@if $${PYTHON_EXE:-python3} scripts/drc_coverage.py $(FINAL_RESULTS)/6_final.gds tests/cases/drc_not_passed; then \
	  echo "drc_coverage on a failed drc report completed, but must stop" >&2; exit 1; fi

# FINAL LAYOUT CHECKS
# SLVT share, utilization, and port-register skew against the tree's 55 ps and 5% of both periods,
# one corner a session.
FINAL_ODB := $(FINAL_RESULTS)/6_final.odb
CHECK_FINAL = HONDO_ODB=$(FINAL_ODB) HONDO_SPEF=$(FINAL_RESULTS)/6_final.spef HONDO_SDC=constraints/hondo_pd_func.sdc \
  HONDO_TREE_WINDOW=55 $(OPENROAD) scripts/check_final.tcl

check-final: final
	HONDO_CORNER=WC $(CHECK_FINAL) | tee $(FLOW_WORK)/check_final_WC.log
	HONDO_CORNER=BC $(CHECK_FINAL) | tee $(FLOW_WORK)/check_final_BC.log

# The same checks on the first 900 MHz round, timed with the SDC that the round loaded.
CHECK_FINAL_900 = HONDO_ODB=$(ECO900_RESULTS)/6_final.odb HONDO_SPEF=$(ECO900_RESULTS)/6_final.spef \
  HONDO_SDC=$(ECO900_RESULTS)/5_eco_in.sdc HONDO_TREE_WINDOW=55 $(OPENROAD) scripts/check_final.tcl
check-final-900: eco900
	HONDO_CORNER=WC $(CHECK_FINAL_900) | tee $(FLOW_WORK)/check_final_900_WC.log
	HONDO_CORNER=BC $(CHECK_FINAL_900) | tee $(FLOW_WORK)/check_final_900_BC.log

# SCAN SHIFT
# The chains are traced on the final database, and a stream is shifted through all of them in the
# final netlist, with cell models that Yosys builds from the slow Liberty.
SCAN := $(BUILD)/scan
SCAN_LIBS := $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT RVT SLVT, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
SCAN_CHAINS = HONDO_ODB=$(FINAL_ODB) HONDO_CHAINS=$(SCAN)/chains.txt $(OPENROAD) scripts/scan_chains.tcl

$(SCAN)/cells.v: $(SCAN_LIBS)
	mkdir -p $(SCAN)/libs
	for lib in $(SCAN_LIBS); do zcat -f $$lib > $(SCAN)/libs/$$(basename $$lib .gz); done
	yosys -q -p "$(foreach lib,$(SCAN_LIBS),read_liberty -ignore_miss_func -ignore_miss_dir $(SCAN)/libs/$(notdir $(lib:.gz=));) \
	  write_verilog -noattr $@.tmp"
	mv $@.tmp $@

# The SRAM clock gates are ICGx4, which has the ICGx1 model's function under another name.
$(SCAN)/icg_x4.v: $(BUILD)/verify/icg_model.v
	awk '/^module ICGx1_ASAP7_75t_L/,/^endmodule/' $< | sed 's/ICGx1_ASAP7_75t_L/ICGx4_ASAP7_75t_L/' > $@.tmp
	grep -q '^module ICGx4_ASAP7_75t_L' $@.tmp
	mv $@.tmp $@

# Builds and runs the bench on one netlist: $(1) netlist, $(2) folder.
define scan_sim
	rm -rf $(2)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Mdir $(2) --top-module scan_shift_tb \
	  tests/scan_shift_tb.sv $(1) $(SCAN)/cells.v $(VERIFY_ICG) $(SCAN)/icg_x4.v $(VERIFY_SRAM) > $(2).build.log 2>&1
	$(2)/Vscan_shift_tb | tee $(2).log
	grep -q "^SCAN PASS" $(2).log
endef

# The same as one shell command, for a run that must fail.
scan_sim_line = rm -rf $(2) && \
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Mdir $(2) --top-module scan_shift_tb \
	  tests/scan_shift_tb.sv $(1) $(SCAN)/cells.v $(VERIFY_ICG) $(SCAN)/icg_x4.v $(VERIFY_SRAM) > $(2).build.log 2>&1 && \
	$(2)/Vscan_shift_tb > $(2).log 2>&1 && grep -q "^SCAN PASS" $(2).log

scan-shift: final $(SCAN)/cells.v $(BUILD)/verify/icg_model.v $(SCAN)/icg_x4.v
	$(SCAN_CHAINS) | tee $(SCAN)/chains.log
	$(call scan_sim,$(FINAL_RESULTS)/6_final.v,$(SCAN)/final)

# The same on the first 900 MHz round's layout and netlist. The bench reads build/scan/chains.txt,
# so this target and scan-shift run one after the other.
scan-shift-900: eco900 $(SCAN)/cells.v $(BUILD)/verify/icg_model.v $(SCAN)/icg_x4.v
	HONDO_ODB=$(ECO900_RESULTS)/6_final.odb HONDO_CHAINS=$(SCAN)/chains.txt $(OPENROAD) scripts/scan_chains.tcl \
	  | tee $(SCAN)/chains_900.log
	$(call scan_sim,$(ECO900_RESULTS)/6_final.v,$(SCAN)/final_900)

# Each bad input breaks one thing in a copy of the final layout, and its check must fail on it.
check-final-bad: final $(SCAN)/cells.v $(BUILD)/verify/icg_model.v $(SCAN)/icg_x4.v
	$(call expect_fail,slvt_heavy,slvt,HONDO_CORNER=WC HONDO_MUTATE=tests/cases/slvt_heavy.tcl $(CHECK_FINAL))
	$(call expect_fail,port_skew,skew,HONDO_CORNER=WC HONDO_MUTATE=tests/cases/port_skew.tcl $(CHECK_FINAL))
	$(call expect_fail,cell_bloat_8000,utilization,HONDO_CORNER=WC HONDO_MUTATE=tests/cases/cell_bloat_8000.tcl $(CHECK_FINAL))
	$(call expect_fail,fixed_period,period,HONDO_ODB=$(FINAL_ODB) HONDO_SPEF=$(FINAL_RESULTS)/6_final.spef \
	  HONDO_CORE_PERIOD=1111 HONDO_SDC_IN=tests/cases/fixed_period.sdc HONDO_SDC_OUT=$(FLOW_WORK)/bad_fixed_period.sdc \
	  $(OPENROAD) flow/eco_sdc.tcl)
	HONDO_MUTATE=tests/cases/scan_chain_cut.tcl HONDO_NETLIST=$(SCAN)/chain_cut.v $(SCAN_CHAINS)
	@if ( $(call scan_sim_line,$(SCAN)/chain_cut.v,$(SCAN)/chain_cut) ) > $(SCAN)/bad_chain_cut.log 2>&1; then \
	  echo "scan_chain_cut passed, but must fail" >&2; exit 1; fi
	grep "^SCAN FAIL" $(SCAN)/chain_cut.log
	@# Listed miss (signoff/pending): 3,000 buffers were too few to pass the limit on run 3.
	$(call expect_fail,cell_bloat,utilization,HONDO_CORNER=WC HONDO_MUTATE=tests/cases/cell_bloat.tcl $(CHECK_FINAL))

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
	python3 scripts/check_views.py tests/cases/views/slow.lib tests/cases/views/fast.lib
	$(call expect_fail,views_slow_twice,views,python3 scripts/check_views.py tests/cases/views/slow.lib tests/cases/views/slow.lib)
	python3 scripts/views_tables.py tests/cases/views/model.lib tests/cases/views/arrivals.txt \
	  tests/cases/views/inputs.txt $(FLOW_WORK)/views_case_max.lib $(FLOW_WORK)/views_case_min.lib
	$(call expect_fail,views_below_model,views_tables: .* below the model,python3 scripts/views_tables.py \
	  tests/cases/views/model.lib tests/cases/views/arrivals_below_model.txt tests/cases/views/inputs.txt \
	  $(FLOW_WORK)/bad.lib $(FLOW_WORK)/bad.lib)
	$(call expect_fail,views_other_port,views_tables: .* no arrivals for,python3 scripts/views_tables.py \
	  tests/cases/views/model.lib tests/cases/views/arrivals_other_port.txt tests/cases/views/inputs.txt \
	  $(FLOW_WORK)/bad.lib $(FLOW_WORK)/bad.lib)
	$(call expect_fail,views_arrivals_cut,views_tables: .* did not finish,python3 scripts/views_tables.py \
	  tests/cases/views/model.lib tests/cases/views/arrivals_cut.txt tests/cases/views/inputs.txt \
	  $(FLOW_WORK)/bad.lib $(FLOW_WORK)/bad.lib)
	$(call expect_fail,views_no_ideal_edge,views_tables: .* no figures at an ideal edge,python3 scripts/views_tables.py \
	  tests/cases/views/model.lib tests/cases/views/arrivals.txt tests/cases/views/inputs_no_ideal_edge.txt \
	  $(FLOW_WORK)/bad.lib $(FLOW_WORK)/bad.lib)
	$(MAKE) --no-print-directory pin-order-cases

# The function checks and the flow run side by side, each in its own folder.
ci-function:
	signoff run signoff/hondo_pd.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/function

ci-layout:
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory ci-bad

ci:
	$(MAKE) --no-print-directory -j2 --output-sync=target ci-function ci-layout

clean-flow:
	rm -rf $(FLOW_WORK)

include mk/verify.mk
include mk/views.mk
include mk/pins.mk
include mk/picture.mk
