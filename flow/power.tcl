# ============================================================================
# power.tcl                         Workload power of each instance
# ============================================================================

source flow/settings.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set timing_corners typical

set def_file       $::env(DEF)
set activity_table $::env(ACTIVITY)
set out_dir        $::env(OUT_DIR)
set stage          [file rootname [file tail $def_file]]
file mkdir $out_dir

# ============================================================================
# Views
# ============================================================================

# The power engine carries activities forward from the inputs and never
# across a clock-to-output arc, and the memories hold no register group
# from which it could start again. Each memory output and the register that
# it loads would keep an activity of 0 whatever is set on them, so the
# memories are read with their A_DOUT arc combinational. Its delay and slew
# tables stay as they are.
proc memory_liberty {memory} {
    set kit_file $::memories/lib/${memory}_typ_1p20V_25C.lib
    if {[info exists ::env(MEMORY_LIBERTY)] && $::env(MEMORY_LIBERTY) eq "kit"} { return $kit_file }
    set file [open $kit_file]
    set text [read $file]
    close $file
    set bus [string first "bus(A_DOUT)" $text]
    if {$bus < 0 || ![regexp -indices -start $bus {timing_type\s*:\s*rising_edge\s*;} $text arc]} {
        error "power: no clock arc of A_DOUT in $kit_file"
    }
    set copy $::out_dir/${memory}_typ_1p20V_25C.lib
    set file [open $copy w]
    puts -nonewline $file [string replace $text {*}$arc "timing_type : combinational ;"]
    close $file
    return $copy
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach memory [lsort -unique [list $sample_memory $table_memory $statistics_memory]] {
    read_lef $memories/lef/$memory.lef
    read_liberty [memory_liberty $memory]
}
read_def $def_file
source flow/extraction.tcl

# ============================================================================
# Ports
# ============================================================================

# Under a clock the engine gives each pin of the clock network the clock's
# full rate wherever its propagation has not been, and it never starts from
# a clock, so the memory outputs behind their combinational arc took that
# rate. No clock is defined here, and clk is an input like the others. The
# ports take their drive and load from the constraints' own lines, since
# deleting the clock after reading the constraints crashed the timer.
set period $func_period
set constraints [file join [file dirname $sdc_file] rcu_common.sdc]
set file [open $constraints]
set port_lines [regexp -all -inline -line {^set_(?:driving_cell|load)\s.*$} [read $file]]
close $file
if {![llength $port_lines]} { error "power: no drive or load of the ports in $constraints" }
foreach line $port_lines { eval $line }

# ============================================================================
# Parasitics
# ============================================================================

if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) ne ""} {
    set parasitics $::env(PARASITICS)
} elseif {[string match 6_* $stage]} {
    set parasitics extracted
} else {
    set parasitics placement
}
switch $parasitics {
    placement {
        source $platform/setRC.tcl
        estimate_parasitics -placement
    }
    extracted {
        define_process_corner -ext_model_index 0 typical
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $out_dir/$stage.spef
        read_at_corners $out_dir/$stage.spef typical
        file delete $out_dir/$stage.spef
    }
    default { error "power: PARASITICS must be placement or extracted" }
}
puts "power: $def_file, $parasitics parasitics, typical corner"

# ============================================================================
# Activity
# ============================================================================

# Each pin takes its own line of the table, else its net's line, as the
# memory pins do, for which the simulation writes no scope.
proc plain {name} { string map {\\ {}} $name }

array set saif {}
set file [open $activity_table]
if {[gets $file] ne "kind\tname\trate\tduty"} { error "power: $activity_table has no header line" }
while {[gets $file line] >= 0} {
    lassign [split $line \t] kind name rate duty
    set saif($kind:$name) [list $rate $duty]
}
close $file

set pins        0
set annotated   0
set from_nets   0
set given       {}
set unannotated [open $out_dir/unannotated.txt w]
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        set name [plain [get_full_name $pin]]
        set net  [plain [get_full_name [$pin net]]]
        if {[info exists saif(pin:$name)]} {
            set activity $saif(pin:$name)
        } elseif {[info exists saif(net:$net)]} {
            set activity $saif(net:$net)
            incr from_nets
        } else {
            puts $unannotated $name
            continue
        }
        sta::set_power_pin_activity $pin {*}$activity
        lappend given $pin $activity
        incr annotated
    }
}
close $unannotated
foreach port [get_ports *] {
    set name [plain [get_full_name $port]]
    if {[info exists saif(net:$name)]} { sta::set_power_input_port_activity $port {*}$saif(net:$name) }
}
array unset saif

