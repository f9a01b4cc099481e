# IHP SG13G2 views

# The flow platform's copies of the kit's views, which sign-off reads too
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lef     $platform_dir/lef/sg13g2_stdcell.lef
set site         CoreSite

# SRAM macro
set sram_cell RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_lef  $platform_dir/lef/$sram_cell.lef

# Liberty by corner
set cell_lib(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(typ)  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_lib(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_lib(slow) $platform_dir/lib/${sram_cell}_slow_1p08V_125C.lib
set sram_lib(typ)  $platform_dir/lib/${sram_cell}_typ_1p20V_25C.lib
set sram_lib(fast) $platform_dir/lib/${sram_cell}_fast_1p32V_m55C.lib

# Wire values fitted for this kit
set rc_script $platform_dir/setRC.tcl

# Routing tracks
# Metal1 to Metal5 take 0.48 um columns and 0.42 um rows in both
# directions, so that every track lines up with the site grid.
set tracks {
    Metal1    0.48 0.42 0.00 0.00
    Metal2    0.48 0.42 0.00 0.00
    Metal3    0.48 0.42 0.00 0.00
    Metal4    0.48 0.42 0.00 0.00
    Metal5    0.48 0.42 0.00 0.00
    TopMetal1 2.28 2.28 1.46 1.46
    TopMetal2 4.00 4.00 2.00 2.00
}

# Cells that placement and repair leave alone
# Besides the flow platform's own list, the scan flops come only from
# the scan swap.
set dont_use_cells {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_* sg13g2_antennanp
}

# Scan twins of the flops that synthesis uses
set scan_twin {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
