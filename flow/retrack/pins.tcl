# retrack pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# read the edge of every port from the list
set regions [dict create south bottom west left north top east right]
set sides [dict create]
set spans [dict create]
set fixed {}
set listed {}
set list_file [open flow/retrack/pins.txt]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line pattern edge position
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
        error "pins.txt: $pattern matches no port"
    }
    foreach port $ports {
        set name [get_full_name $port]
        if {$name in $listed} {
            continue
        }
        lappend listed $name
        if {[string first - $position] > 0} {
            dict lappend spans [list $edge $position] $name
        } elseif {$position ne ""} {
            lappend fixed [list $name $edge $position]
        } else {
            dict lappend sides $edge $name
        }
    }
}
close $list_file
foreach port [$block getBTerms] {
    if {[$port getSigType] in {SIGNAL CLOCK} && [$port getName] ni $listed} {
        error "pins.txt: port [$port getName] has no edge"
    }
}

# pins with a position, on the layer across their edge
foreach entry $fixed {
    lassign $entry name edge position
    switch $edge {
        south { set location [list [expr {$position * $die_width}] 0] }
        north { set location [list [expr {$position * $die_width}] $die_height] }
        west  { set location [list 0 [expr {$position * $die_height}]] }
        east  { set location [list $die_width [expr {$position * $die_height}]] }
    }
    if {$edge in {south north}} {
        set layer $::env(PIN_LAYER_VERTICAL)
    } else {
        set layer $::env(PIN_LAYER_HORIZONTAL)
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size {0.5 1.0} -force_to_die_boundary
}

# groups on a span of their edge, the rest anywhere along it
dict for {key names} $spans {
    lassign $key edge span
    lassign [split $span -] from to
    if {$edge in {south north}} {
        set length $die_width
    } else {
        set length $die_height
    }
    set_io_pin_constraint -pin_names $names \
        -region [dict get $regions $edge]:[format "%.2f-%.2f" [expr {$from * $length}] [expr {$to * $length}]]
}
dict for {edge names} $sides {
    set_io_pin_constraint -pin_names $names -region [dict get $regions $edge]:*
}
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
    -corner_avoidance 20 -min_distance 2
