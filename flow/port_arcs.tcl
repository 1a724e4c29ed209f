# ============================================================================
# port_arcs.tcl                     Stream port arcs of the current timing
# ============================================================================
# Prints one line a port and arc in ns: the setup and hold time of each
# stream input and the latest and earliest clock-to-output of each stream
# output, all at the clk pin. Input times count from the arrival at the
# block's own pin, after the driving cell, so that the driver's delay drops
# out, and the clock's uncertainty is left out, since the top adds its own.
# The router's timer puts the driving cell's delay on the port of the flat
# block, and OpenSTA puts it on the net from the top's port to the model's
# pin, so a model timed in a top names its instance, whose pin is then the
# start.

proc report_port_arcs {corner period {instance ""}} {
    set inputs  [get_ports {in_data* in_tag* in_valid out_ready}]
    set outputs [get_ports {out_data* out_valid in_ready}]
    set_clock_uncertainty 0 [all_clocks]

    foreach port $inputs {
        set name [get_full_name $port]
        foreach {side arc} {max setup min hold} {
            set path [find_timing_paths -from $port -path_delay $side]
            if {[llength $path] != 1} { error "port_arcs: no $side path from $name" }
            set points [get_property $path points]
            set pin    [expr {$instance eq "" ? $name : "$instance/$name"}]
            set start  {}
            foreach point $points {
                if {[get_full_name [get_property $point pin]] eq $pin} { set start [get_property $point arrival] }
            }
            if {$start eq ""} { error "port_arcs: the $side path from $name does not pass $pin" }
            set end    [get_property [lindex $points end] arrival]
            set slack  [get_property $path slack]
            if {$side eq "max"} {
                set value [expr {($end - $start) - ($end + $slack - $period)}]
            } else {
                set value [expr {($end - $slack) - ($end - $start)}]
            }
            puts [format "port_arc: %s %-6s %-14s %8.4f" $corner $arc $name $value]
        }
    }

    # An output's arc is its latest (earliest) arrival over the registers that
    # launch to it. The path of least slack can arrive earlier than another,
    # since the pessimism removed on the clock's common path differs by
    # register, and a model holds the arrival alone.
    foreach port $outputs {
        set name [get_full_name $port]
        foreach {side arc} {max output_max min output_min} {
            set paths [find_timing_paths -to $port -path_delay $side -group_path_count 50 \
                -endpoint_path_count 50 -unique_paths_to_endpoint]
            if {[llength $paths] == 0} { error "port_arcs: no $side path to $name" }
            set arrivals [lmap path $paths { get_property [lindex [get_property $path points] end] arrival }]
            set value [tcl::mathfunc::$side {*}$arrivals]
            puts [format "port_arc: %s %-6s %-14s %8.4f" $corner $arc $name $value]
        }
    }

    # Counts, which the comparison matches against the lines above
    puts [format "port_arcs: %s corner, %d inputs, %d outputs" $corner [llength $inputs] [llength $outputs]]
}
