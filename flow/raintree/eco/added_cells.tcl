# Tester input delays

set block [ord::get_db_block]

# In shift mode the tester drives its inputs with no hold time against clk
# at the pins, while the tree reaches their flip-flops 2 to 3.5 ns after the
# pad at slow (sign-off: prf_sync hold -1.90 ns, adc_data[0] -1.63 ns).
# Five delay cells behind each of these pads give the data that time.
# The fifth came with the balanced tree, which reaches them later (run R7:
# adc_data[3] hold -0.19 ns at slow, prf_sync -0.14 ns at fast, in shift). The
# ADC data take two more since the clock pad moved up the west edge (run
# R11: adc_data[0] hold -0.62 ns at slow in shift). The same inputs have
# 9 ns or more of setup to spare in normal operation. prf_sync takes a sixth
# (run R13: hold -0.053 ns at fast in shift, into its synchronizer).
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set delayed 0
foreach port {adc_data[0] adc_data[1] adc_data[2] adc_data[3] adc_data[4] adc_data[5] adc_data[6] adc_data[7]
              adc_data[8] adc_data[9] adc_data[10] adc_data[11] adc_frame cmd_data[0] cmd_data[1] cmd_data[2]
              cmd_data[3] cmd_valid prf_sync} {
    set pad ""
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[[$iterm getInst] findITerm p2c] ne "NULL"} {
            set pad [$iterm getInst]
        }
    }
    if {$pad eq ""} {
        error "eco: no input pad on $port"
    }
    set core_pin [$pad findITerm p2c]
    set net [$core_pin getNet]
    set box [$core_pin getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 10 * $dbu), [$core xMax] - 20 * $dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 10 * $dbu), [$core yMax] - 20 * $dbu)}]

    # move the pad's loads behind its chain
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $core_pin} {
            lappend loads $iterm
        }
    }
    set driver_net $net
    set length [expr {[string match adc_data* $port] ? 7 : ($port eq "prf_sync" ? 6 : 5)}]
    for {set step 0} {$step < $length} {incr step} {
        set name "tester_delay_${delayed}_$step"
        set cell [odb::dbInst_create $block $delay_master $name]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set next [odb::dbNet_create $block "${name}_net"]
        [$cell findITerm A] connect $driver_net
        [$cell findITerm X] connect $next
        lappend ::eco_nets $driver_net
        set driver_net $next
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $driver_net
    }
    lappend ::eco_nets $driver_net
    incr delayed
}
puts "flow: $delayed tester inputs behind delay chains"

# Buffer behind a weak driver on a long net
# The arbiter's o21ai_1 drives det_rdata[11] across the core to the
# detector's adder, with 2.71 ns of slew against 2.51 ns at slow (run R13),
# which the repair left, and the kit has no larger o21ai. The detector's
# gate on det_addr[0] reached 2.509 ns at its loads in the arbiter, which
# the repair left at its margin (run R24). The partition's output
# fit_tau[9] crosses the core to the tracker and the result link, and
# reached 2.70 ns there with sign-off's views of the routed partition,
# whose output drive is weaker than the clocked views that the repair
# reads (run R24). A buffer beside each driver takes its loads; the
# diodes beside the partition's loads follow in flow/diodes.tcl.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
foreach {driver_name pin_name} {u_core/u_echo/u_arb/_432_ Y u_core/u_echo/u_detect/_338_ Y u_core/u_retrack fit_tau[9]} {
    set driver [$block findInst $driver_name]
    if {$driver eq "NULL"} {
        error "eco: no instance $driver_name"
    }
    set output [$driver findITerm $pin_name]
    if {$output eq "NULL"} {
        error "eco: no pin $pin_name on $driver_name"
    }
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $output && ![string match pin_diode_* [[$iterm getInst] getName]]} {
            lappend loads $iterm
        }
    }
    set driver_label [expr {[[$driver getMaster] isBlock] ? "${driver_name}/$pin_name" : $driver_name}]
    set name "slew_buffer_[llength $loads]_[regsub -all {[^A-Za-z0-9_]} [string map {/ _} $driver_label] _]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    if {[[$driver getMaster] isBlock]} {
        set box [$output getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
        lassign [$driver getLocation] x y
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set buffered_net [odb::dbNet_create $block "${name}_net"]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$buffer findITerm A] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered_net
    }
    $net setDoNotTouch $kept
    [$buffer findITerm X] connect $buffered_net
    lappend ::eco_nets $net $buffered_net
    puts "flow: [llength $loads] loads of $driver_label moved behind a buffer"
}
