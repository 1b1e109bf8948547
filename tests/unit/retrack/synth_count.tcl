# Cell count of retrack

yosys -import

set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : 2}]
set options [expr {[info exists ::env(SYNTH_OPTIONS)] ? $::env(SYNTH_OPTIONS) : ""}]
set root [file normalize [file dirname [info script]]/../../..]
set lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# read the kit views as black boxes
read_liberty -lib $lib
read_liberty -lib $sram/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty -lib $sram/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib

# read the design
set sources [glob $root/rtl/retrack/*.sv]
lappend sources $root/rtl/common/clock_gate.sv $root/rtl/common/sram_1p_512x32.sv $root/rtl/common/sram_1p_256x16.sv
read_slang {*}$sources --top retrack -G LANES=$lanes

# map to the kit
chformal -remove
synth -top retrack -flatten {*}$options
dfflibmap -liberty $lib
abc -liberty $lib
opt_clean
stat -liberty $lib
