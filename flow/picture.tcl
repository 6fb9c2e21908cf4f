source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# microns a pixel
set resolution 0.1
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution $::env(IMAGE_FILE)
