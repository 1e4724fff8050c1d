# Picture of a level from its DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
if {$::env(HIX_LEVEL) eq "hix_top"} {
  read_lef $platform/lef/fakeregfile_64x64.lef
  read_lef $::env(HIX_VIEWS)/hix_bank.lef
}
read_def $::env(HIX_DEF)

# Only the layers in HIX_LAYERS are drawn. The supply straps would hide the cells.
set shown [expr {[info exists ::env(HIX_LAYERS)] ? $::env(HIX_LAYERS) : {}}]
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer [expr {$layer in $shown}]]
}

if {[info exists ::env(HIX_WIDTH)]} {
  set width $::env(HIX_WIDTH)
} else {
  set width [expr {$::env(HIX_LEVEL) eq "hix_top" ? 2000 : 1200}]
}
save_image {*}$options -width $width $::env(HIX_IMAGE)
