# Layout picture

source [file dirname [info script]]/platform.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF_IN)

# Supply wires hide the cells at this scale.
set options {}
foreach {control value} {
  "Nets/Power" false
  "Nets/Ground" false
  "Instances/Physical/*" false
  "Layers/M8" false
  "Layers/M9" false
} {
  lappend options -display_option [list $control $value]
}
save_image {*}$options -width 1600 $::env(IMAGE)
