# Parasitics from the routed wires

# Extract with the kit's own rules and its resistance per cut, as sign-off
# does, then read the result back, since the timer sees extracted
# parasitics only through a SPEF.
proc extract_routed {spef} {
    set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    read_spef $spef
}
