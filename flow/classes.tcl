# CLASSES
# A class is the unit that launches, the unit that captures and, at a macro, the pin's bus.
proc unit_of {name} {
    set name [regsub {/[^/]+$} [string map {\\ ""} $name] {}]
    set parts [split $name .]
    set unit [regsub {^gen_lane\[[0-9]+\]$} [lindex $parts 0] {gen_lane[*]}]
    if {$unit in {u_fft_forward u_fft_inverse u_csr u_spectra_delay u_merge u_split} && [llength $parts] > 2} {
        append unit . [regsub {[0-9]+$} [lindex $parts 1] *]
    }
    return $unit
}

proc end_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return "port [regsub {\[[0-9]+\]$} $name {}]"
    }
    set cell [get_cells -of_objects $pin]
    if {[string match fake* [get_property $cell ref_name]]} {
        return "[unit_of [get_full_name $cell]] macro [regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {}]"
    }
    return "[unit_of [get_full_name $cell]] register"
}
