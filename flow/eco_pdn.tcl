# SUPPLY GRID FOR THE ECO
# flow/pdn.tcl with one change: the via stacks from the M5 straps up to M8 have at most four rows
# of cuts. With the whole 1.6 um width of an M8 strap, their M6 and M7 landing pads were 1.536 um
# tall, and the kit's deck allows at most 0.64 um (M6.W.2, 174 markers in 50 of 247 windows of
# run 2). The ECO rips up the grid of the routed database and builds this one: the new stacks lie
# within the old ones, so no signal wire comes closer. The next full run takes this into pdn.tcl.
# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Cell rails on M1 and M2, M5 straps down the core, and the block's supply on M8 and M9 with its
# pins on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.2 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.2 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The default via arrays on V6 and V8 break the spacing rules, so the cuts are spread out.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRID
# Each SRAM draws up to 10 mA through its M4 rails, so it gets its own M5 straps at 2.16 um, about
# four a net across its 8.36 um, each stacked up to M8.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.864 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4
