# ============================================================================
# metal_eco.tcl                     Spare cells wired into the final netlist
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

set base_dir $::env(BASE_DIR)
set out_dir  $::env(OUT_DIR)
set patch    $::env(PATCH)

read_db $base_dir/6_final.odb

# ============================================================================
# Spare cells and tie nets
# ============================================================================

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc is_tie_net {net} {
    expr {$net ne "NULL" && [string match spare_g*_tielo_*_low [$net getName]]}
}

# A spare is free while every input but its clock hangs on a spare tie net.
proc free_spare {inst} {
    if {![string match spare_g* [$inst getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "CLK"} continue
        if {![is_tie_net [$iterm getNet]]} { return 0 }
    }
    return 1
}

proc find_net {name} {
    set net [[block] findNet $name]
    if {$net eq "NULL"} { error "metal eco: no net $name" }
    return $net
}

proc find_pin {name} {
    set slash [string last / $name]
    set inst [[block] findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "metal eco: no instance for pin $name" }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} { error "metal eco: no pin $name" }
    return $iterm
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "metal eco: net [$net getName] has no driver"
}

proc loads_of {net} {
    llength [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
}

set touched {}
set changes {}

# The spare cells and their tie nets stand under dont_touch, which odb also
# holds against a change of connection. It is lifted for the edit and set
# again afterwards on every cell and net that had it.
set held_cells {}
set held_nets {}
proc release {object kind} {
    if {![$object isDoNotTouch]} return
    $object setDoNotTouch 0
    lappend ::held_$kind $object
}

proc touch {net} {
    release $net nets
    if {[lsearch -exact $::touched [$net getName]] < 0} { lappend ::touched [$net getName] }
}

proc location_text {point} {
    format "(%.1f, %.1f)" [microns [lindex $point 0]] [microns [lindex $point 1]]
}

# ============================================================================
# Patch commands
# ============================================================================

# spare NAME MASTER {INPUT NET ...} {LOAD_PIN ...}
# Takes the free spare of MASTER with the least Manhattan distance to the
# drivers of its input nets and to its loads, cuts its inputs from their tie
# nets, joins them to the given nets, and drives the load pins from a new
# net eco_NAME in place of their old nets.
proc spare {name master inputs load_pins} {
    set points {}
    foreach {pin net_name} $inputs { lappend points [centre [[driver_of [find_net $net_name]] getInst]] }
    foreach pin_name $load_pins { lappend points [centre [[find_pin $pin_name] getInst]] }

    set best ""
    set best_cost 0
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ne $master || ![free_spare $inst]} continue
        set cost 0
        foreach point $points { incr cost [distance [centre $inst] $point] }
        if {$best eq "" || $cost < $best_cost} {
            set best $inst
            set best_cost $cost
        }
    }
    if {$best eq ""} { error "metal eco: $name: no free spare $master" }
    release $best cells
    set group [lindex [split [$best getName] _] 1]

    set reach {}
    foreach {pin net_name} $inputs {
        set iterm [$best findITerm $pin]
        if {$iterm eq "NULL"} { error "metal eco: $name: $master has no pin $pin" }
        touch [$iterm getNet]
        $iterm disconnect
        set net [find_net $net_name]
        $iterm connect $net
        touch $net
        set from [centre [[driver_of $net] getInst]]
        lappend reach [format "%s from %s %.1f um" $pin $net_name [microns [distance [centre $best] $from]]]
    }

    set output ""
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    set new_net [odb::dbNet_create [block] eco_$name]
    $output connect $new_net
    touch $new_net
    foreach pin_name $load_pins {
        set iterm [find_pin $pin_name]
        release [$iterm getInst] cells
        touch [$iterm getNet]
        $iterm disconnect
        $iterm connect $new_net
        lappend reach [format "%s to %s %.1f um" [[$output getMTerm] getName] $pin_name \
            [microns [distance [centre $best] [centre [$iterm getInst]]]]]
    }
    lappend ::changes [format "%s: %s of group %s at %s, %s" $name [$best getName] $group \
        [location_text [centre $best]] [join $reach ", "]]
}

# tie_low PIN
# Cuts PIN from its net and joins it to the spare tie net nearest to it
# that has room under the fanout limit.
proc tie_low {pin_name} {
    set iterm [find_pin $pin_name]
    set point [centre [$iterm getInst]]
    set best ""
    set best_cost 0
    foreach net [[block] getNets] {
        if {![is_tie_net $net] || [loads_of $net] >= $::spare_tie_loads} continue
        set cost [distance [centre [[driver_of $net] getInst]] $point]
        if {$best eq "" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    if {$best eq ""} { error "metal eco: no spare tie net with room for $pin_name" }
    release [$iterm getInst] cells
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $best
    touch $best
    lappend ::changes [format "tie %s: to %s, %.1f um" $pin_name [$best getName] [microns $best_cost]]
}

source $patch

foreach object [concat $held_cells $held_nets] { $object setDoNotTouch 1 }

# ============================================================================
# Result
# ============================================================================

# The nets whose pins changed lose their wires; every other wire stays.
foreach name $touched {
    set net [find_net $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

foreach change $changes { puts "metal eco: $change" }
puts "metal eco: [llength $touched] nets to route: [join $touched { }]"

set file [open $out_dir/7_1_patched.nets w]
puts $file [join $touched \n]
close $file

write_db      $out_dir/7_1_patched.odb
write_def     $out_dir/7_1_patched.def
write_verilog $out_dir/7_1_patched.v
