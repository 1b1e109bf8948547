# retrack scan chains, from scan_in to scan_out

set block [ord::get_db_block]
set starts {}
set ends {}
foreach chain {0 1 2 3} {
    lappend starts [[$block findBTerm "scan_in\[$chain\]"] getNet]
    lappend ends [list port "scan_out\[$chain\]"]
}
stitch_chains $starts $ends {}
