source [file join [file dirname [info script]] common.tcl]
read_physical
read_def $::env(FLOW_IMAGE_DEF)

# PICTURE
# The supply straps cover the whole die, so they are left out of view.
save_image -resolution $::env(FLOW_IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(FLOW_IMAGE)
