# ============================================================================
# write_standalone_sdc.tcl : routed level's constraints with resolved values
# ============================================================================

# Arguments through the environment: SDC_LEVEL, SDC_MODE and SDC_FILE
set level $::env(SDC_LEVEL)
set mode  $::env(SDC_MODE)
source flow/$level/setup.tcl

# The port budgets count from the register nearest the tree's mean arrival,
# so the routed layout and its extracted parasitics come first. One corner
# is loaded, SS, as in the sign-off's session of the slow corner.
read_platform_lef
read_block_libraries slow
read_def $layout_dir/final.def
read_spef $layout_dir/final.spef

# Sign-off's view of the mode: test inputs held, clocks propagated
set constraints [dict get [list func constraints/$level.sdc shift constraints/${level}_shift.sdc] $mode]
set ::SIGNOFF_MODE     $mode
set ::clock_tree_built 1
read_sdc $constraints

write_sdc -no_timestamp -digits 3 $::env(SDC_FILE)

# The writer names each library cell with its library, and the slice's
# views name their library by corner. A wildcard takes the library's place,
# so that the file serves the views of every corner.
set file [open $::env(SDC_FILE)]
set text [read $file]
close $file
set file [open $::env(SDC_FILE) w]
puts -nonewline $file [regsub -all {(get_lib_cells \{)[^/\s\}]+/} $text {\1*/}]
close $file
