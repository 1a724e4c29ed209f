# ============================================================================
# picture.tcl                       Layout picture from a DEF
# ============================================================================
# The picture is drawn without a window, where the display controls cannot
# be changed, so it shows every layer and the supply straps.

source flow/settings.tcl
source flow/common.tcl

read_def $::env(DEF)
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1200}]
save_image -width $width [file normalize $::env(PNG)]
