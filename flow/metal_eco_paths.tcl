# ============================================================================
# metal_eco_paths.tcl               Slack of the paths through a metal change
# ============================================================================

source flow/settings.tcl
set corner $::env(CORNER)
set timing_corners $corner
array set cell_corner   {typical typ_1p20V_25C}
array set memory_corner {typical typ_1p20V_25C}
source flow/common.tcl
source flow/extraction.tcl

set out_dir $::env(OUT_DIR)
set mode    $::env(MODE)

read_db $out_dir/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/rcu_$mode.sdc
load_layer_rc
read_extraction $out_dir/6_final_paths_${mode}_$corner

# Every net that the change made drives from a spare cell, and each path
# through such a net is a new path.
set count 0
foreach net [[block] getNets] {
    if {![string match eco_* [$net getName]]} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        foreach kind {max min} check {setup hold} {
            set path [find_timing_paths -through $pin -path_delay $kind -group_path_count 1]
            if {$path eq ""} { error "metal eco paths: no $check path through [get_full_name $pin]" }
            puts [format "metal eco paths: %s %s %s: %s through %s (%s) to %s, slack %.3f ns" $mode $corner $check \
                [$net getName] [get_full_name $pin] [[[$iterm getInst] getMaster] getName] \
                [get_full_name [get_property $path endpoint]] [get_property $path slack]]
        }
        incr count
    }
}
if {!$count} { error "metal eco paths: no net of the change in $out_dir/6_final.odb" }
