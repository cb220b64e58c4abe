.PHONY: views views-900 views-bad views-top views-top-900 views-top-bad

# HAND-OFF VIEWS
# Each revision's set, written from its final database into its own folder: GDS, LEF abstract,
# Liberty at SS and FF with late (max) and early (min) arrivals, netlist, SPEF, one SDC for each
# mode and the pin-order file. The timing model is written one corner a session (flow/views.tcl),
# which also measures the late and early arrival and transition at each output under each load of
# the model's tables and the slack at each input under a set of input transitions, and
# scripts/views_tables.py writes the output tables and the input checks of the late and the early
# view from those figures, the wire to each pin and the edge at each input included. The kit has
# one extraction rule set, so one SPEF serves both corners. scripts/check_views.py stops on any
# delay of an FF view that is not shorter than the same arc of the SS view, scripts/check_sdc_view.py
# on an SDC that sources a file or has lost its clocks, mode, drivers, loads or derates, and the
# pin-order check (mk/pins.mk) on a pin out of place in the LEF or the written file.
VIEWS := $(BUILD)/views
VIEWS_900 := $(BUILD)/views_900

# $(1): views folder; $(2): results folder; $(3): SDC of the timing views; $(4): clk_core period;
# $(5): settings of the functional SDC
define views_write
	rm -rf $(1) && mkdir -p $(1)
	for corner in WC BC; do \
	  HONDO_CORNER=$$corner HONDO_ODB=$(2)/6_final.odb HONDO_SPEF=$(2)/6_final.spef HONDO_SDC=$(3) \
	    HONDO_VIEWS=$(1) $(OPENROAD) flow/views.tcl > $(1)/$$corner.log 2>&1 \
	    || { tail -5 $(1)/$$corner.log >&2; echo "FAIL views: $$corner session stopped" >&2; exit 1; }; \
	  grep "^views: $$corner written" $(1)/$$corner.log; \
	done
	for flavor in SS FF; do \
	  python3 scripts/views_tables.py $(1)/raw/hondo_pd_$${flavor}_driver.lib $(1)/arrivals_$$flavor.txt \
	    $(1)/inputs_$$flavor.txt $(1)/hondo_pd_$${flavor}_max.lib $(1)/hondo_pd_$${flavor}_min.lib || exit 1; \
	done | tee $(1)/tables.txt
	{ python3 scripts/check_views.py $(1)/hondo_pd_SS_max.lib $(1)/hondo_pd_FF_max.lib && \
	  python3 scripts/check_views.py $(1)/hondo_pd_SS_min.lib $(1)/hondo_pd_FF_min.lib; } | tee $(1)/check.txt
	HONDO_ODB=$(2)/6_final.odb HONDO_SPEF=$(2)/6_final.spef HONDO_SDC_OUT=$(1)/hondo_pd_func.sdc $(5) \
	  $(OPENROAD) flow/views_sdc.tcl > $(1)/sdc_func.log 2>&1 || { tail -5 $(1)/sdc_func.log >&2; exit 1; }
	HONDO_ODB=$(2)/6_final.odb HONDO_SPEF=$(2)/6_final.spef HONDO_SDC_OUT=$(1)/hondo_pd_shift.sdc \
	  HONDO_SDC=constraints/hondo_pd_shift.sdc \
	  $(OPENROAD) flow/views_sdc.tcl > $(1)/sdc_shift.log 2>&1 || { tail -5 $(1)/sdc_shift.log >&2; exit 1; }
	{ python3 scripts/check_sdc_view.py $(1)/hondo_pd_func.sdc func $(4) && \
	  python3 scripts/check_sdc_view.py $(1)/hondo_pd_shift.sdc shift $(4); } | tee $(1)/check_sdc.txt
	cp $(2)/6_final.gds $(1)/hondo_pd.gds
	cp $(2)/6_final.spef $(1)/hondo_pd.spef
	$(call pin_order,$(2)/6_final.odb,$(1))
endef

views: final
	$(call views_write,$(VIEWS),$(FINAL_RESULTS),constraints/hondo_pd_func.sdc,1149, \
	  HONDO_SDC=constraints/hondo_pd_func.sdc)

# The 900 MHz timing views read the SDC that the round loaded. Its hand-off SDC is resolved again
# from the functional constraints at 1,111 ps, as sign-off reads them.
views-900: eco900
	$(call views_write,$(VIEWS_900),$(ECO900_RESULTS),$(ECO900_RESULTS)/5_eco_in.sdc,$(ECO900_PERIOD), \
	  HONDO_SDC=constraints/hondo_pd_func.sdc HONDO_CORE_PERIOD=$(ECO900_PERIOD) HONDO_SDC_ADD=$(ECO900_SDC_ADD))

