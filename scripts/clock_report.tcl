# Insertion delay and skew of core_clk at its registers, and the lead of each macro clock pin over the mean of the
# flops that feed the macro, at both corners. The macro pins must lead (R12), or the check fails.
source flow/corners.tcl
source flow/rvt.tcl
set db_file build/flow/final/mvr.odb
if {[info exists ::env(CHECK_DB)]} {
    set db_file $::env(CHECK_DB)
}
read_stage $db_file
# The ECO stage's hold swaps leave RVT cells, flops among them.
read_rvt
read_constraints_after_tree
set block [ord::get_db_block]

# PARASITICS
# The sign-off's extracted SPEF for each corner where given, else the placement estimate.
if {[info exists ::env(SPEF_DIR)]} {
    foreach corner {slow fast} {
        set files [glob -nocomplain $::env(SPEF_DIR)/[dict get {slow SS fast FF} $corner].spef]
        if {[llength $files] != 1} {
            error "clock_report: no single SPEF for $corner in $::env(SPEF_DIR): $files"
        }
        read_spef -corner $corner [lindex $files 0]
    }
    set parasitics "extracted ($::env(SPEF_DIR))"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

proc arrival {pin corner} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times core_clk $corner]} {
        error "clock_report: no core_clk arrival at [get_full_name $pin]"
    }
    return [sta::time_sta_ui [dict get $times core_clk $corner]]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# REGISTERS
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
set failures 0
foreach corner {slow fast} {
    set values {}
    dict for {pin corners} $latencies {
        lappend values [sta::time_sta_ui [dict get $corners $corner]]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "clock_report: %s core_clk at %d registers, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
              [dict get {slow SS fast FF} $corner] [llength $values] $low $high [mean $values] [expr {$high - $low}]]
}

# SKEW ON THE WORST SETUP PATHS
# Capture minus launch arrival at SS for the 100 worst setup paths between registers; a negative figure costs slack.
set skews {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set launch_clock [get_pins -quiet -of_objects [get_cells -quiet -of_objects $start] -filter "lib_pin_name == CLK"]
    set capture_clock [get_pins -quiet -of_objects [get_cells -quiet -of_objects $end] -filter "lib_pin_name == CLK"]
    if {[llength $launch_clock] != 1 || [llength $capture_clock] != 1} continue

    # Paths through the hclk lockup latch of chain 7 have no core_clk arrival at one end.
    if {[catch {expr {[arrival $capture_clock slow] - [arrival $launch_clock slow]}} skew]} {
        if {![string match "clock_report: no core_clk arrival*" $skew]} {
            error $skew
        }
        continue
    }
    lappend skews $skew
}
if {![llength $skews]} {
    error "clock_report: no register-to-register path among the 100 worst setup paths"
}
puts [format "clock_report: SS skew on the %d worst register setup paths, capture minus launch: %.1f to %.1f ps (mean %.1f)" \
          [llength $skews] [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] [mean $skews]]

# MACRO CLOCK PINS
set rows 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] eq "fakeregfile_64x64"} {
        set clock_pins {rclk {ren_in raddr_in*} wclk {wen_in waddr_in* wdata_in* wmask_in*}}
    } else {
        set clock_pins {clk {we_in ce_in addr_in* wd_in*}}
    }
    foreach {clock_pin inputs} $clock_pins {
        set input_pins {}
        foreach pattern $inputs {
            lappend input_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "name =~ $pattern"]
        }
        set feeding {}
        foreach cell [get_fanin -to $input_pins -flat -startpoints_only -only_cells] {
            if {[string match ICG* [get_property $cell ref_name]]} continue
            foreach pin [get_pins -of_objects $cell] {
                if {[get_property $pin lib_pin_name] eq "CLK"} {
                    lappend feeding $pin
                }
            }
        }
        if {![llength $feeding]} {
            error "clock_report: no flop feeds [$inst getName]/$clock_pin"
        }
        set line [format "%-36s %4d flops" "[$inst getName]/$clock_pin" [llength $feeding]]
        foreach corner {slow fast} {
            set own [arrival [get_pins "[$inst getName]/$clock_pin"] $corner]
            set lead [expr {[mean [lmap pin $feeding {arrival $pin $corner}]] - $own}]
            append line [format ", %s pin %.1f ps, ahead by %.1f ps" [dict get {slow SS fast FF} $corner] $own $lead]
            if {$lead <= 0} {
                incr failures
                append line " (behind its flops)"
            }
        }
        puts "clock_report: $line"
        incr rows
    }
}
if {$rows != 20} {
    error "clock_report: found $rows macro clock pins, expected 20"
}
puts "clock_report: parasitics $parasitics"
if {$failures} {
    error "clock_report: FAIL, $failures macro clock pins behind their flops on $db_file"
}
puts "clock_report: pass, every macro clock pin leads its flops on $db_file"
