# Picture of a placed level from its DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
if {$::env(HIX_LEVEL) eq "hix_top"} {
  read_lef $platform/lef/fakeregfile_64x64.lef
  read_lef $::env(HIX_VIEWS)/hix_bank.lef
}
read_def $::env(HIX_DEF)

# Cells, macros and pins only: the grid straps would hide the cells.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image {*}$options -width [expr {$::env(HIX_LEVEL) eq "hix_top" ? 3000 : 1600}] $::env(HIX_IMAGE)
