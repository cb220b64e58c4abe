.PHONY: views-top views-top-900 views-top-bad

# TOP-LEVEL TIMING THROUGH THE VIEWS
# A top that holds the block as its Liberty view alone (a wrapper with the block's ports) is timed
# against flat timing of the final database, one corner a session (scripts/views_top.tcl), and the
# two are compared port by port (scripts/views_top_compare.py). The targets read the views as
# 'make views' and 'make views-900' left them and rebuild none of them.
VIEWS_TOP := $(BUILD)/views_top
VIEWS_TOP_900 := $(BUILD)/views_top_900
VIEWS_TOP_RUN := openroad -exit -no_init -threads 4 scripts/views_top.tcl

$(VIEWS)/hondo_pd% $(VIEWS_900)/hondo_pd%:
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

# Both corners of one folder, each compared even when the other fails.
define views_top_compare
	status=0; \
	for corner in WC BC; do \
	  python3 scripts/views_top_compare.py $$corner $(1)/flat_$$corner.txt $(1)/model_$$corner.txt \
	    | tee $(1)/compare_$$corner.txt || status=1; \
	done; \
	exit $$status
endef

# 870 MHZ REVISION
$(VIEWS_TOP)/hondo_pd_top.v: $(VIEWS)/hondo_pd.v scripts/views_top_wrapper.py
	mkdir -p $(@D)
	python3 scripts/views_top_wrapper.py $< hondo_pd hondo_pd_top $@

$(VIEWS_TOP)/flat_%.txt: $(FINAL_RESULTS)/6_final.odb $(FINAL_RESULTS)/6_final.spef scripts/views_top.tcl
	$(call views_top_session,$@,HONDO_MODE=flat HONDO_CORNER=$* HONDO_CORE_PERIOD=1149 \
	  HONDO_ODB=$(FINAL_RESULTS)/6_final.odb HONDO_SPEF=$(FINAL_RESULTS)/6_final.spef)

$(VIEWS_TOP)/model_%.txt: $(VIEWS)/hondo_pd_SS.lib $(VIEWS)/hondo_pd_FF.lib $(VIEWS)/hondo_pd.lef \
  $(VIEWS_TOP)/hondo_pd_top.v scripts/views_top.tcl
	$(call views_top_session,$@,HONDO_MODE=model HONDO_CORNER=$* HONDO_CORE_PERIOD=1149 \
	  HONDO_VIEWS=$(VIEWS) HONDO_WRAPPER=$(VIEWS_TOP)/hondo_pd_top.v)

views-top: $(foreach corner,WC BC,$(VIEWS_TOP)/flat_$(corner).txt $(VIEWS_TOP)/model_$(corner).txt)
	$(call views_top_compare,$(VIEWS_TOP))

# 900 MHZ REVISION
$(VIEWS_TOP_900)/hondo_pd_top.v: $(VIEWS_900)/hondo_pd.v scripts/views_top_wrapper.py
	mkdir -p $(@D)
	python3 scripts/views_top_wrapper.py $< hondo_pd hondo_pd_top $@

$(VIEWS_TOP_900)/flat_%.txt: $(ECO900_RESULTS)/6_final.odb $(ECO900_RESULTS)/6_final.spef scripts/views_top.tcl \
  $(ECO900_SDC_ADD)
	$(call views_top_session,$@,HONDO_MODE=flat HONDO_CORNER=$* HONDO_CORE_PERIOD=$(ECO900_PERIOD) \
	  HONDO_SDC_ADD=$(ECO900_SDC_ADD) HONDO_ODB=$(ECO900_RESULTS)/6_final.odb \
	  HONDO_SPEF=$(ECO900_RESULTS)/6_final.spef)

$(VIEWS_TOP_900)/model_%.txt: $(VIEWS_900)/hondo_pd_SS.lib $(VIEWS_900)/hondo_pd_FF.lib $(VIEWS_900)/hondo_pd.lef \
  $(VIEWS_TOP_900)/hondo_pd_top.v scripts/views_top.tcl $(ECO900_SDC_ADD)
	$(call views_top_session,$@,HONDO_MODE=model HONDO_CORNER=$* HONDO_CORE_PERIOD=$(ECO900_PERIOD) \
	  HONDO_SDC_ADD=$(ECO900_SDC_ADD) HONDO_VIEWS=$(VIEWS_900) HONDO_WRAPPER=$(VIEWS_TOP_900)/hondo_pd_top.v)

views-top-900: $(foreach corner,WC BC,$(VIEWS_TOP_900)/flat_$(corner).txt $(VIEWS_TOP_900)/model_$(corner).txt)
	$(call views_top_compare,$(VIEWS_TOP_900))

# BAD INPUT
# The fast session reads the slow view (tests/cases/views_top_slow_view.tcl). The comparison must
# fail on the primitive inputs, whose checks agree with flat timing to the rounding in the right view.
views-top-bad: $(VIEWS_TOP)/flat_BC.txt $(VIEWS)/hondo_pd_SS.lib $(VIEWS)/hondo_pd.lef $(VIEWS_TOP)/hondo_pd_top.v
	$(call views_top_session,$(VIEWS_TOP)/bad_slow_view_BC.txt,HONDO_MODE=model HONDO_CORNER=BC \
	  HONDO_CORE_PERIOD=1149 HONDO_VIEWS=$(VIEWS) HONDO_WRAPPER=$(VIEWS_TOP)/hondo_pd_top.v \
	  HONDO_MUTATE=tests/cases/views_top_slow_view.tcl)
	$(call expect_fail,views_top_slow_view,views_top: BC prim_in_data input,python3 scripts/views_top_compare.py BC \
	  $(VIEWS_TOP)/flat_BC.txt $(VIEWS_TOP)/bad_slow_view_BC.txt)
	grep '^FAIL views_top: BC prim_in_data input' $(FLOW_WORK)/bad_views_top_slow_view.log
