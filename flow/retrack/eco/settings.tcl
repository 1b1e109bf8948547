# Partition ECO settings

# One pass only. The second pass's repair session crashed in this OpenROAD
# (signal 11 in GlobalRouter::addDirtyNet, from the resizer's first move) on
# the first pass's database of run R13, in each of three variants tried. That
# extraction left setup misses only on the scan_en paths into the clock
# gates' SCE pins, which sign-off never times since it holds scan_en in both
# modes, and +0.005 ns on the worst other endpoint.
set eco_passes 1
