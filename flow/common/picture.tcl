# Layout picture
# Draws a placed or routed DEF with supply nets, fill and taps hidden.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach cells {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${cells}_1x_220121a.lef
}
foreach macro_lef $::env(MACRO_LEFS) {
    read_lef $macro_lef
}
read_def $::env(PICTURE_DEF)

# Hide supplies and physical cells
set options {}
foreach item {Nets/Power Nets/Ground Instances/Physical/*} {
    lappend options -display_option [list $item false]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
puts "wrote $::env(PICTURE_PNG)"
