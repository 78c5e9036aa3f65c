# True where a net is the scan_mode port's, or a buffer of it that repair put in
proc from_scan_mode {net} {
    set port [[[ord::get_db_block] findBTerm scan_mode] getNet]
    for {set steps 0} {$net ne "NULL" && $steps < 50} {incr steps} {
        if {$net eq $port} {
            return 1
        }
        set source NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                set source [[[$iterm getInst] findITerm A] getNet]
            }
        }
        set net $source
    }
    return 0
}