# BAD INPUTS
# The WC session with the SDC's driving cells kept, and again with its output loads kept, must
# stop on its check. The functional hand-off SDC without its loads must fail its own check.
VIEWS_BAD := $(BUILD)/views_bad
VIEWS_BAD_SESSION = HONDO_CORNER=WC HONDO_ODB=$(FINAL_RESULTS)/6_final.odb HONDO_SPEF=$(FINAL_RESULTS)/6_final.spef \
  HONDO_SDC=constraints/hondo_pd_func.sdc HONDO_VIEWS=$(VIEWS_BAD) $(OPENROAD) flow/views.tcl

views-bad: final
	rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	@if HONDO_VIEWS_DRIVER=keep $(VIEWS_BAD_SESSION) > $(VIEWS_BAD)/WC.log 2>&1; then \
	  echo "views with the driving cells kept completed, but must stop" >&2; exit 1; fi
	grep '^views: FAIL .* set_driving_cell commands left on the inputs' $(VIEWS_BAD)/WC.log
	@if HONDO_VIEWS_LOAD=keep $(VIEWS_BAD_SESSION) > $(VIEWS_BAD)/WC_load.log 2>&1; then \
	  echo "views with the output loads kept completed, but must stop" >&2; exit 1; fi
	grep '^views: FAIL .* set_load commands left on the outputs' $(VIEWS_BAD)/WC_load.log
	grep -v '^set_load ' $(VIEWS)/hondo_pd_func.sdc > $(VIEWS_BAD)/no_loads.sdc
	$(call expect_fail,sdc_view_no_loads,sdc_view: .* has no set_load, \
	  python3 scripts/check_sdc_view.py $(VIEWS_BAD)/no_loads.sdc func 1149)

# TOP-LEVEL TIMING THROUGH THE VIEWS
# A top that holds the block as its Liberty views alone (a wrapper with the block's ports) is timed
# against flat timing of the final database, one corner a session (scripts/views_top.tcl), and the
# two are compared port by port for setup and hold (scripts/views_top_compare.py). Each corner is
# timed twice: with an ideal edge at every input (WC, BC), where every port must lie within 1 ps
# of flat timing, and with the SDC's BUFx2 driving every input (WC_BUFx2, BC_BUFx2), where the
# inputs get a bound of their own, VIEWS_TOP_INPUT_BOUND: the top lumps the pin's capacitance on
# the driver, where flat timing sees the wire shield part of it, so the longest input wires differ
# most. On round 6's layout prim_in_data[0], with 16.3 fF on its net, read 7.2 ps, over this bound
# (run 13), and eng2_ready 5.0 ps (run 14); rounds 7 and 8 put a buffer at each of their pins
# (flow/eco_port.tcl). On the final layouts every input is within 2.2 ps, the most at eng0_ready
# (run 15). The targets read the views as 'make views' and 'make views-900' left them and rebuild
# none of them.
VIEWS_TOP := $(BUILD)/views_top
VIEWS_TOP_900 := $(BUILD)/views_top_900
VIEWS_TOP_RUN := openroad -exit -no_init -threads 4 scripts/views_top.tcl
VIEWS_TOP_CASES := WC BC WC_BUFx2 BC_BUFx2
VIEWS_TOP_INPUT_BOUND := 6

# $(1): a case; the corner, then the session's driver setting
views_top_corner = $(word 1,$(subst _, ,$(1)))
views_top_driver = $(if $(word 2,$(subst _, ,$(1))),HONDO_DRIVER=$(word 2,$(subst _, ,$(1))))

$(VIEWS)/hondo_pd% $(VIEWS_900)/hondo_pd% $(VIEWS)/raw/hondo_pd%:
	@echo "FAIL views_top: $@ is missing; make views and make views-900 write it" >&2
	@exit 1

# $(1): slacks file; $(2): the session's settings. The file is kept only from a session that ended.
define views_top_session
	mkdir -p $(dir $(1))
	$(2) HONDO_SLACKS=$(1).tmp $(VIEWS_TOP_RUN) > $(basename $(1)).log 2>&1 \
	  || { tail -5 $(basename $(1)).log >&2; echo "FAIL views_top: session for $(notdir $(1)) stopped" >&2; exit 1; }
	grep -q '^views_top: .* written' $(basename $(1)).log
	mv $(1).tmp $(1)
