# Layout picture of a routed block

set kit $::env(PLATFORM_DIR)
set def_file $::env(PICTURE_DEF)
set picture $::env(PICTURE_PNG)
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2000}]

# Read the kit, the macro abstracts and the routed block
read_lef [file join $kit lef asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
  read_lef [file join $kit lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $def_file

# Draw the whole outline without fillers and supply straps
puts "picture: drawing $def_file"
save_image -width $width \
  -display_option {Instances/Physical/* false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $picture
puts "picture: wrote $picture"
