# ============================================================================
# power.tcl                         Workload power of each instance
# ============================================================================

source flow/settings.tcl
set timing_corners typical
array set cell_corner   {typical typ_1p20V_25C}
array set memory_corner {typical typ_1p20V_25C}
source flow/common.tcl
source flow/extraction.tcl

set odb_file $::env(ODB)
set saif     $::env(SAIF)
set out_dir  $::env(OUT_DIR)
set stage    [file rootname [file tail $odb_file]]
file mkdir $out_dir

read_db $odb_file
set tree_built [expr {![string match {[123]_*} $stage]}]
set ::clock_tree_built $tree_built
read_sdc $sdc_file
if {$tree_built} { set_propagated_clock [all_clocks] }
load_layer_rc

# ============================================================================
# Parasitics
# ============================================================================

if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) ne ""} {
    set parasitics $::env(PARASITICS)
} elseif {[string match 6_* $stage]} {
    set parasitics extracted
} elseif {[string match 5_* $stage]} {
    set parasitics global_routing
} else {
    set parasitics placement
}
switch $parasitics {
    placement      { estimate_parasitics -placement }
    global_routing {
        estimate_by_extraction_rules $platform/rcx_patterns.rules
        estimate_parasitics -global_routing
    }
    extracted      { read_extraction $out_dir/${stage}_power }
    default        { error "power: PARASITICS must be placement, global_routing or extracted" }
}
puts "power: $odb_file, $parasitics parasitics, typical corner"

# ============================================================================
# Activity
# ============================================================================

read_saif -scope rcu_tb/dut $saif

# The simulation writes no scope for the memories, so each memory pin takes
# the activity of an annotated pin on its net.
proc annotated {pin} { expr {[lindex [get_property $pin activity] 2] in {saif clock user}} }
set copies {}
foreach inst [sta::network_leaf_instances] {
    if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [annotated $pin]} continue
        foreach other [get_pins -quiet -of_objects [$pin net]] {
            if {$other ne $pin && [annotated $other]} {
                lappend copies $pin {*}[lrange [get_property $other activity] 0 1]
                break
            }
        }
    }
}
set period [get_property [lindex [all_clocks] 0] period]
foreach {pin rate duty} $copies {
    set_power_activity -pins $pin -activity [expr {$rate * $period * 1e-9}] -duty $duty
}
puts "power: [expr {[llength $copies] / 3}] memory pins take their nets' activity"

# Pins of the clock network take the clock's activity, the rest the file's.
set pins       0
set annotated  0
set unannotated [open $out_dir/unannotated.txt w]
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        if {[annotated $pin]} {
            incr annotated
        } else {
            puts $unannotated [get_full_name $pin]
        }
    }
}
close $unannotated

set clock_port  [get_ports clk]
set clock_rate  [lindex [get_property $clock_port activity] 0]
puts [format "power: %d of %d pins annotated, clock %.4g transitions a period" \
    $annotated $pins [expr {$clock_rate * $period * 1e-9}]]

# ============================================================================
# Clock network
# ============================================================================

# From the clock port through buffers, inverters and clock gates to the
# clock pins of registers and memories. Each sink keeps the gate nearest
# above it.
array set clock_cell {}
array set sink_gate  {}
set strays {}
proc bare {name} { string map {\\ {}} $name }

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

proc walk_clock {net gate} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set name   [bare [$inst getName]]
        set cell   [lindex [get_lib_cells -quiet */[$master getName]] 0]
        if {[$master isBlock] || ($cell ne "" && [get_property $cell is_sequential] && ![get_property $cell is_clock_gate])} {
            set ::sink_gate($name) $gate
            continue
        }
        set below [output_net $inst]
        if {$cell eq "" || $below eq "NULL"} {
            lappend ::strays "$name/[[$iterm getMTerm] getName]"
            continue
        }
        if {[get_property $cell is_clock_gate]} {
            set ::clock_cell($name) gate
            walk_clock $below $name
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            set ::clock_cell($name) buffer
            walk_clock $below $gate
        } else {
            lappend ::strays "$name/[[$iterm getMTerm] getName]"
        }
    }
}

