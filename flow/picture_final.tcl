# Picture of the routed pdc, drawn by the open viewer from the final DEF

source flow/settings.tcl

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $RESULTS_DIR/final.def

save_image -width 1400 -display_option {Rows/CoreSite false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {"Misc/Scale bar" true} $RESULTS_DIR/final.png
