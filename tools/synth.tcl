# SETTINGS FROM MAKE
set top        $::env(SYNTH_TOP)
set out_dir    $::env(SYNTH_OUT)
set sources    $::env(SYNTH_FILES)
set sdc        $::env(SYNTH_SDC)
set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set threads    [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

set_thread_count $threads

# LIBRARIES
# Scan flops, delay cells and three-state cells are left to the layout flow, which swaps in the scan flops.
read_liberty -dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_sighold sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_* sg13g2_buf_16 sg13g2_inv_16} \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(SYNTH_BLOCK_LIBS) { read_liberty $lib }
foreach lib $::env(SYNTH_MACRO_LIBS) { read_liberty $lib }

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef $::env(SYNTH_MACRO_LEFS) { read_lef $lef }

# SOURCES
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) { lappend blackboxes -blackbox $module }
read_rtl -top $top {*}$blackboxes {*}$sources

# Registers stay as written, so that the equivalence check and the sign-off RTL check pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

read_sdc -read_dir /opt/signoff -read_dir [file dirname $sdc] -read_dir [file dirname [file dirname $sdc]] $sdc

# BUILD
synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 -group_path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/$top.v
