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

# Draw it
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_PNG)
puts "image: wrote $::env(IMAGE_PNG)"
