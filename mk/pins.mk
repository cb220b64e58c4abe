.PHONY: pin-order pin-order-900 pin-order-bad pin-order-cases

# PIN ORDER OF THE HAND-OFF
# Each revision's views hold a pin-order file written from its final database. The file and the
# LEF abstract beside it are both held to flow/hondo_pd.pins. The targets read the LEF as
# 'make views' and 'make views-900' left it and rebuild no view.
PIN_ORDER_WRITE := openroad -exit -no_init -threads 1 scripts/write_pin_order.tcl
PIN_ORDER_CHECK := python3 scripts/check_pin_order.py flow/hondo_pd.pins

# $(1): final database; $(2): views folder
define pin_order
	HONDO_ODB=$(1) HONDO_PINS_OUT=$(2)/hondo_pd.pins $(PIN_ORDER_WRITE) > $(2)/pins.log 2>&1 \
	  || { tail -5 $(2)/pins.log >&2; echo "FAIL pin_order: no pin-order file from $(1)" >&2; exit 1; }
	$(PIN_ORDER_CHECK) $(2)/hondo_pd.lef $(2)/hondo_pd.pins | tee $(2)/pins_check.txt
endef

pin-order:
	$(call pin_order,$(FINAL_RESULTS)/6_final.odb,$(VIEWS))

pin-order-900:
	$(call pin_order,$(ECO900_RESULTS)/6_final.odb,$(VIEWS_900))

# BAD INPUTS
# Two neighbouring bits of slot 0 trade names in a copy of the written file, as if their pins had
# been swapped in the layout. The check must fail on the file and name the two bits.
PIN_ORDER_BAD := $(BUILD)/pins_bad
PIN_SWAP := { if ($$5 == first) { $$5 = second; swapped++ } else if ($$5 == second) { $$5 = first; swapped++ } print } \
  END { exit swapped != 2 }

pin-order-bad:
	mkdir -p $(PIN_ORDER_BAD) $(FLOW_WORK)
	awk -v first='prim_in_data[3]' -v second='prim_in_data[4]' '$(PIN_SWAP)' $(VIEWS)/hondo_pd.pins \
	  > $(PIN_ORDER_BAD)/swapped.pins
	$(call expect_fail,pin_order_swapped,pin_order: written,$(PIN_ORDER_CHECK) $(VIEWS)/hondo_pd.lef \
	  $(PIN_ORDER_BAD)/swapped.pins)
	grep 'out of place, first prim_in_data\[4\] at [0-9]* where prim_in_data\[3\] belongs' \
	  $(FLOW_WORK)/bad_pin_order_swapped.log

# A block of 14 pins with no layout behind it: its written file and LEF must pass, and a swapped
# pair in either, or a written file cut short, must fail.
PIN_CASES := tests/cases/pin_order
PIN_CASE_CHECK := python3 scripts/check_pin_order.py $(PIN_CASES)/reference.pins

pin-order-cases:
	mkdir -p $(FLOW_WORK)
	$(PIN_CASE_CHECK) $(PIN_CASES)/block.lef $(PIN_CASES)/written.pins
	$(call expect_fail,pin_order_case_written,pin_order: written,$(PIN_CASE_CHECK) $(PIN_CASES)/block.lef \
	  $(PIN_CASES)/swapped.pins)
	$(call expect_fail,pin_order_case_lef,pin_order: LEF,$(PIN_CASE_CHECK) $(PIN_CASES)/swapped.lef \
	  $(PIN_CASES)/written.pins)
	$(call expect_fail,pin_order_case_cut,pin_order: written,$(PIN_CASE_CHECK) $(PIN_CASES)/block.lef \
	  $(PIN_CASES)/cut.pins)
