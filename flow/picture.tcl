source flow/lib/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $::env(EMU_MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(EMU_DEF)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 1.0 $::env(EMU_PNG)
