# Power grid: M1/M2 rails, M5/M6 and M8/M9 straps, block pins on M9, M5 straps over the SRAMs

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
# M8 runs parallel to M6, so its straps sit in the gaps between the M6 pairs and reach down through
# the M5 crossings. Parallel overlaps would give via arrays along the whole strap that close M7.
# With no M7 straps, each M5 to M8 stack leaves M6 and M7 pads as tall as the M8 strap, and M6 allows
# at most 0.64 um across its direction, so the M8 straps are 0.544 um wide, one pair every two M6
# pairs.
add_pdn_stripe -grid core -layer M8 -width 0.544 -spacing 3.728 -pitch 8.64 -offset 3.728
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M7 carries no straps, so M5 reaches M8 through via stacks. The cut pitches keep pdngen's via arrays
# at the spacing that the kit's rules ask for on V6 and V8.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid
define_pdn_grid -name sram -macro -cells $sram_master -halo "$sram_halo_x $sram_halo_y $sram_halo_x $sram_halo_y" \
    -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078}

pdngen

# M8 and M9 have no resistance in the platform's values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
