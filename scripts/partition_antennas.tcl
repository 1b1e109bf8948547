# Antennas on the partition's boundary nets

# Arguments come from the environment: ANTENNA_DEF, ANTENNA_LEFS (tech
# first) and ANTENNA_REPORT, which is written unless ANTENNA_FROM names an
# earlier check_antennas report to read in its place.
foreach name {ANTENNA_DEF ANTENNA_LEFS ANTENNA_REPORT} {
    if {![info exists ::env($name)]} {
        error "partition_antennas: $name is not set"
    }
}
foreach lef $::env(ANTENNA_LEFS) {
    read_lef $lef
}
read_def $::env(ANTENNA_DEF)
set block [ord::get_db_block]

# find the partition
set partition ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "retrack"} {
        set partition $inst
    }
}
if {$partition eq ""} {
    error "partition_antennas: no instance of retrack in $::env(ANTENNA_DEF)"
}

# check every net, or read an earlier check
if {[info exists ::env(ANTENNA_FROM)]} {
    set ::env(ANTENNA_REPORT) $::env(ANTENNA_FROM)
    puts "partition_antennas: reading $::env(ANTENNA_FROM)"
} else {
    set violating [check_antennas -report_file $::env(ANTENNA_REPORT)]
    puts "partition_antennas: $violating nets over the ratio in the whole top"
}

# read the report's violating nets
set report [open $::env(ANTENNA_REPORT)]
set net ""
set nets 0
set over {}
while {[gets $report line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> name]} {
        set net $name
        incr nets
    } elseif {[string match "*VIOLATED*" $line] && $net ne ""} {
        dict set over [string map {\\ ""} $net] 1
    }
}
close $report
puts "partition_antennas: [dict size $over] of $nets nets in the report over the ratio"

# list the boundary nets
set boundary 0
set boundary_over 0
set diodes 0
foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    incr boundary
    set net_diodes 0
    foreach pin [$net getITerms] {
        if {[string match sg13g2_antenna* [[[$pin getInst] getMaster] getName]]} {
            incr net_diodes
        }
    }
    incr diodes $net_diodes
    set name [$net getName]
    if {[dict exists $over $name]} {
        incr boundary_over
        puts "partition_antennas: over the ratio: $name ([[$iterm getMTerm] getName], [$iterm getIoType]), $net_diodes diodes"
    }
}
puts "partition_antennas: $boundary boundary nets, $boundary_over over the ratio, $diodes diodes on them"
