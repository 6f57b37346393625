# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, a fine mesh on M5 and M6 for the standard cells, M7 to
# reach the partitions' M6 pins, and the supply mesh on M8 and M9, whose M9
# straps are the block's supply pins.
# Each partition draws about 30 mA a rail through its M6 pin straps. In the
# release 1.0 layout, the drop from a partition's pin to the top's M9 lay
# almost all on two wires (scripts/ir_profile.py on the sign-off run's current
# file, record checks/23): along the partition's 0.288 um M6 strap to the
# nearest M6-M7 via (46%), and along the top's M7 strap to the nearest M8
# strap (49%); the cuts, M8 and M9 took under 5%. So the partitions get M7
# straps at half the core's pitch, which halves both the M6 run to a via and
# the current in each M7 strap, and M8 comes at half its former pitch, which
# halves the M7 run to an M8 strap. M8 and M9 carry no signals.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the cut spacing rules of the kit, so
# the cuts are spread to a pitch that keeps 45 nm between them.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMS
# The SRAM supply pins are M4 rails across the macro, joined by M5 straps of
# their own at twice the density of the core's. The macro grids' halo is half
# the rows' keep-out, so the core straps still reach the rails beside a macro.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_64x256 \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.675
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# PARTITIONS
# Each partition brings its supply on M6 straps, which the top's M7 straps
# cross and join, at 5.4 um a rail over the whole partition. The top routes
# few signals over the partitions on M7 (67 nets, 4.7 mm over all four in the
# release 1.0 layout, about 1% of the layer's tracks there).
define_pdn_grid -name partition -voltage_domains CORE -macro -cells fxrx_intf \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.7
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partition -layers {M7 M8} -cut_pitch {0.078 0.078}
