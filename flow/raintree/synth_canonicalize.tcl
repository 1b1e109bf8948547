# Partition parameters at the top
#
# The partition is a black box here, and the netlist reader of the physical
# stages takes no parameter values on an instance, so they are dropped.
foreach parameter {LANES j} {
    setparam -unset $parameter t:retrack
}
