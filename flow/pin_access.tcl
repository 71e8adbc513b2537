# ==============================================================================
#  pin_access.tcl
#  Clears the stored pin access before a detailed route
# ==============================================================================

# A database that an earlier detailed route wrote keeps that route's pin
# access: an index on every instance and the access points of each master
# pin. A later route that finds new cells beside those indices crashed
# writing its own access points back (signal 11 in
# dbITerm::setAccessPoint), so the store is cleared and the router builds
# it again for every cell.
proc clear_pin_access {} {
    set block   [ord::get_db_block]
    set indices [dict create]
    foreach inst [$block getInsts] {
        set index [$inst getPinAccessIdx]
        if {$index >= 0} {
            dict set indices $index 1
        }
        foreach iterm [$inst getITerms] {
            $iterm clearPrefAccessPoints
        }
        $inst setPinAccessIdx -1
    }
    set cleared 0
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    set stored [llength [$mpin getPinAccess]]
                    dict for {index used} $indices {
                        if {$index < $stored} {
                            $mpin clearPinAccess $index
                            incr cleared
                        }
                    }
                }
            }
        }
    }
    puts "pin access cleared: [dict size $indices] indices, $cleared master pin entries"
}
