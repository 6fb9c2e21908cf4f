source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

save_image -resolution 0.1 $::env(IMAGE_FILE)