set clock_rate [lindex [get_property [get_ports clk] activity] 0]
puts [format "power: %d of %d pins annotated, %d from their nets, clock %.4g transitions a period" \
    $annotated $pins $from_nets [expr {$clock_rate * $period * 1e-9}]]

# The engine keeps a set activity only on pins that its propagation
# reaches, and reports any other pin with the activity it found there.
set dropped 0
set dropped_file [open $out_dir/dropped.txt w]
foreach {pin activity} $given {
    lassign $activity rate duty
    lassign [get_property $pin activity] engine_rate engine_duty
    if {abs($engine_rate - $rate) > 1e-4 * $rate + 1.0 || abs($engine_duty - $duty) > 2e-3} {
        puts $dropped_file "[plain [get_full_name $pin]]\t$rate\t$duty\t$engine_rate\t$engine_duty"
        incr dropped
    }
}
close $dropped_file
puts "power: $dropped annotated pins keep another activity in the power engine"

# ============================================================================
# Clock network
# ============================================================================

# Registers are cells with a register clock pin, clock gates cells with
# a clock input that is not one.
array set cell_class {}
proc cell_class {master} {
    set name [$master getName]
    if {[info exists ::cell_class($name)]} { return $::cell_class($name) }
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set class other
    if {[$master isBlock]} {
        set class memory
    } elseif {$cell eq ""} {
        set class none
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set class buffer
    } else {
        foreach port [get_lib_pins -quiet -of_objects $cell] {
            if {[get_property $port is_register_clock]} {
                set class register
                break
            }
            if {[get_property $port is_clock] && [get_property $port direction] eq "input"} { set class gate }
        }
    }
    set ::cell_class($name) $class
}

# From the clock port through buffers, inverters and clock gates to the
# clock pins of registers and memories. Each sink keeps the gate nearest
# above it.
array set clock_cell {}
array set sink_gate  {}
set strays {}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

proc walk_clock {net gate} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst  [$iterm getInst]
        set name  [plain [$inst getName]]
        set class [cell_class [$inst getMaster]]
        if {$class in {memory register}} {
            set ::sink_gate($name) $gate
            continue
        }
        set below [output_net $inst]
        if {$class ni {gate buffer} || $below eq "NULL"} {
            lappend ::strays "$name/[[$iterm getMTerm] getName]"
        } elseif {$class eq "gate"} {
            set ::clock_cell($name) gate
            walk_clock $below $name
        } else {
            set ::clock_cell($name) buffer
            walk_clock $below $gate
        }
    }
}

set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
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
    set class  [cell_class $master]
    if {$class eq "none" || [$master getName] in $::fill_cells} { return none }
    if {$class in {memory register}} { return $class }
    return logic
}

proc loads_of {inst} {
    set loads {}
    foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        foreach load [$net getITerms] {
            if {[$load getIoType] eq "INPUT"} { lappend loads [plain [[$load getInst] getName]] }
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
    set name [plain [get_full_name $inst]]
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
# clock pin is held still, each at its own duty.
array set duty_of {}
foreach {pin activity} $given { set duty_of($pin) [lindex $activity 1] }
foreach inst $registers {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || ![info exists duty_of($pin)]} continue
        if {[get_property [$pin liberty_port] is_register_clock]} continue
        sta::set_power_pin_activity $pin 0 $duty_of($pin)
    }
}
array set clock_pin {}
foreach inst $registers {
    set clock_pin([plain [get_full_name $inst]]) [lindex [sta::instance_power $inst $scene] 0]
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
foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} continue
    set loads {}
    foreach load [[$port getNet] getITerms] { lappend loads [plain [[$load getInst] getName]] }
    puts $ports "[$port getName]\t[join [lsort -unique $loads] " "]"
}
close $ports

set memory_views [expr {[info exists ::env(MEMORY_LIBERTY)] && $::env(MEMORY_LIBERTY) eq "kit" ? "kit" : "combinational A_DOUT"}]
set summary [open $out_dir/summary.tsv w]
foreach {key value} [list stage $stage def [file normalize $def_file] activity [file normalize $activity_table] \
                         parasitics $parasitics memory_views $memory_views period_ns $period pins $pins \
                         annotated $annotated from_nets $from_nets dropped $dropped clock_rate $clock_rate \
                         strays [llength $strays]] {
    puts $summary "$key\t$value"
}
close $summary
puts "power: [llength $records] instances, [llength $registers] registers, [array size clock_cell] clock network cells"
