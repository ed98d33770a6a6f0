# Path groups

# Path groups by endpoint, first match wins. Port paths go by the port that starts or ends them.
set groups {
    "update multiply"         {u_fb_lane\.delta_q u_ff_lane\.delta_q}
    "update adder"            {coef_write_q}
    "lane products"           {u_f[bf]_lane\.product_q}
    "lane accumulators"       {u_f[bf]_lane\.sum_q}
    "lane heads and errors"   {u_f[bf]_lane\.(head|error|boundary)}
    "same-cycle macro read"   {u_f[bf]_lane\.(coef_q|decision_q|datum_q)}
    "macro write"             {\.u_macro/}
    "adder tree"              {ff_total_q fb_group_q u_adder_tree\.total_q}
    "slicer and error"        {u_slicer_error\.}
    "trellis decoder"         {u_trellis_decoder\. u_trellis}
    "context"                 {u_channel_context\. u_context}
}

proc group_of {endpoint startpoint} {
    global groups
    if {$startpoint eq "scan_en" || [regexp {/SE$} $endpoint]} {
        return "scan enable"
    }
    if {[regexp {\.u_macro/} $startpoint]} {
        return "same-cycle macro read"
    }
    if {[regexp {^dec_} $endpoint] || [regexp {^dec_} $startpoint]} {
        return "dec_ ports"
    }
    if {[regexp {^rx_} $endpoint] || [regexp {^rx_} $startpoint]} {
        return "rx_ ports"
    }
    foreach {name patterns} $groups {
        foreach pattern $patterns {
            if {[regexp $pattern $endpoint]} {
                return $name
            }
        }
    }
    return "other"
}

# Write the worst setup slack and the failing endpoints of each group at SS
proc report_group_slack {report_dir stage {window 250.0}} {
    global groups
    set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $window -sort_by_slack]
    set worst {}
    set failing {}
    set ends {}
    foreach path $paths {
        set endpoint [get_full_name [get_property $path endpoint]]
        set startpoint [get_full_name [get_property $path startpoint]]
        set slack [get_property $path slack]
        set group [group_of $endpoint $startpoint]
        if {![dict exists $worst $group]} {
            dict set worst $group $slack
            dict set ends $group "$startpoint -> $endpoint"
            dict set failing $group 0
        }
        if {$slack < 0} {
            dict incr failing $group
        }
}

    # Crossings are bounded by set_max_delay, not by a clock, so report them apart
    set crossing_slack {}
    foreach {from to} {fe_clk core_clk core_clk fe_clk cfg_clk core_clk core_clk cfg_clk} {
        set crossing [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
            -group_path_count 1]
        if {[llength $crossing]} {
            lappend crossing_slack [get_property [lindex $crossing 0] slack]
        }
}

    # Write the table
    set table [open $report_dir/${stage}_group_slack.tsv w]
    puts $table [join {group worst_slack_ps failing_endpoints worst_path} \t]
    set names [concat [dict keys $groups] {"dec_ ports" "rx_ ports" "scan enable" other}]
    foreach name $names {
        if {[dict exists $worst $name]} {
            set line [list $name [format %.1f [dict get $worst $name]] [dict get $failing $name] [dict get $ends $name]]
        } else {
            set line [list $name "> [format %.0f $window]" 0 ""]
        }
        puts $table [join $line \t]
        puts [format "group slack: %-24s %8s ps %5s failing  %s" {*}$line]
}
    if {[llength $crossing_slack]} {
        set least [tcl::mathfunc::min {*}$crossing_slack]
        puts $table [join [list crossings [format %.1f $least] [expr {$least < 0}] "set_max_delay bound"] \t]
        puts [format "group slack: %-24s %8.1f ps" crossings $least]
    } else {
        error "group slack: no crossing path found"
}
    close $table
    puts "group slack: [llength $paths] endpoints within $window ps, table in $report_dir/${stage}_group_slack.tsv"
}
