# USEFUL SKEW ON THE WORST SETUP ENDPOINTS
# The worst setup path of runs r06 to r10 ends at the CDF engine's pick register (u_cdf/picked_q): 1.15 ns of logic,
# all SLVT after the repairs, launched from a context register behind its record gate and captured on a free leaf
# about 50 ps earlier (r10's sign-off: launch clock 561.7 ps, capture 512.9 ps at SS). Each full reroute moves such a
# path by up to 40 ps (r10: +20.2 ps after the repair, -19.8 ps after the reroute), so a repair margin alone does not
# hold it. A register whose data input misses the repair's margin on the routed wires, whose clock arrives at least
# 30 ps before its launching register's, and whose outputs have ample setup slack and its data input ample hold
# slack, gets its clock later (paths from ports are left to their budgets): two BUFx2 in series between its leaf net and its clock pin, shared by
# the registers of one leaf. That is about 45 ps at SS and 25 ps at FF. The hold repair that follows covers the
# scan inputs of these registers, whose hold slack falls by the same amount.
set skew_limit 20.0
set skew_lead_min 30.0
set skew_out_min 150.0
set skew_hold_min 40.0
set skew_block [ord::get_db_block]

# Launch and capture clock arrivals at SS on an endpoint's worst setup path, read from its expanded report.
proc skew_arrivals {end start} {
    sta::redirect_string_begin
    report_checks -path_delay max -to [get_pins $end] -format full_clock_expanded -digits 3 -corner slow
    set text [sta::redirect_string_end]
    set launch_name "[string range $start 0 [expr {[string last / $start] - 1}]]/CLK "
    set capture_name "[string range $end 0 [expr {[string last / $end] - 1}]]/CLK "
    set launch ""
    set capture ""
    foreach line [split $text \n] {
        if {[string first $launch_name $line] >= 0 && $launch eq ""} {
            set launch [lindex $line 1]
        } elseif {[string first $capture_name $line] >= 0 && $launch ne ""} {
            set capture [lindex $line 1]
        }
    }
    if {$launch eq "" || $capture eq ""} {
        return {}
    }
    return [list $launch [expr {$capture - [get_property [get_clocks core_clk] period]}]]
}

proc skew_slack {pin property} {
    set value [get_property $pin $property]
    if {$value eq "" || $value eq "INF"} {
        return 1e9
    }
    return $value
}

# The path ends are read to names first: a slack query on a pin retimes and frees them.
set skew_ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                      -slack_max $skew_limit] {
    lappend skew_ends [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]]
}

set skew_groups {}
set skew_rejected 0
set skew_early 0
foreach {end slack start} $skew_ends {
    set pin [get_pins $end]
    if {[get_property $pin lib_pin_name] ne "D"} continue
    # Paths from ports keep their budgets against the tree's mean arrival.
    if {[llength [get_pins -quiet $start]] == 0} continue
    set arrivals [skew_arrivals $end $start]
    if {[llength $arrivals] != 2} continue
    lassign $arrivals launch capture
    if {$launch eq "" || $capture eq "" || $launch - $capture < $skew_lead_min} continue
    incr skew_early
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    set out [get_pins -of_objects $cell -filter "direction == output"]
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    if {[llength $out] != 1 || [llength $clock_pin] != 1} continue
    set out_slack [skew_slack $out slack_max]
    set hold_slack [skew_slack $pin slack_min]
    if {$out_slack < $skew_out_min || $hold_slack < $skew_hold_min} {
        incr skew_rejected
        continue
    }
    set leaf [get_full_name [get_nets -of_objects $clock_pin]]
    dict lappend skew_groups $leaf [get_full_name $clock_pin]
    puts [format "eco_skew: %s setup %.1f ps, capture %.1f ps before launch, output setup %.1f ps, hold %.1f ps, leaf %s" \
              [get_full_name $cell] $slack [expr {$launch - $capture}] $out_slack $hold_slack $leaf]
}

set skew_index 0
set skew_buffers {}
dict for {leaf pins} $skew_groups {
    set xs {}
    set ys {}
    foreach pin $pins {
        set box [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getBBox]
        lappend xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        lappend ys [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    foreach stage {a b} {
        set net [get_full_name [get_nets -of_objects [get_pins [lindex $pins 0]]]]
        set name skew_${skew_index}_$stage
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $net -load_pins [get_pins $pins] -location [list $x $y] \
            -buffer_name $name -net_name $name
        lappend skew_buffers $name
    }
    # Both new nets are clock nets, so that the Vt swaps and the router treat them as such.
    set second [sta::sta_to_db_net [get_nets -of_objects [get_pins [lindex $pins 0]]]]
    $second setSigType CLOCK
    set buffer [$second getFirstDriverInst]
    [[$buffer findITerm A] getNet] setSigType CLOCK
    puts "eco_skew: leaf $leaf, [llength $pins] registers behind [$buffer getName] and its driver"
    incr skew_index
}
puts "eco_skew: [llength $skew_buffers] buffers on [dict size $skew_groups] leaves; of [expr {[llength $skew_ends] / 3}]\
      endpoints under $skew_limit ps, $skew_early captured $skew_lead_min ps or more before launch, $skew_rejected\
      of those without the slack around them"
