# Merbabu-TF layout constraints

# The layout is timed in functional mode. Shift paths are covered there too,
# because the scan data pins keep their checks while scan_en is held low.
source constraints/func.sdc

# Take each corner's own port reference where the flow has measured it
# Sign-off counts port budgets from the register nearest the mean clock
# arrival of the one corner that it reads. A session of several corners
# finds one register for all of them, which read up to 0.4 ns apart from
# sign-off's on the candidate outputs, so the routed stages pass in the
# register that a session of the slow corner alone chose for the late
# budgets, and the fast corner's for the early ones.
if {[info exists ::port_references]} {
    dict for {variable pin} $::port_references {
        set $variable [list -clock [lindex [split $variable _] 0] -reference_pin [get_pins $pin]]
    }
    source constraints/clk_ports.sdc
    source constraints/hclk_ports.sdc
    source constraints/resets.sdc
    source constraints/scan_ports.sdc
}
