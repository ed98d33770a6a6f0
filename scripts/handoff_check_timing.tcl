# Read-back of the hand-off netlist, parasitics and constraints of one mode

source flow/settings/platform.tcl
source flow/settings/synth.tcl
source flow/checks.tcl

set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set mode $::env(HANDOFF_MODE)
set sdc_name ${top}_$mode.sdc
set corners {SS TT FF}
set faults {}

proc fault {message} {
    global faults
    lappend faults $message
    puts "handoff-check: FAULT $message"
}

# Return whether a path delay bounds the paths that report_checks selects with the given options
proc bounded {selection} {
    global work_dir
    report_checks {*}$selection -format end > $work_dir/bounded.rpt
    set report_file [open $work_dir/bounded.rpt]
    set text [read $report_file]
    close $report_file
    expr {[string match "*max_delay*" $text] && [regexp {\((MET|VIOLATED)\)} $text]}
}

# Check that the constraints stand alone: SDC commands only, with no variable, file or installation path
set sdc_file [open $handoff_dir/$sdc_name]
set sdc_text [read $sdc_file]
close $sdc_file
foreach line [split [string map [list "\\\n" " "] $sdc_text] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set command [lindex [split $line] 0]
    if {![regexp {^(create_\w+|set_\w+|current_design|group_path)$} $command]} {
        fault "$sdc_name runs $command"
    }
    set unbraced [regsub -all {\{[^{}]*\}} $line {}]
    if {[string first "\$" $unbraced] >= 0} {
        fault "$sdc_name reads a variable: $line"
    }
    if {[regexp {/opt/|PDK_ROOT|FLOW_HOME|\.tcl\M} $line]} {
        fault "$sdc_name names a file: $line"
    }
}

# Read the kit at the three corners, the abstract and the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_lef $handoff_dir/$top.lef
define_corners {*}$corners

# Read copies of the libraries whose clock gates carry a when condition on their CLK to GCLK arc. The
# timer passes no edge through a gate whose SE is held at 1 under that condition, which would leave the
# registers behind every gate untimed in shift mode. Sign-off reads such copies as well.
set gate_condition {when : "(ENA) + (!ENA * SE)";}
foreach corner $corners {
    foreach lib [concat [cell_libs $corner] $macro_libs] {
        if {[file extension $lib] eq ".lib"} {
            set lib_file [open $lib]
            set text [read $lib_file]
            close $lib_file
            if {[string first $gate_condition $text] >= 0} {
                set lib $work_dir/[file tail $lib]
                set lib_file [open $lib w]
                puts -nonewline $lib_file [string map [list $gate_condition ""] $text]
                close $lib_file
            }
        }
        read_liberty -corner $corner $lib
    }
}
read_verilog $handoff_dir/$top.v
link_design $top

# Check that every cell of the netlist has a timing view
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    dict incr masters [[$inst getMaster] getName]
}
dict for {name count} $masters {
    if {[get_lib_cells -quiet */$name] eq ""} {
        fault "$top.v holds $count cells $name without a timing view"
    }
}
puts "handoff-check: $top.v, [tcl::mathop::+ {*}[dict values $masters]] instances of [dict size $masters] cells"

# Read the parasitics and check that every driver of a loaded net has them
foreach corner $corners {
    read_spef -corner $corner $handoff_dir/${top}_$corner.spef
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set loaded {}
foreach line [split $annotation "\n"] {
    set pin_name [string trim $line]
    if {$pin_name eq "" || [string first " " $pin_name] >= 0} continue
    incr unannotated
    set driver [concat [get_pins -quiet $pin_name] [get_ports -quiet $pin_name]]
    set net [expr {[llength $driver] ? [get_nets -quiet -of_objects $driver] : ""}]
    if {$net eq ""} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
        lappend loaded $pin_name
    }
}
if {[llength $loaded]} {
    fault "[llength $loaded] drivers of loaded nets without parasitics, such as [join [lrange $loaded 0 4] {, }]"
}
puts "handoff-check: ${top}_SS.spef, _TT.spef and _FF.spef, [expr {$unannotated - [llength $loaded]}] drivers of unloaded nets without parasitics"

