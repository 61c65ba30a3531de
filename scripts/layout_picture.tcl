set platform $::env(FLOW_HOME)/platforms/asap7
if {![info exists ::env(LAYOUT_DEF)] || ![info exists ::env(LAYOUT_PNG)]} {
  puts stderr "layout_picture: set LAYOUT_DEF and LAYOUT_PNG"
  exit 2
}
set def_file $::env(LAYOUT_DEF)
set png_file $::env(LAYOUT_PNG)
if {![file readable $def_file]} {
  puts stderr "layout_picture: cannot read $def_file"
  exit 1
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeregfile_128x64.lef
if {[info exists ::env(PLL_LEF)]} {
  read_lef $::env(PLL_LEF)
} else {
  read_lef views/ring_pll.lef
}
read_def $def_file

# the upper signal layers (m5 to m7) over the cells and macros. the m8 and m9 mesh would cover
# nearly all of it, and the lower metal would hide the cells.
set hidden {}
foreach layer {M1 M2 M3 M4 M8 M9} {
  lappend hidden -display_option [list Layers/$layer false]
}
file delete $png_file
save_image -resolution 0.25 {*}$hidden [file normalize $png_file]
if {![file exists $png_file]} {
  puts stderr "layout_picture: no picture written"
  exit 1
}
puts "layout_picture: wrote $png_file"
