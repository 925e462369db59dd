# Libraries, read by every stage

source flow/settings.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_master.lef

foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF_*_SS_nldm_220122 SIMPLE_*_SS_nldm_211120 AO_*_SS_nldm_211120 OA_*_SS_nldm_211120} {
        read_liberty [glob $lib_dir/asap7sc7p5t_[string map [list * $vt] $group].lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/$sram_master.lib
