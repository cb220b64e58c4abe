# DESIGN
export DESIGN_NAME = hondo_pd
export DESIGN_NICKNAME = hondo_pd
export PLATFORM = asap7

export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell jq -r '.files[]' $(PROJECT_ROOT)/design.json))
export SDC_FILE = $(PROJECT_ROOT)/constraints/hondo_pd_func.sdc

# Write-buffer depth, chosen from the first synthesis within 2 to 6.
export WB_DEPTH ?= 6
export VERILOG_TOP_PARAMS = WB_DEPTH $(WB_DEPTH)

# SRAM
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# LVT comes first, so flops and clock buffers are LVT, and ABC may still pick RVT or SLVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1149

# Adders go through ABC with the rest of the logic, once, instead of the kit's FAx1/HAxp5 map.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# TIMING CORNERS
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# The outline, band heights and macro style are derived from the synthesized netlist by
# flow/outline.tcl before the floorplan stage.
-include $(WORK_HOME)/outline.mk

export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/pins.tcl
export HONDO_PIN_ORDER = $(PROJECT_ROOT)/flow/hondo_pd.pins
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/flow/guides.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl

export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.60

# Electrical repair aims 20% inside the slew and capacitance limits. In run 2 the routed L2 stage
# nets across the SRAM band came out up to 517 ps against the 320 ps limit, above the placement
# estimate on which they had been repaired.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Global placement starts from the guide seeds that flow/guides.tcl sets, not from the centre.
export GLOBAL_PLACEMENT_ARGS = -skip_initial_place
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/post_gplace.tcl
export HONDO_SCAN_CHAINS = 16

# CLOCK TREE
# The tree is built in LVT buffers with clock wires estimated on M5, which has about a third of the
# platform's default clock wire resistance.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# The clock gates are sinks of the builder's macro tree, whose leaves by default gather up to four
# gates across 67.2 um (the SRAM stack's height). In run 2 one such leaf fed the L2 stage A gates
# at the west edge through a delay buffer and 60 um of wire, and those port registers arrived
# +80 ps from the mean. Leaves of at most 20 um brought them to +33 ps at global route (an
# experiment from run 2's placement, recorded in runs/r03_route.rst).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
  -macro_clustering_max_diameter 20 -macro_clustering_size 4
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/pre_cts.tcl

# Port budgets follow the built tree, so the SDC is read again after CTS and timing is repaired there.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl
export HONDO_FUNC_SDC = $(PROJECT_ROOT)/constraints/hondo_pd_func.sdc

# SRAM clock pins are hung on the register tree this much ahead of the mean register arrival.
export HONDO_SRAM_CLOCK_LEAD = 50

# TIMING REPAIR
# Hold is repaired with margin at both corners, because the SRAM inputs need about 50 ps of hold
# and sign-off reads hold one corner at a time with extracted parasitics.
# The setup margin covers the step from placement to global route parasitics, which took 26 ps
# on the worst endpoint in the clock tree experiment of run 3. A hold margin of 20 ps ran into the
# resizer's buffer limit (RSZ-0060 after 11,474 buffers, 11,044 endpoints), so hold keeps 10 ps
# and what is left after routing goes to the ECO (flow/eco.tcl).
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 30

# GLOBAL ROUTE
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/post_grt.tcl

# Timing is repaired after the tree, with margin, and not again on the global route. With the
# repair here, the detailed placement after 211 hold buffers moved cells by up to 43 um, and the
# incremental route then spent over 20 minutes on the congestion that this left.
export SKIP_INCREMENTAL_REPAIR = 1

# The kit's LEF has no antenna rules and no diode cell, and the repair still took minutes a pass.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/pre_final_report.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/post_final_report.tcl

# REPORTS
# The flow's metric reports take minutes a stage at this size, so timing is read by the project's
# own reports after each stage instead.
export SKIP_REPORT_METRICS = 1

# ECO
# Margins of the scripted repair on the routed database (flow/eco.tcl), which is timed with
# extracted parasitics and timed again from a fresh extraction after its route.
export HONDO_ECO_SLEW_MARGIN = 10
export HONDO_ECO_SETUP_MARGIN = 5
export HONDO_ECO_HOLD_MARGIN = 8
# Register clock pins slower than this at the slow corner (ps) move to a leaf buffer on their own
# side of the macros: at run 3 one pin had 71 ps and the next 46 ps; 55 ps at the slow corner is
# about 50 ps at the typical corner, where the limit is 60 ps.
export HONDO_ECO_CLOCK_SLEW = 55

# ECO ROUNDS
# Settings of the rounds after the first (flow/eco_round.tcl), which also use the margins above.
# A load pin whose extracted slew at either corner is above this (ps) is split from its net
# behind a buffer: 40 ps inside the 320 ps limit, as the new route moves the slews (run 4's
# route left 34 pins over, from none that its repair estimated).
export HONDO_ECO_SPLIT_SLEW = 280
export HONDO_ECO_SPLIT_BUFFER = BUFx4f_ASAP7_75t_L
