# ============================================================================
# sram_clock_lead.tcl : SRAM clocks ahead of their driving flops at FF
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set def_file     $::env(LEAD_DEF)
set least        $::env(LEAD_LEAST_PS)

# ----------------------------------------------------------------------------
# Fast corner views
# ----------------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macros {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}
foreach macro $macros {
  read_lef $platform_dir/lef/$macro.lef
}

foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*] 0]
  }
}
foreach macro $macros {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# Extracted parasitics where the layout has them, else placement estimates
read_def $def_file
set spef_file [file rootname $def_file].spef
if {[file exists $spef_file]} {
  read_spef $spef_file
  set wires "extracted"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set wires "estimated"
}

# The lead is a plain difference of arrivals, so no derate or uncertainty
# is set; the margins for them are counted apart from the 40 ps.
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name csr_clk -period 10000 [get_ports csr_clk]
set_propagated_clock [all_clocks]

# Arrivals are read as properties, which need a timed graph.
report_worst_slack -min

# ----------------------------------------------------------------------------
# Lead of each SRAM over the flops that drive its inputs
# ----------------------------------------------------------------------------

set worst ""
set count 0
foreach macro [get_cells -filter "ref_name =~ fake*" *] {
  set clock_pins {}
  set data_pins {}
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend clock_pins $pin
    } else {
      lappend data_pins $pin
    }
  }
  set sram_arrival [tcl::mathfunc::max {*}[lmap pin $clock_pins { get_property $pin arrival_max_rise }]]

  set flop_arrivals {}
  foreach cell [get_fanin -to $data_pins -flat -startpoints_only -only_cells] {
    set clock [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock]} { lappend flop_arrivals [get_property $clock arrival_min_rise] }
  }
  if {![llength $flop_arrivals] || ![llength $clock_pins]} {
    puts "FAIL sram-clock - [get_full_name $macro] has no clock pin or no driving flop"
    exit 1
  }

  # Each driving flop must launch at least the lead after the SRAM's edge, so
  # the earliest of them counts. The mean is shown beside it.
  set lead [expr {[tcl::mathfunc::min {*}$flop_arrivals] - $sram_arrival}]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$flop_arrivals]] / [llength $flop_arrivals]}]
  puts [format "%-40s lead %6.1f ps over the earliest of %4d driving flops, %6.1f ps over their mean" \
          [get_full_name $macro] $lead [llength $flop_arrivals] [expr {$mean - $sram_arrival}]]
  if {$worst eq "" || $lead < [lindex $worst 0]} { set worst [list $lead [get_full_name $macro]] }
  incr count
}

if {$count != 21} {
  puts "FAIL sram-clock - $count SRAMs found, 21 expected, $def_file"
  exit 1
}
set figure [format "least SRAM clock lead %.1f ps at FF (%s), 21 SRAMs, wires %s" {*}$worst $wires]
if {[lindex $worst 0] < $least} {
  puts "FAIL sram-clock $figure, $def_file: under $least ps"
  exit 1
}
puts "PASS sram-clock $figure, $def_file"