endef

# Every case of one folder, each compared even when another fails.
define views_top_compare
	status=0; \
	for case in $(VIEWS_TOP_CASES); do \
	  bound=; \
	  case $$case in *_*) bound=$(VIEWS_TOP_INPUT_BOUND);; esac; \
	  python3 scripts/views_top_compare.py $${case%%_*} $(1)/flat_$$case.txt $(1)/model_$$case.txt $$bound \
	    | tee $(1)/compare_$$case.txt || status=1; \
	done; \
	exit $$status
endef

# 870 MHZ REVISION
$(VIEWS_TOP)/hondo_pd_top.v: $(VIEWS)/hondo_pd.v scripts/views_top_wrapper.py
	mkdir -p $(@D)
	python3 scripts/views_top_wrapper.py $< hondo_pd hondo_pd_top $@

$(VIEWS_TOP)/flat_%.txt: $(FINAL_RESULTS)/6_final.odb $(FINAL_RESULTS)/6_final.spef scripts/views_top.tcl
	$(call views_top_session,$@,HONDO_MODE=flat HONDO_CORNER=$(call views_top_corner,$*) $(call views_top_driver,$*) \
	  HONDO_CORE_PERIOD=1149 HONDO_ODB=$(FINAL_RESULTS)/6_final.odb HONDO_SPEF=$(FINAL_RESULTS)/6_final.spef)

$(VIEWS_TOP)/model_%.txt: $(foreach lib,SS_max SS_min FF_max FF_min,$(VIEWS)/hondo_pd_$(lib).lib) $(VIEWS)/hondo_pd.lef \
  $(VIEWS_TOP)/hondo_pd_top.v scripts/views_top.tcl
	$(call views_top_session,$@,HONDO_MODE=model HONDO_CORNER=$(call views_top_corner,$*) $(call views_top_driver,$*) \
	  HONDO_CORE_PERIOD=1149 HONDO_VIEWS=$(VIEWS) HONDO_WRAPPER=$(VIEWS_TOP)/hondo_pd_top.v)

views-top: $(foreach case,$(VIEWS_TOP_CASES),$(VIEWS_TOP)/flat_$(case).txt $(VIEWS_TOP)/model_$(case).txt)
	$(call views_top_compare,$(VIEWS_TOP))

# 900 MHZ REVISION
$(VIEWS_TOP_900)/hondo_pd_top.v: $(VIEWS_900)/hondo_pd.v scripts/views_top_wrapper.py
	mkdir -p $(@D)
	python3 scripts/views_top_wrapper.py $< hondo_pd hondo_pd_top $@

$(VIEWS_TOP_900)/flat_%.txt: $(ECO900_RESULTS)/6_final.odb $(ECO900_RESULTS)/6_final.spef scripts/views_top.tcl \
  $(ECO900_SDC_ADD)
	$(call views_top_session,$@,HONDO_MODE=flat HONDO_CORNER=$(call views_top_corner,$*) $(call views_top_driver,$*) \
	  HONDO_CORE_PERIOD=$(ECO900_PERIOD) HONDO_SDC_ADD=$(ECO900_SDC_ADD) HONDO_ODB=$(ECO900_RESULTS)/6_final.odb \
	  HONDO_SPEF=$(ECO900_RESULTS)/6_final.spef)

$(VIEWS_TOP_900)/model_%.txt: $(foreach lib,SS_max SS_min FF_max FF_min,$(VIEWS_900)/hondo_pd_$(lib).lib) \
  $(VIEWS_900)/hondo_pd.lef \
  $(VIEWS_TOP_900)/hondo_pd_top.v scripts/views_top.tcl $(ECO900_SDC_ADD)
	$(call views_top_session,$@,HONDO_MODE=model HONDO_CORNER=$(call views_top_corner,$*) $(call views_top_driver,$*) \
	  HONDO_CORE_PERIOD=$(ECO900_PERIOD) HONDO_SDC_ADD=$(ECO900_SDC_ADD) HONDO_VIEWS=$(VIEWS_900) \
	  HONDO_WRAPPER=$(VIEWS_TOP_900)/hondo_pd_top.v)

views-top-900: $(foreach case,$(VIEWS_TOP_CASES),$(VIEWS_TOP_900)/flat_$(case).txt $(VIEWS_TOP_900)/model_$(case).txt)
	$(call views_top_compare,$(VIEWS_TOP_900))

