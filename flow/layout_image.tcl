# ==============================================================================
# layout_image.tcl
# Picture of the placed block for the documents
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_master.lef
read_def $::env(IMAGE_DEF)

# Standard cells are drawn only where a row is at least a pixel high, so the
# picture is drawn at four pixels a micron and shrunk afterwards.
set die [[ord::get_db_block] getDieArea]
set width [expr {int(4.0 * [ord::dbu_to_microns [$die dx]])}]
save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $::env(IMAGE_PNG)
