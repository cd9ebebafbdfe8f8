# usage: openroad -exit -no_init scripts/layout_picture.tcl with DEF and PNG in the environment
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef [glob $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef] {
    read_lef $lef
}
read_def -continue_on_errors $::env(DEF)

# cells and signal wires, with the supply straps and the top metals hidden
set options {}
foreach control {Layers/Metal5 Layers/TopVia1 Layers/TopMetal1 Layers/TopVia2 Layers/TopMetal2 Nets/Power Nets/Ground} {
    lappend options -display_option [list $control false]
}
save_image -resolution 2 {*}$options $::env(PNG)
