set level [lindex $argv 0]
# A constraint that fails is only a warning here, so the core period's
# variable is checked before the constraints are read.
if {![info exists env(CORE_PERIOD_NS)] || ![string is double -strict $env(CORE_PERIOD_NS)]} {
    error "CORE_PERIOD_NS is unset or not a number: the core clock's period has no default"
}
set out [lindex $argv 1]
set constraints [lindex $argv 2]
set sources [lrange $argv 3 end]
set threads [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 4}]
set_thread_count $threads

# LIBRARIES
# The cells' slow corner sets the units, so it is read first and the macros last.
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# The hardened partition's own view, once the layout has written it.
set partition_view build/sdt_head/views/sdt_head_slow.lib
if {$level eq "shimla_sdt" && [file exists $partition_view]} {
    read_liberty $partition_view
}

# Wires from the technology LEF, in place of the library's wire load model.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# CELLS
# The platform's list, less sg13g2_slgcp_1, which the library bars too: its test
# enable makes it the one clock gate that scan can open, so we free it.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
unset_dont_use sg13g2_slgcp_1
# Scan flops are swapped in after the floorplan, so synthesis maps to plain flops.
set_dont_use {sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# SOURCES
if {$level eq "shimla_sdt"} {
    read_rtl -top $level -blackbox sdt_head -ignore_assertions $sources
} else {
    read_rtl -top $level -ignore_assertions $sources
}

# REGISTERS
# Registers keep their names and values, so that equivalence and sign-off pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A gate drives its registers directly, so sets are split at seven bits, which
# load sg13g2_slgcp_1 to about 30 fF with their wire. Smaller sets than four
# keep their multiplexers.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 7

# CONSTRAINTS
read_sdc -read_dir /opt/signoff -read_dir flow/constraints $constraints

# BUILD
file mkdir $out/stages
synthesize -stages $out/stages

# RESULTS
write_netlist $out/$level.v
write_hints $out/stages
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage > $out/cells.txt
report_self_check > $out/self_check.txt
