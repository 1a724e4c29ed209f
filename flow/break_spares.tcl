# ============================================================================
# break_spares.tcl                  Spare cells broken for the report's check
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

read_db $::env(ODB)
set fault $::env(FAULT)

proc find {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} { error "break_spares: no instance $name" }
    return $inst
}

# The database refuses to change a cell or net under dont_touch, so the
# marks are lifted for the change and put back after it.
proc remove {inst} {
    set held {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            lappend held $net
            $net setDoNotTouch 0
        }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    foreach net $held { $net setDoNotTouch 1 }
}

proc open_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "break_spares: [$inst getName]/$pin is open already" }
    set held_net [$net isDoNotTouch]
    set held_inst [$inst isDoNotTouch]
    $net setDoNotTouch 0
    $inst setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $held_net
    $inst setDoNotTouch $held_inst
}

switch $fault {
    none {
        # No spare cell at all
        foreach inst [[block] getInsts] {
            if {[string match spare_g* [$inst getName]]} { remove $inst }
        }
    }
    group {
        # One group input opened, that gate and its tie net freed of
        # dont_touch, and the group's flop put under dont_touch
        set gate [find spare_g00_nand2_1_0]
        set tie_net [[$gate findITerm A] getNet]
        open_pin $gate A
        $gate setDoNotTouch 0
        $tie_net setDoNotTouch 0
        [find spare_g00_sdfrbpq_1_0] setDoNotTouch 1
    }
    gate {
        remove [find spare_gate03]
    }
    hold {
        open_pin [find spare_gate05_hold] RESET_B
    }
    tie {
        remove [find spare_gate07_tie]
    }
    default {
        error "break_spares: unknown fault $fault"
    }
}

write_db $::env(OUT)
puts "break_spares: $fault written to $::env(OUT)"
