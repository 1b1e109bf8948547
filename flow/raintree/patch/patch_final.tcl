# Patched top's database, netlist and parasitics

source flow/load.tcl
set ::clock_tree_built 1
open_stage 11_patch
set block [ord::get_db_block]
set patch $build/patch

# drop the nets that the patch left empty
set dropped 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr dropped
    }
}
puts "patch: $dropped empty nets dropped"

# hand-off views
file mkdir $patch
write_db $patch/6_final.odb
write_def $patch/6_final.def
set physical {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        lappend physical [[$inst getMaster] getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical] $patch/6_final.v

source flow/extract.tcl
extract_routed $patch/6_final.spef