# BAD INPUTS
# The fast session reads the slow views (tests/cases/views_top_slow_view.tcl). The comparison must
# fail on the primitive inputs, whose checks agree with flat timing to the rounding in the right
# view. Then the fast session reads the late view for early paths as well
# (tests/cases/views_top_late_for_hold.tcl), as a top with one library a corner would, and the
# comparison must fail on the hold of the engine outputs. Then it reads write_timing_model's own
# late view (tests/cases/views_top_raw_model.tcl), which leaves out the wire from each output's
# driving cell to the pin, and the comparison must fail on the setup of the scan outputs, whose
# wires to the north edge are the longest. Last the slow session with the BUFx2 driver reads that
# view, whose input checks are taken with an ideal edge, and the comparison must fail on the setup
# of the L2 inputs beyond the inputs' own bound.
VIEWS_TOP_BAD_MODEL := HONDO_MODE=model HONDO_CORE_PERIOD=1149 HONDO_VIEWS=$(VIEWS) \
  HONDO_WRAPPER=$(VIEWS_TOP)/hondo_pd_top.v

views-top-bad: $(VIEWS_TOP)/flat_BC.txt $(VIEWS_TOP)/flat_WC_BUFx2.txt \
  $(foreach lib,SS_max SS_min FF_max FF_min,$(VIEWS)/hondo_pd_$(lib).lib) \
  $(VIEWS)/raw/hondo_pd_SS_driver.lib $(VIEWS)/raw/hondo_pd_FF_driver.lib $(VIEWS)/hondo_pd.lef \
  $(VIEWS_TOP)/hondo_pd_top.v
	$(call views_top_session,$(VIEWS_TOP)/bad_slow_view_BC.txt,$(VIEWS_TOP_BAD_MODEL) HONDO_CORNER=BC \
	  HONDO_MUTATE=tests/cases/views_top_slow_view.tcl)
	$(call expect_fail,views_top_slow_view,views_top: BC prim_in_data input,python3 scripts/views_top_compare.py BC \
	  $(VIEWS_TOP)/flat_BC.txt $(VIEWS_TOP)/bad_slow_view_BC.txt)
	grep '^FAIL views_top: BC prim_in_data input' $(FLOW_WORK)/bad_views_top_slow_view.log
	$(call views_top_session,$(VIEWS_TOP)/bad_late_for_hold_BC.txt,$(VIEWS_TOP_BAD_MODEL) HONDO_CORNER=BC \
	  HONDO_MUTATE=tests/cases/views_top_late_for_hold.tcl)
	$(call expect_fail,views_top_late_for_hold,views_top: BC eng\*_data output hold,python3 scripts/views_top_compare.py \
	  BC $(VIEWS_TOP)/flat_BC.txt $(VIEWS_TOP)/bad_late_for_hold_BC.txt)
	grep '^FAIL views_top: BC eng\*_data output hold' $(FLOW_WORK)/bad_views_top_late_for_hold.log
	$(call views_top_session,$(VIEWS_TOP)/bad_raw_model_BC.txt,$(VIEWS_TOP_BAD_MODEL) HONDO_CORNER=BC \
	  HONDO_MUTATE=tests/cases/views_top_raw_model.tcl)
	$(call expect_fail,views_top_raw_model,views_top: BC scan_out output setup,python3 scripts/views_top_compare.py \
	  BC $(VIEWS_TOP)/flat_BC.txt $(VIEWS_TOP)/bad_raw_model_BC.txt)
	grep '^FAIL views_top: BC scan_out output setup' $(FLOW_WORK)/bad_views_top_raw_model.log
	$(call views_top_session,$(VIEWS_TOP)/bad_raw_model_WC_BUFx2.txt,$(VIEWS_TOP_BAD_MODEL) HONDO_CORNER=WC \
	  HONDO_DRIVER=BUFx2 HONDO_MUTATE=tests/cases/views_top_raw_model.tcl)
	$(call expect_fail,views_top_raw_model_driver,views_top: WC l2_in_data input setup,python3 scripts/views_top_compare.py \
	  WC $(VIEWS_TOP)/flat_WC_BUFx2.txt $(VIEWS_TOP)/bad_raw_model_WC_BUFx2.txt $(VIEWS_TOP_INPUT_BOUND))
	grep '^FAIL views_top: WC l2_in_data input setup' $(FLOW_WORK)/bad_views_top_raw_model_driver.log
