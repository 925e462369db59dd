# Libraries of the slow and fast corners, read by the stages from the clock tree on

source flow/settings.tcl

# A session may load one corner alone (CORNERS), as the hand-off timing views need.
set corner_tags {slow SS fast FF}
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : [dict keys $corner_tags]}]
define_corners {*}$corners
foreach corner $corners {
    set tag [dict get $corner_tags $corner]
    foreach vt {LVT RVT SLVT} {
        foreach group {INVBUF_*_${tag}_nldm_220122 SIMPLE_*_${tag}_nldm_211120 AO_*_${tag}_nldm_211120 OA_*_${tag}_nldm_211120} {
            set name [string map [list * $vt] [subst $group]]
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_$name.lib.gz
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    # The SRAM has a typical view only, which both corners take with the derate of the constraints.
    read_liberty -corner $corner $lib_dir/$sram_master.lib
}
