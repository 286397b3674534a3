# ---------------------------------------------------------------
# synth.tcl  gatesyn synthesis at ss_100C_1v60
# ---------------------------------------------------------------
lassign $argv top out_dir sdc kit_dir
set rtl_files [lrange $argv 4 end]

set pdk      $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd
set srams    {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

file mkdir $out_dir
set_thread_count 4

# ---------------------------------------------------------------
# Libraries and wires
# ---------------------------------------------------------------
# Standard cells first, since the first library sets the units. The SRAMs
# come from the run-time copies without the 0.04 ns pin slew limit. An
# updated kit copy named by SYNTH_KIT replaces the cell views and the
# technology LEF, so that its banned cells are never mapped.
set cell_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set tech_lef     $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef     $platform/lef/sky130_fd_sc_hd_merged.lef
if {[info exists ::env(SYNTH_KIT)] && $::env(SYNTH_KIT) ne ""} {
    set cell_liberty $::env(SYNTH_KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
    set tech_lef     $::env(SYNTH_KIT)/lef/sky130_fd_sc_hd.tlef
    set cell_lef     $::env(SYNTH_KIT)/lef/sky130_fd_sc_hd_merged.lef
}
read_liberty $cell_liberty
foreach sram $srams {
    read_liberty $kit_dir/${sram}_TT_1p8V_25C.lib
}

# Cells barred by SYNTH_DONT_USE, for a comparison run; the base bars none
if {[info exists ::env(SYNTH_DONT_USE)] && [string trim $::env(SYNTH_DONT_USE)] ne ""} {
    set_dont_use $::env(SYNTH_DONT_USE)
}

# Technology and cell LEF give the wire estimate in place of a wire load model
read_lef $tech_lef
read_lef $cell_lef
foreach sram $srams {
    read_lef $kit_dir/$sram.lef
}

# ---------------------------------------------------------------
# Design and rules
# ---------------------------------------------------------------
read_rtl -top $top {*}$rtl_files
set_reset_inputs {rst_core_n rst_fe_n rst_reg_n}

# Registers keep their names, polarity and twins, so that the sign-off
# check against the RTL and the equivalence proof pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $sdc

# Instantiated clock gates stay, also one whose enable is constant. The
# clock_gate wrapper names its cell u_gate.
set clock_gates [get_cells -hierarchical *u_gate]
if {![llength $clock_gates]} {
    error "no clock gate cell found"
}
set_dont_touch $clock_gates

# ---------------------------------------------------------------
# Build
# ---------------------------------------------------------------
synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------
report_results                 > $out_dir/results.txt
report_cell_usage -flat        > $out_dir/cell_usage.txt
report_estimate -path_count 4  > $out_dir/estimate.txt
report_check_types -violators  > $out_dir/electrical.txt

# Worst setup path into each clock, with estimated wires and ideal clocks
close [open $out_dir/timing.txt w]
foreach clock {clk_core clk_fe clk_reg} {
    report_checks -to [get_clocks $clock] >> $out_dir/timing.txt
}

# Cell classes and the cells that the later kit bans
set banned {dlygate4sd1_1 dlygate4sd2_1 dlygate4sd3_1 dlymetal6s2s_1 dlymetal6s4s_1 dlymetal6s6s_1 mux2i_1 mux4_1}
set counts [dict create total 0 flops 0 clock_gates 0 buffers 0 ties 0 macros 0 logic 0]
foreach name $banned {
    dict set counts $name 0
}
set unit_flops [dict create]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set kind [string map {sky130_fd_sc_hd__ ""} $master]
    dict incr counts total
    if {$kind in $banned} {
        dict incr counts $kind
    }
    if {$master in $srams} {
        dict incr counts macros
    } elseif {[string match sdlclkp* $kind] || [string match dlclkp* $kind]} {
        dict incr counts clock_gates
    } elseif {[regexp {^s?e?df} $kind]} {
        dict incr counts flops
        set path [split [get_full_name $cell] .]
        dict incr unit_flops [expr {[llength $path] > 1 ? [lindex $path 0] : $top}]
    } elseif {[regexp {^(clk)?buf} $kind]} {
        dict incr counts buffers
    } elseif {[string match conb* $kind]} {
        dict incr counts ties
    } else {
        dict incr counts logic
    }
}

set summary [open $out_dir/cells.txt w]
puts $summary "# cells of $top.v by class; logic counts every cell but flops, clock gates, buffers, ties and macros"
dict for {key value} $counts {
    puts $summary [format "%-16s %7d" $key $value]
}
puts $summary "# flops by instance at the top"
foreach unit [lsort [dict keys $unit_flops]] {
    puts $summary [format "%-28s %7d" $unit [dict get $unit_flops $unit]]
}
close $summary

puts "synth: [dict get $counts total] cells, [dict get $counts flops] flops, [dict get $counts logic] logic cells, [dict get $counts buffers] buffers"
