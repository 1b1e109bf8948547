# Partition edits of the change list, before legalization

# Buffers in front of SRAM inputs
# The repair session sizes the buffers that it adds on wires estimated from
# the placement, and the SRAMs' input slew limit (0.595 ns at slow) is
# tighter than the cells'. In run R14 it put an sg13g2_buf_1 (load_slew21138)
# in front of lane[1].erf/u_macro/A_DIN[3] and two loads 500 um away, and
# sign-off read 0.870 ns of slew at the SRAM pin. Every buffer that the
# change list adds and that drives an SRAM input is therefore at least an
# sg13g2_buf_4, the size of the buffers that the edits before the repair put
# at SRAM pins.
set sized 0
foreach name [dict keys $::eco_cells] {
    if {[dict exists $before $name]} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: the change list's cell $name is not in the database"
    }
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_buf_1 sg13g2_buf_2}} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set feeds_sram 0
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && [string match RM_IHPSG13_* [[[$load getInst] getMaster] getName]]} {
            set feeds_sram 1
        }
    }
    if {$feeds_sram} {
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
        puts "flow: $name ($master) drives an SRAM input, now sg13g2_buf_4"
        incr sized
    }
}
puts "flow: $sized added buffers in front of SRAM inputs sized up"
