# Layout picture

source flow/settings/kit.tcl
source flow/settings/$::env(LEVEL).tcl

# Read the placed layout
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lef $block_lefs {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Draw it, or only IMAGE_AREA (x1 y1 x2 y2 in um)
set area {}
if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne ""} {
    set area [list -area $::env(IMAGE_AREA)]
}
save_image {*}$area -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE_PNG)
puts "image: wrote $::env(IMAGE_PNG)"
