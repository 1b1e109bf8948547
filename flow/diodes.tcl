# Antenna diodes beside the pins of macros
#
# The partition's abstract gives its pins gate and diffusion areas but none
# of the metal inside the partition, nor the layer at which a driver inside
# it joins a net, so check_antennas and repair_antennas see only part of a
# net that crosses its edge. An SRAM's own wire takes up to 41% of the ratio
# on its inputs. A diode goes beside
#   - each signal input of a hardened partition,
#   - each gate that a partition's output drives, and
#   - each signal input of an SRAM.
# Each diode is named after its pin, so a later stage adds only what is
# missing, moves a diode whose pin changed net, and removes one whose pin
# has gone or no longer needs it.

set ::pin_diode_master sg13g2_antennanp

proc pin_diode_name {iterm} {
    set pin "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    return "pin_diode_[regsub -all {[^A-Za-z0-9_]} $pin _]"
}

proc pin_diode_signal {iterm} {
    set net [$iterm getNet]
    return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
                  && [[$iterm getMTerm] getSigType] ni {POWER GROUND}}]
}

# The pins that need a diode beside them: name of the diode -> pin.
proc pin_diode_targets {block} {
    set targets [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set sram [string match RM_IHPSG13_* [$master getName]]
        foreach iterm [$inst getITerms] {
            if {![pin_diode_signal $iterm]} {
                continue
            }
            switch [$iterm getIoType] {
                INPUT {
                    dict set targets [pin_diode_name $iterm] $iterm
                }
                OUTPUT {
                    if {$sram} {
                        continue
                    }
                    # the gates that the partition drives, pads and diodes left out
                    foreach load [[$iterm getNet] getITerms] {
                        set load_master [[$load getInst] getMaster]
                        if {[$load getIoType] ne "INPUT" || [$load_master isBlock] || [$load_master isPad]
                                || [$load_master getType] eq "CORE_ANTENNACELL"} {
                            continue
                        }
                        dict set targets [pin_diode_name $load] $load
                    }
                }
            }
        }
    }
    return $targets
}

# connect a diode's pin to a net that may be kept from changes
proc pin_diode_connect {pin net} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $pin connect $net
    $net setDoNotTouch $kept
}

# Add, move and remove the diodes. Returns the names of the diodes added or
# moved and of every net whose pins changed.
proc place_pin_diodes {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::pin_diode_master]
    if {$master eq "NULL"} {
        error "diodes: no master $::pin_diode_master"
    }
    set targets [pin_diode_targets $block]
    set cells {}
    set nets [dict create]
    set counts [dict create added 0 moved 0 removed 0 kept 0]

    # diodes whose pin has gone
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match pin_diode_* $name] && ![dict exists $targets $name]} {
            set net [[$inst findITerm A] getNet]
            if {$net ne "NULL"} {
                dict set nets [$net getName] 1
            }
            odb::dbInst_destroy $inst
            dict incr counts removed
        }
    }

    dict for {name iterm} $targets {
        set net [$iterm getNet]
        set diode [$block findInst $name]
        if {$diode ne "NULL"} {
            set pin [$diode findITerm A]
            set old [$pin getNet]
            if {$old eq $net} {
                dict incr counts kept
                continue
            }
            if {$old ne "NULL"} {
                dict set nets [$old getName] 1
                $pin disconnect
            }
            dict incr counts moved
        } else {
            set diode [odb::dbInst_create $block $master $name]
            set pin [$diode findITerm A]
            dict incr counts added
        }
        # at the pin: the legalizer moves it to the nearest free site
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        pin_diode_connect $pin $net
        dict set nets [$net getName] 1
        lappend cells $name
    }
    puts "diodes: [dict size $targets] pins: [dict get $counts added] diodes added,\
          [dict get $counts moved] moved, [dict get $counts removed] removed, [dict get $counts kept] kept"
    return [list $cells [dict keys $nets]]
}

# the diodes on the routed database, by kind of pin
proc report_pin_diodes {file} {
    set block [ord::get_db_block]
    set targets [pin_diode_targets $block]
    set report [open $file w]
    set missing 0
    set kinds [dict create]
    dict for {name iterm} $targets {
        set diode [$block findInst $name]
        set master [[$iterm getInst] getMaster]
        set kind [expr {[$master isBlock] ? ([string match RM_IHPSG13_* [$master getName]] ? "sram_input" : "partition_input") : "partition_load"}]
        dict incr kinds $kind
        if {$diode eq "NULL" || [[$diode findITerm A] getNet] ne [$iterm getNet]} {
            puts $report "missing [[$iterm getInst] getName] [[$iterm getMTerm] getName]"
            incr missing
        }
    }
    dict for {kind count} $kinds {
        puts $report "pins $kind $count"
    }
    puts $report "missing $missing"
    close $report
    puts [exec cat $file]
}
