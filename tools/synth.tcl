# Synthesis of cuttyhunk
#
# gatesyn tools/synth.tcl OUT_DIR SDC THREADS RTL_FILES...
# The package must come first among the RTL files.

lassign $argv out_dir sdc_file threads
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source flow/views.tcl

set_thread_count $threads

# Read the slow corner from the timing view table: cells first, as they set the units, then pads and the SRAM
foreach library [timing_views slow] {
    read_liberty $library
}

# Bar cells that synthesis must not infer
# Pads are instantiated in the top, since the mapper would otherwise use input pads as buffers. Scan flops, lockup
# latches and clock gates come from the layout steps or from the RTL's own wrappers.
set_dont_use {
    sg13g2_IOPad*
    sg13g2_sdfrbp* sg13g2_sdfbbp*
    sg13g2_dl*
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_dfrbp_2 sg13g2_dfrbpq_2
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# Take wire loads from the technology instead of the library's wire-load model
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# Keep every register of the RTL, holding its own value, for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_rtl -top cuttyhunk $rtl_files
read_sdc $sdc_file

synthesize -effort high -stages $out_dir/stages
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
write_netlist $out_dir/synth.v