# At a stepping, accept only the tied clocks of the spare flip-flops that its table leaves free. A fault
# named by HANDOFF_FAULT is then put into the netlist read: the clock of a used spare flip-flop tied low,
# or a free one clocked from a used one's clock net.
set stepping [info exists ::env(HANDOFF_USED_SPARES)]
if {$stepping} {
    source flow/a1_checks.tcl
    set used [read_used_spares $::env(HANDOFF_USED_SPARES)]
    set block [ord::get_db_block]
    set used_flop ""
    dict for {name row} $used {
        if {$used_flop eq "" && [string match SDF* [dict get $row master]]} {
            set used_flop $name
        }
    }
    set fault_name [expr {[info exists ::env(HANDOFF_FAULT)] ? $::env(HANDOFF_FAULT) : ""}]
    if {$fault_name ne "" && $used_flop eq ""} {
        error "handoff-check: the used table names no spare flip-flop for $fault_name"
    }
    if {$fault_name eq "used_clock_tied"} {
        set clock_pin [[$block findInst $used_flop] findITerm CLK]
        set tie [$block findNet [regsub {^(spare_c\d+).*$} $used_flop {\1}]_low]
        $clock_pin disconnect
        $clock_pin connect $tie
        puts "handoff-check: fault put in, $used_flop/CLK on [$tie getName]"
    } elseif {$fault_name eq "free_clocked"} {
        set free_flops [lsort [lmap inst [$block getInsts] {
            set name [$inst getName]
            expr {[string match spare_* $name] && [string match SDF* [[$inst getMaster] getName]] &&
                  ![dict exists $used $name] ? $name : [continue]}
        }]]
        set clock_net [[[$block findInst $used_flop] findITerm CLK] getNet]
        set clock_pin [[$block findInst [lindex $free_flops 0]] findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $clock_net
        puts "handoff-check: fault put in, [lindex $free_flops 0]/CLK on [$clock_net getName]"
    } elseif {$fault_name ne ""} {
        error "handoff-check: no fault $fault_name"
    }
}

# Read the constraints and check that they time every endpoint, port and register. The marker starts
# the part of the log that the log check reads for names that match nothing.
puts "handoff-check: reading $sdc_name"
read_sdc $handoff_dir/$sdc_name
with_output_to_variable report { check_setup -verbose }
set kind ""
set bounded_count 0
set spare_count 0
set open_items {}
foreach line [split $report "\n"] {
    if {[regexp {^Warning: (.*?)\.?$} $line -> kind]} continue
    set name [string trim $line]
    if {$name eq ""} continue
    if {[string match "*unclocked register*" $kind] &&
        ($stepping ? [tied_free_spare_clock $name $used] : [tied_spare_clock $name])} {
        incr spare_count
        continue
    }
    if {[string match "*input ports missing set_input_delay*" $kind] && [bounded [list -from [get_ports $name]]]} {
        incr bounded_count
        continue
    }
    if {[string match "*unconstrained endpoints*" $kind] &&
        [bounded [list -to [concat [get_pins -quiet $name] [get_ports -quiet $name]]]]} {
        incr bounded_count
        continue
    }
    dict lappend open_items $kind $name
}
dict for {kind names} $open_items {
    fault "$kind, such as [join [lrange $names 0 4] {, }]"
}
set clocks [lmap clock [all_clocks] { get_name $clock }]
if {$stepping} {
    set free [free_spare_flops $used]
    if {$spare_count != $free} {
        fault "$spare_count spare flip-flop clock pins held by a tie, but $free spare flip-flops are free"
    }
    puts "handoff-check: $sdc_name, clocks [join $clocks {, }], $bounded_count asynchronous inputs and endpoints bounded by a path delay, $spare_count free spare flip-flop clock pins held by a tie"
} else {
    puts "handoff-check: $sdc_name, clocks [join $clocks {, }], $bounded_count asynchronous inputs and endpoints bounded by a path delay, $spare_count spare flip-flop clock pins held by a tie"
}

# Report the slack of each corner, which must not be negative. The capture constraints give the tester
# clock the fast corner's latency early and the slow corner's late, which is exact for hold at FF and
# setup at SS alone, so only those two are judged in capture.
set judged [expr {$mode eq "capture" ? {SS max FF min} : {SS {max min} TT {max min} FF {max min}}}]
foreach corner $corners {
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    set delays [expr {[dict exists $judged $corner] ? [dict get $judged $corner] : {}}]
    set note [expr {[llength $delays] == 2 ? "" : [llength $delays] ? " (judged: [string map {max setup min hold} $delays])" : " (not judged)"}]
    puts [format "handoff-check: %s at %s, setup slack %.1f ps, hold slack %.1f ps%s" $mode $corner $setup $hold $note]
    if {("max" in $delays && $setup < 0) || ("min" in $delays && $hold < 0)} {
        fault "negative slack in $mode at $corner"
    }
}

# Report the scan enable's paths into each domain in capture, where the tester switches it around the
# capture edge on its own cycle
if {$mode eq "capture"} {
    foreach clock {core_clk fe_clk cfg_clk} {
        foreach corner $corners {
            set found {}
            foreach delay {max min} {
                set path [lindex [find_timing_paths -from [get_ports scan_en] -to [get_clocks $clock] -path_delay $delay \
                    -corner $corner -group_path_count 1] 0]
                if {$path eq ""} {
                    fault "no scan_en path into $clock at $corner ($delay)"
                    continue
                }
                set slack [get_property $path slack]
                set launch [get_name [get_property $path startpoint_clock]]
                if {$launch ne "tester_clk"} {
                    fault "scan_en into $clock at $corner is launched by $launch"
                }
                if {$slack < 0 && [dict exists $judged $corner] && $delay in [dict get $judged $corner]} {
                    fault "scan_en into $clock at $corner misses by $slack ps ($delay)"
                }
                lappend found [format "%s slack %.1f ps at %s" [dict get {max setup min hold} $delay] $slack \
                    [get_full_name [get_property $path endpoint]]]
            }
            puts "handoff-check: capture scan_en into $clock at $corner, [join $found {, }]"
        }
    }
}

if {[llength $faults]} {
    puts "handoff-check: [llength $faults] faults in the $mode views"
    exit 1
}
puts "handoff-check: netlist, parasitics and $mode constraints read back clean"
