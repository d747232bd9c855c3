# ============================================================================
# layout_picture.tcl : PNG of a stage DEF for the documents
# ============================================================================

# Arguments through the environment: PICTURE_BLOCK, PICTURE_STAGE, PICTURE_FILE,
# and PICTURE_RESOLUTION in um a pixel to override the block's setting
set block_name $::env(PICTURE_BLOCK)
source flow/$block_name/setup.tcl

read_platform_lef
read_def $layout_dir/$::env(PICTURE_STAGE).def

# Supply wires and the upper mesh hide the placement, so they are left out
set hidden {}
foreach option {Nets/Power Nets/Ground Layers/M8 Layers/M9 Layers/V8 Layers/Pad} {
  lappend hidden -display_option [list $option false]
}
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set picture_resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $picture_resolution {*}$hidden $::env(PICTURE_FILE)
