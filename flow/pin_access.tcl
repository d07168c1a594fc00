# STORED PIN ACCESS
# The database of the global route stage (8_groute.odb) gives every instance the pin access index -1, so stage 9's
# router computes access points for every pin. Stage 9 stores its access points in the database (index 0 to 7 on
# each instance, one preferred access point on each pin), and the post-route stages start from there, after their
# repair has moved, resized and added cells. Run r07's router stopped with DRT-1231 (a pin without an access point)
# on an untouched flop beside a new cell. The post-route detailed route therefore clears the stored points first,
# and its router computes every pin's access afresh, as at stage 9.

# Clears the stored access of every instance and pin; returns the count of instances that had an index.
proc clear_pin_access {block} {
    set cleared 0
    foreach inst [$block getInsts] {
        if {[$inst getPinAccessIdx] >= 0} {
            $inst setPinAccessIdx -1
            incr cleared
        }
        foreach iterm [$inst getITerms] {
            $iterm clearPrefAccessPoints
        }
    }
    return $cleared
}

# Counts the instances with an access index and the pins with a preferred access point.
proc stored_pin_access {block} {
    set stored 0
    foreach inst [$block getInsts] {
        if {[$inst getPinAccessIdx] >= 0} {
            incr stored
        }
        foreach iterm [$inst getITerms] {
            if {[llength [$iterm getPrefAccessPoints]] > 0} {
                incr stored
            }
        }
    }
    return $stored
}
