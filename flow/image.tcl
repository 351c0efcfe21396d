source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/placed.def

save_image -resolution 0.25 $build_dir/reports/placed.png
