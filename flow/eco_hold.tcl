# HOLD MARGIN ON SCAN AND PORT ENDPOINTS
# The repair before the reroute holds every endpoint at 8 ps of hold margin at FF, and the reroute of every signal
# and clock net then moves a capture clock by up to 13 ps. In runs r13 and r14 the endpoints that failed hold at FF
# after it were scan inputs fed straight from another flop's QN, with no cell to resize or swap, and input port
# paths (r14: -5.1 ps and -4.6 ps on two SI pins, -1.1 ps from sym_data[3]). A margin of 15 ps on every endpoint
# costs too much (run r11: 9,777 hold buffers and setup -43.3 ps). These two kinds of endpoint have setup slack to
# spare, so each one with less than the margin below at FF, and more than the setup slack below at SS, gets a BUFx2
# in front of its pin, and a second one in a second round if the first is not enough. Register-to-register data
# paths keep the repair's 8 ps.
set hold_extra_margin 14.0
set hold_extra_setup 150.0
set hold_block [ord::get_db_block]
set hold_dbu [$hold_block getDbUnitsPerMicron]
set hold_added 0

proc hold_slack {pin property} {
    set value [get_property $pin $property]
    if {$value eq "" || $value eq "INF"} {
        return 1e9
    }
    return $value
}

for {set round 1} {$round <= 2} {incr round} {
    # The endpoints are read to pins first: a slack query retimes the block and frees the path ends.
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 20000 -endpoint_path_count 1 \
                          -slack_max $hold_extra_margin] {
        set end [get_property $path_end endpoint]
        set start [get_property $path_end startpoint]
        set from_port [expr {[$hold_block findBTerm [get_full_name $start]] ne "NULL"}]
        if {[get_property $end lib_pin_name] eq "SI" || $from_port} {
            lappend ends $end
        }
    }
    set count 0
    set skipped 0
    foreach end $ends {
        if {[hold_slack $end slack_max] < $hold_extra_setup} {
            incr skipped
            continue
        }
        set term [sta::sta_to_db_pin $end]
        lassign [$term getAvgXY] ok x y
        if {!$ok} {
            error "eco_hold: no place for [get_full_name $end]"
        }
        incr hold_added
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $end] -load_pins $end \
            -location [list [expr {double($x) / $hold_dbu}] [expr {double($y) / $hold_dbu}]] \
            -buffer_name hold_margin_$hold_added -net_name hold_margin_net_$hold_added
        incr count
    }
    puts "eco: hold margin round $round, [llength $ends] scan and port endpoints under $hold_extra_margin ps at FF,\
          $count buffered, $skipped left for their setup slack"
    if {$count == 0} break
}
