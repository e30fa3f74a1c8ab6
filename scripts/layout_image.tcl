# openroad -exit scripts/layout_image.tcl, with DEF_FILE, IMAGE_FILE and EXTRA_LEFS set in the environment
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_256x32.lef {*}[split [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}]]] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $::env(DEF_FILE)

# Supply straps hide the cells, so the picture leaves them and the wiring out.
save_image -resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.25}] \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  $::env(IMAGE_FILE)
