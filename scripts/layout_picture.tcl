set level $::env(PICTURE_LEVEL)
set def $::env(PICTURE_DEF)
set png $::env(PICTURE_PNG)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
if {$level eq "pme"} {
  read_lef [file dirname $def]/../pme_slice/pme_slice.lef
}
read_def $def

# cells and macros without the power grid
set options {}
foreach {control value} {
  Nets/Power false Nets/Ground false
} {
  lappend options -display_option [list $control $value]
}
save_image {*}$options -width 2400 $png
