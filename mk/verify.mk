VERIFY_DIR := $(CURDIR)/build/verify
VERIFY_RTL := $(addprefix $(CURDIR)/,$(shell jq -r '.files[]' design.json))
VERIFY_SRAM := $(CURDIR)/macros/fakeregfile_128x64.v
VERIFY_ICG := $(VERIFY_DIR)/icg_model.v

.PHONY: formal formal-bridge formal-bad sim-depths sim-depths-bad xcheck xcheck-bad verify verify-bad

verify: formal sim-depths xcheck
verify-bad: formal-bad sim-depths-bad xcheck-bad

# CLOCK GATE MODEL
# The kit ships the gate only as its _R flavour, and its function uses the delayed copies of the
# inputs that only a timing-check simulator drives. The copy takes the _L name and the plain inputs.
VERIFY_KIT_SEQ := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

$(VERIFY_ICG): $(VERIFY_KIT_SEQ)
	mkdir -p $(VERIFY_DIR)
	{ echo '`timescale 1ns/10ps'; \
	  awk '/^primitive altos_latch \(/{on=1} on{print} on&&/^endprimitive/{exit}' $<; \
	  awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' $<; } \
	  | sed -e 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' -e 's/delayed_//g' > $@.tmp
	grep -q '^module ICGx1_ASAP7_75t_L' $@.tmp
	grep -q '^primitive altos_latch' $@.tmp
	mv $@.tmp $@

# PROOFS
# Every proof and cover task of formal/stall.sby (the stall loop at WB_DEPTH 2 and 6) and both
# tasks of formal/hondo_reg_bridge.sby (the register bridge, proved with abc pdr and covered with
# z3). A task that fails, times out or ends without DONE (PASS) fails the target. The file's
# trace_wb2 is left out: it is a bounded search of 24 cycles, no proof, which formal-bad runs on
# patched copies, where it must find the failure; on the design itself it does not end within
# the file's 2,400 s timeout.
FORMAL_TASKS := safe_wb2 safe_wb6 drain_wb2 drain_wb6 bound_wb2 bound_wb6 cover_wb2 cover_wb6

formal: $(addprefix formal-,$(FORMAL_TASKS)) formal-bridge

formal-bridge:
	mkdir -p $(VERIFY_DIR)/formal
	for task in prove cover; do \
	  (cd formal && sby -f -d $(VERIFY_DIR)/formal/bridge_$$task hondo_reg_bridge.sby $$task \
	    > $(VERIFY_DIR)/formal/bridge_$$task.log 2>&1) \
	    || { grep -E 'summary|DONE' $(VERIFY_DIR)/formal/bridge_$$task.log >&2; \
	         echo "formal bridge $$task: not proved" >&2; exit 1; }; \
	  grep -q 'DONE (PASS' $(VERIFY_DIR)/formal/bridge_$$task.log \
	    || { echo "formal bridge $$task: no DONE (PASS)" >&2; exit 1; }; \
	  grep -E 'Elapsed clock|DONE' $(VERIFY_DIR)/formal/bridge_$$task.log; \
	done

formal-%:
	mkdir -p $(VERIFY_DIR)/formal
	cd formal && sby -f -d $(VERIFY_DIR)/formal/$* stall.sby $* > $(VERIFY_DIR)/formal/$*.log 2>&1 \
	  || { grep -E 'summary|DONE' $(VERIFY_DIR)/formal/$*.log >&2; echo "formal $*: not proved" >&2; exit 1; }
	grep -q 'DONE (PASS' $(VERIFY_DIR)/formal/$*.log || { echo "formal $*: no DONE (PASS)" >&2; exit 1; }
	grep -E 'Elapsed clock|DONE' $(VERIFY_DIR)/formal/$*.log

# Each case is a patch from tests/cases and the task that must fail on the patched copy.
FORMAL_BAD := stall_wb_flag_late:safe_wb2 stall_merge_order:trace_wb2 stall_skew_idle:trace_wb2 stall_ready_late:trace_wb2

formal-bad:
	for entry in $(FORMAL_BAD); do \
	  name=$${entry%%:*}; task=$${entry##*:}; copy=$(VERIFY_DIR)/bad/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r rtl formal $$copy/; \
	  patch -s -p1 -d $$copy < tests/cases/$$name.patch; \
	  (cd $$copy/formal && sby -f -d ../run stall.sby $$task > ../run.log 2>&1) || true; \
	  if grep -q 'DONE (FAIL' $$copy/run.log; then \
	    echo "$$name: $$task fails as it must"; grep -E 'failed assertion|Elapsed clock' $$copy/run.log; \
	  else \
	    grep -E 'summary|DONE' $$copy/run.log >&2; echo "$$name: $$task did not fail" >&2; exit 1; \
	  fi; \
	done

# THROUGHPUT AT EACH DEPTH
SIM_DEPTHS := 2 3 4 5 6
VERILATOR_FLAGS := --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN

$(VERIFY_DIR)/throughput_wb%/Vthroughput_tb: tests/throughput_tb.sv $(VERIFY_RTL) $(VERIFY_SRAM) $(VERIFY_ICG)
	rm -rf $(@D)
	verilator $(VERILATOR_FLAGS) -Mdir $(@D) --top-module throughput_tb -GWB_DEPTH=$* \
	  $(VERIFY_ICG) $(VERIFY_SRAM) $(VERIFY_RTL) tests/throughput_tb.sv > $(@D).build.log 2>&1 \
	  || { tail -20 $(@D).build.log >&2; exit 1; }

sim-depths: $(foreach depth,$(SIM_DEPTHS),$(VERIFY_DIR)/throughput_wb$(depth)/Vthroughput_tb)
	for depth in $(SIM_DEPTHS); do \
	  $(VERIFY_DIR)/throughput_wb$$depth/Vthroughput_tb > $(VERIFY_DIR)/throughput_wb$$depth.log 2>&1 || true; \
	  grep -E 'prims_per_kcycle|THROUGHPUT|record' $(VERIFY_DIR)/throughput_wb$$depth.log; \
	  grep -q "WB_DEPTH $$depth prims_per_kcycle 2000$$" $(VERIFY_DIR)/throughput_wb$$depth.log \
	    && grep -q '^THROUGHPUT PASS' $(VERIFY_DIR)/throughput_wb$$depth.log \
	    || { echo "sim-depths: WB_DEPTH $$depth misses two primitives per cycle" >&2; exit 1; }; \
	done

sim-depths-bad: $(VERIFY_DIR)/throughput_wb6/Vthroughput_tb
	$< +repeat_engine > $(VERIFY_DIR)/throughput_repeat.log 2>&1 || true
	grep -E 'prims_per_kcycle|THROUGHPUT' $(VERIFY_DIR)/throughput_repeat.log
	grep -q '^THROUGHPUT FAIL' $(VERIFY_DIR)/throughput_repeat.log \
	  || { echo "sim-depths-bad: repeated engines went unnoticed" >&2; exit 1; }

# FOUR-STATE CHECK AFTER RESET
$(VERIFY_DIR)/xcheck.vvp: tests/xcheck_tb.v $(VERIFY_RTL) $(VERIFY_SRAM) $(VERIFY_ICG)
	iverilog -g2012 -s xcheck_tb -o $@ tests/xcheck_tb.v $(VERIFY_RTL) $(VERIFY_SRAM) $(VERIFY_ICG)

xcheck: $(VERIFY_DIR)/xcheck.vvp
	vvp -n $< > $(VERIFY_DIR)/xcheck.log 2>&1 || true
	tail -3 $(VERIFY_DIR)/xcheck.log
	grep -q '^XCHECK PASS' $(VERIFY_DIR)/xcheck.log || { echo "xcheck: unknown control outputs" >&2; exit 1; }

xcheck-bad: $(VERIFY_ICG)
	rm -rf $(VERIFY_DIR)/xcheck_bad
	mkdir -p $(VERIFY_DIR)/xcheck_bad
	cp -r rtl $(VERIFY_DIR)/xcheck_bad/
	patch -s -p1 -d $(VERIFY_DIR)/xcheck_bad < tests/cases/xcheck_output_no_reset.patch
	iverilog -g2012 -s xcheck_tb -o $(VERIFY_DIR)/xcheck_bad/xcheck.vvp tests/xcheck_tb.v \
	  $(addprefix $(VERIFY_DIR)/xcheck_bad/,$(shell jq -r '.files[]' design.json)) $(VERIFY_SRAM) $(VERIFY_ICG)
	vvp -n $(VERIFY_DIR)/xcheck_bad/xcheck.vvp > $(VERIFY_DIR)/xcheck_bad/xcheck.log 2>&1 || true
	head -2 $(VERIFY_DIR)/xcheck_bad/xcheck.log
	grep -q '^XCHECK FAIL' $(VERIFY_DIR)/xcheck_bad/xcheck.log \
	  || { echo "xcheck-bad: the missing reset went unnoticed" >&2; exit 1; }