set clock_net [[[block] findBTerm clk] getNet]
walk_clock $clock_net -
foreach stray $strays { puts "power: clock reaches $stray, neither buffer, gate nor register" }

# ============================================================================
# Power of each instance
# ============================================================================

# Kinds: memory, register, gate, buffer (of the clock network), logic, and
# none for fill cells and cells without a Liberty view
proc instance_kind {inst name} {
    if {[info exists ::clock_cell($name)]} { return $::clock_cell($name) }
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[$master isBlock]} { return memory }
    set cell [$inst liberty_cell]
    if {$cell eq "NULL" || [$master getName] in $::fill_cells} { return none }
    if {[get_property $cell is_sequential]} { return register }
    return logic
}

proc loads_of {inst} {
    set loads {}
    foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        foreach load [$net getITerms] {
            if {[$load getIoType] eq "INPUT"} { lappend loads [bare [[$load getInst] getName]] }
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} { lappend loads port:[$port getName] }
        }
    }
    lsort -unique $loads
}

set scene     [sta::cmd_scene]
set records   {}
set registers {}
set gate_rate {}
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    set kind [instance_kind $inst $name]
    lassign [sta::instance_power $inst $scene] internal switching leakage
    set gate ""
    if {$kind eq "register" || $kind eq "memory"} {
        set gate [expr {[info exists sink_gate($name)] ? $sink_gate($name) : "?"}]
    }
    set loads [expr {$kind eq "none" ? {} : [loads_of $inst]}]
    lappend records [list $name [get_property $inst ref_name] $kind $gate $internal $switching $leakage $loads]
    if {$kind eq "register"} { lappend registers $inst }
    if {$kind eq "gate"} {
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin direction] eq "output"} {
                lappend gate_rate $name [lindex [get_property $pin activity] 0]
            }
        }
    }
}

# A register's clock-pin power is its internal power once every pin but the
# clock pin is held still, each at its own duty. The activities are all read
# before any is set, since each change sends the next read through the whole
# propagation again.
set still {}
foreach inst $registers {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [get_property $pin is_clock]} continue
        lappend still $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $still {
    set_power_activity -pins $pin -activity 0 -duty $duty
}
array set clock_pin {}
foreach inst $registers {
    set clock_pin([get_full_name $inst]) [lindex [sta::instance_power $inst $scene] 0]
}

# ============================================================================
# Tables
# ============================================================================

set table [open $out_dir/instances.tsv w]
puts $table "instance\tcell\tkind\tgate\tinternal_w\tswitching_w\tleakage_w\tclock_pin_w\tloads"
foreach record $records {
    lassign $record name cell kind gate internal switching leakage loads
    set clock_part [expr {[info exists clock_pin($name)] ? $clock_pin($name) : 0.0}]
    puts $table [join [list $name $cell $kind $gate $internal $switching $leakage $clock_part [join $loads " "]] \t]
}
close $table

# Each gate's output against the clock, in transitions a second
set gates [open $out_dir/gates.tsv w]
puts $gates "gate\tclock_rate\tgated_rate"
foreach {name rate} $gate_rate {
    puts $gates [join [list $name $clock_rate $rate] \t]
}
close $gates

# Loads of each input port
set ports [open $out_dir/ports.tsv w]
puts $ports "port\tloads"
foreach port [[block] getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} continue
    set loads {}
    foreach load [[$port getNet] getITerms] { lappend loads [bare [[$load getInst] getName]] }
    puts $ports "[$port getName]\t[join [lsort -unique $loads] " "]"
}
close $ports

set summary [open $out_dir/summary.tsv w]
foreach {key value} [list stage $stage odb [file normalize $odb_file] saif [file normalize $saif] \
                         parasitics $parasitics period_ns $period pins $pins annotated $annotated \
                         clock_rate $clock_rate strays [llength $strays]] {
    puts $summary "$key\t$value"
}
close $summary
puts "power: [llength $records] instances, [llength $registers] registers, [array size clock_cell] clock network cells"
