# Picture of the ECO top from its DEF, with the cells that the ECO added or resized marked

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $::env(HIX_VIEWS)/hix_bank.lef
read_def $::env(HIX_DEF)

proc read_names {path} {
  set handle [open $path]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  return $names
}

# added cells in the first highlight group, resized ones in the second
set block [ord::get_db_block]
set xs {}
set ys {}
foreach {group path} [list 0 $::env(HIX_ADDED) 1 $::env(HIX_RESIZED)] {
  foreach name [read_names $path] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco_picture: no cell $name in the DEF" }
    gui::highlight_inst $name $group
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}

set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image {*}$options -width 2000 $::env(HIX_IMAGE)

# the changed area, with a margin of 10 um
set micron [$block getDbUnitsPerMicron]
set area [list [expr {[tcl::mathfunc::min {*}$xs] / $micron - 10}] [expr {[tcl::mathfunc::min {*}$ys] / $micron - 10}] \
  [expr {[tcl::mathfunc::max {*}$xs] / $micron + 10}] [expr {[tcl::mathfunc::max {*}$ys] / $micron + 10}]]
puts "eco_picture: changed area $area um"
save_image {*}$options -area $area -width 1200 $::env(HIX_ZOOM_IMAGE)
