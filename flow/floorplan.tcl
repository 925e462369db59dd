# Floorplan: outline from the synthesized area, SRAM tiers, rows, taps, pins

source flow/common.tcl
set stage_dir $::env(STAGE_DIR)
set netlist $::env(NETLIST)

read_verilog $netlist
link_design lze
set ::env(LZE_FREE_TEST) 1
read_sdc constraints/lze_func.sdc
source $platform_dir/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um2 {master} {
    expr {[$master getWidth] * [$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}
}

# Cell area with every flop counted at its scan twin
set cell_area 0.0
set sram_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr sram_count
        set sram_width [expr {[$master getWidth] / double($dbu)}]
        set sram_height [expr {[$master getHeight] / double($dbu)}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set cell_area [expr {$cell_area + [um2 $master]}]
}
set sram_area [expr {$sram_count * $sram_width * $sram_height}]
puts [format "floorplan: %.1f um2 of cells with scan, %d SRAMs of %.1f um2" $cell_area $sram_count $sram_area]

# Outline
# The tap area depends on the outline, so the outline is sized, tapped and sized again until it settles.
set site_width 0.054
set row_height 0.27
set tap_area 0.0
set outline_used {}
for {set pass 1} {$pass <= 5} {incr pass} {
    set core_needed [expr {($cell_area + $tap_area) / $target_utilization + $sram_area}]
    set core_height [expr {sqrt($core_needed / $aspect_ratio)}]
    set core_height [expr {round($core_height / $row_height) * $row_height}]
    set core_width [expr {ceil($core_needed / $core_height / $site_width) * $site_width}]
    if {[llength $frozen_core]} { lassign $frozen_core core_width core_height }
    set die [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]]
    set core [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
    if {$outline_used eq [list $core_width $core_height]} break
    set outline_used [list $core_width $core_height]

    if {$pass > 1} {
        tapcell_ripup -tap_prefix TAP_ -endcap_prefix PHY_
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus UNPLACED }
        }
    }
    initialize_floorplan -die_area $die -core_area $core -site $site
    source $platform_dir/openRoad/make_tracks.tcl

    exec python3 flow/macros.py --netlist $netlist --master $sram_master --size $sram_width $sram_height \
        --core {*}$core --writer-to-logic $writer_to_logic --tcl $stage_dir/macros.tcl \
        --json $stage_dir/macros.json >@ stdout
    source $stage_dir/macros.tcl

    tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
        -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y -tap_prefix TAP_ -endcap_prefix PHY_
    set tap_area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $tap_master} { set tap_area [expr {$tap_area + [um2 [$inst getMaster]]}] }
    }
    puts [format "floorplan: pass %d core %.2f x %.2f um, %.1f um2 of taps" $pass $core_width $core_height $tap_area]
}
set utilization [expr {($cell_area + $tap_area) / ($core_width * $core_height - $sram_area)}]
puts [format "floorplan: die %.3f x %.3f um, utilization %.2f%%" [lindex $die 2] [lindex $die 3] [expr {100 * $utilization}]]

# Routing layers
set_routing_layers -signal $signal_layers

# Pins
exec python3 flow/pins.py --netlist $netlist --die {*}$die --core {*}$core --macros $stage_dir/macros.json \
    --sram-height $sram_height --tcl $stage_dir/pins.tcl --json $stage_dir/pins.json >@ stdout
source $stage_dir/pins.tcl

# Power grid
source flow/pdn.tcl

# Spare cells, in the spare layouts only
if {$spare_field} {
    source flow/spares.tcl
}

write_db $stage_dir/lze.odb
write_def $stage_dir/lze.def
