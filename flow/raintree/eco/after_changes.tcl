# Top edits of the change list, before legalization

# Buffers of the last pass
# The repair session sizes the buffers that it adds on wires estimated from
# the placement, and in the last pass no later pass repairs them from the
# extracted wires. In run R14 the second pass put an sg13g2_buf_1 (wire5439)
# on the command FIFO's read pointer, whose routed net carried 287 fF: its
# edge took 1.8 ns, and sign-off read -1.17 ns of setup from
# u_cmd_rx/u_fifo/read_count[2] to word[27], on 26 endpoints. Every plain
# buffer of sizes 1 and 2 that the last pass adds, other than hold buffers,
# is therefore an sg13g2_buf_4.
if {$pass == $eco_passes} {
    set sized 0
    foreach name [dict keys $::eco_cells] {
        if {[dict exists $before $name] || [string match hold* [lindex [split $name /] end]]} {
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: the change list's cell $name is not in the database"
        }
        set master [[$inst getMaster] getName]
        if {$master in {sg13g2_buf_1 sg13g2_buf_2}} {
            $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
            puts "flow: $name ($master) added in the last pass, now sg13g2_buf_4"
            incr sized
        }
    }
    puts "flow: $sized buffers of the last pass sized up"
}
