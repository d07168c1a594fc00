set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)

# LIBRARIES
# One corner in the session, or the fast model would take the slow corner's clock-to-output.
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach vt $::env(VIEWS_VT) {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
}

# The macros have one typical view, which every corner takes.
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set design [$block getName]

# A logic cell without Liberty would drop out of the model without an error.
set masters {}
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [[$inst getMaster] getType]
}
dict for {name type} $masters {
    if {$type in {CORE BLOCK} && [get_lib_cells -quiet */$name] eq ""} {
        error "views_model: no $corner Liberty for $name among the flavours $::env(VIEWS_VT)"
    }
}

# PARASITICS
# The sign-off writes | as the SPEF divider when a flat name holds a slash, and the reader must be told.
set spef $::env(VIEWS_SPEF_DIR)/$corner.spef
proc read_parasitics {} {
    global spef
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
}
read_parasitics

# CONSTRAINTS
# Functional mode, read as the sign-off reads it. set_driving_cell is made a no-op while the SDC is read, because
# write_timing_model would count the clock port's driving cell into every arc of the model.
rename ::set_driving_cell {}
proc ::set_driving_cell {args} {}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation

# An SDC that asked for an arrival leaves the timer with reduced nets that set_load did not reach.
read_parasitics

# MODEL
set library ${design}_$corner
set liberty $views/$library.lib
write_timing_model -library_name $library -cell_name $design $liberty

# write_timing_model writes the supply ports as data inputs. They become pg_pins, so that no reader takes them for
# signals, and the macros behind the model are named in the library's comment.
set channel [open $liberty]
set text [read $channel]
close $channel
regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
set maps {}
foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set name [$bterm getName]
    set level [expr {$type eq "POWER" ? $voltage : 0.0}]
    append maps "  voltage_map ($name, $level);\n"
    set pg_type [dict get {POWER primary_power GROUND primary_ground} $type]
    if {![regsub "\n\\s*pin\\(\"$name\"\\) \{\[^\}\]*\}" $text \
              "\n    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n    }" text]} {
        error "views_model: $name is not in the model"
    }
}
regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1$maps" text

set macros [lsort [dict keys [dict filter $masters value BLOCK]]]
set note "$design at $corner, functional mode, extracted parasitics from the sign-off"
if {[llength $macros]} {
    append note ". Arcs through [join $macros {, }] rest on their typical-only views with the SDC's extra derate, so\
        figures through them are estimates"
}
regsub {comment\s*:\s*"[^"]*";} $text "comment : \"$note.\";" text
set channel [open $liberty w]
puts -nonewline $channel $text
close $channel
puts "views_model: $library.lib from [file tail $spef], macros: [expr {[llength $macros] ? $macros : "none"}]"
