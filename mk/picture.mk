.PHONY: unit-picture unit-picture-900

# UNIT PICTURE
# A placement map of a final database: every cell in the colour of its unit, the SRAM macros and
# the pin groups. scripts/unit_map.tcl writes each instance's box and unit to a map file, and
# scripts/unit_picture.py draws it and prints each unit's colour and cell count, which it also
# keeps in a legend file beside the picture. The targets read the database as 'make final' and
# 'make eco900' left it and rebuild nothing.
UNIT_MAP_RUN := openroad -exit -no_init -threads 1 scripts/unit_map.tcl

# $(1): final database; $(2): picture
define unit_picture
	@test -f $(1) || { echo "FAIL unit_picture: $(1) is missing" >&2; exit 1; }
	mkdir -p $(dir $(2))
	rm -f $(basename $(2))_map.txt
	HONDO_ODB=$(1) HONDO_MAP=$(basename $(2))_map.tmp $(UNIT_MAP_RUN) > $(basename $(2))_map.log 2>&1 \
	  || { tail -5 $(basename $(2))_map.log >&2; echo "FAIL unit_picture: no map from $(1)" >&2; exit 1; }
	grep -E '^(unit map|unlabelled)' $(basename $(2))_map.log
	mv $(basename $(2))_map.tmp $(basename $(2))_map.txt
	HONDO_MAP=$(basename $(2))_map.txt HONDO_PICTURE=$(2) HONDO_LEGEND=$(basename $(2))_legend.txt \
	  $${PYTHON_EXE:-python3} scripts/unit_picture.py
endef

unit-picture:
	$(call unit_picture,$(FINAL_RESULTS)/6_final.odb,$(BUILD)/hondo_pd_units.png)

unit-picture-900:
	$(call unit_picture,$(ECO900_RESULTS)/6_final.odb,$(BUILD)/hondo_pd_units_900.png)
