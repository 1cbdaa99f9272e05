# Veery-VRD equivalence job

set options [dict merge {threads 4 wall 3600 top vrd} $argv]
foreach key {files stages out} {
  if {![dict exists $options $key]} {
    puts stderr "eqcheck.tcl: give '$key'"
    exit 2
  }
}
if {[dict exists $options netlist] == [dict exists $options def]} {
  puts stderr "eqcheck.tcl: give either 'netlist' or 'def'"
  exit 2
}

# Work in the real folder, because the checker refuses a path through a link,
# and keep its inputs one folder below
set out [file normalize [dict get $options out]]
file delete -force $out/in $out/job.yaml $out/report.json $out/eqcheck.log $out/placed.v
file mkdir $out/in
set top [dict get $options top]
set sources [split [string trim [read [open [dict get $options files]]]] \n]

# Collect the SS views that synthesis maps to
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT SLVT RVT} {
  lappend libraries $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  lappend libraries $kit/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libraries $kit/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $kit/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $kit/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
lappend libraries $kit/fakeram_256x128.lib $kit/fakeregfile_128x64.lib

# Write the reference from the RTL, without the scan outputs
puts "eqcheck: writing the reference"
set library_words {}
foreach library $libraries {
  lappend library_words --lib $library
}
exec gatesyn ref --top $top {*}$library_words --remove-port scan_out \
  --findings $out/in/ref.findings -o $out/in/ref.v {*}$sources >@ stdout 2>@ stderr

# Write the netlist of a placed layout
if {[dict exists $options def]} {
  puts "eqcheck: writing the netlist of [dict get $options def]"
  set lef $::env(FLOW_HOME)/platforms/asap7/lef
  set script [open $out/def_netlist.tcl w]
  puts $script "read_lef $lef/asap7_tech_1x_201209.lef"
  foreach vt {L SL R} {
    puts $script "read_lef $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
  }
  puts $script "read_lef $lef/fakeram_256x128.lef"
  puts $script "read_lef $lef/fakeregfile_128x64.lef"
  puts $script "read_def [file normalize [dict get $options def]]"
  puts $script "write_verilog $out/placed.v"
  close $script
  exec openroad -no_init -no_splash -exit $out/def_netlist.tcl >& $out/def_netlist.log
  dict set options netlist $out/placed.v
}

# Copy the netlist without the scan outputs, which the RTL ties low until the chains are stitched
set channel [open [dict get $options netlist]]
set netlist [read $channel]
close $channel
set header_pattern "module\\s+$top\\s*\\((\[^;\]*)\\);"
if {![regexp -indices $header_pattern $netlist -> ports]} {
  puts stderr "eqcheck.tcl: no module $top in [dict get $options netlist]"
  exit 2
}
set port_list [string range $netlist {*}$ports]
set kept [lmap port [split $port_list ,] {
  if {[string trim $port] eq "scan_out"} continue
  string trim $port
}]
set netlist [string replace $netlist {*}$ports [join $kept ", "]]
set removed [regsub {output\s+(\[15:0\]\s+)?scan_out\s*;} $netlist {wire \1scan_out;} netlist]
if {$removed != 1 || [llength $kept] != [llength [split $port_list ,]] - 1} {
  puts stderr "eqcheck.tcl: scan_out was not found once in the netlist's ports"
  exit 2
}
set channel [open $out/in/net.v w]
puts -nonewline $channel $netlist
close $channel

# Copy the stages of synthesis as hints
file copy [file normalize [dict get $options stages]] $out/in/stages

# Let an x of the RTL stand for any value where the reader found undefined values
set golden_x free
set channel [open $out/in/ref.findings]
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] in {x undriven full_case parallel_case}} {
    puts "eqcheck: the RTL has $line"
    set golden_x dont_care
  }
}
close $channel

# Write the job
# Several clocks leave glitches and crossings to the crossing check, so the
# control rule is off. Scan shift is held off, since the RTL has no scan.
# Tap cells have no function.
set job [open $out/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap library $libraries { string cat ' $library ' }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['core_clk', 'ctrl_clk', 'tck'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "ignored_cells: \['TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_R', 'TAPCELL_ASAP7_75t_SL'\]"
puts $job "hints: \['in/stages'\]"
puts $job "threads: [dict get $options threads]"
puts $job "budget_wall_s: [dict get $options wall]"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job

# Prove the netlist; only exit 0 is a pass
puts "eqcheck: proving [dict get $options netlist] against the RTL"
cd $out
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options_of_run]
if {$status == 0} {
  puts "eqcheck: equivalent"
  exit 0
}
set code 5
if {[lindex [dict get $options_of_run -errorcode] 0] eq "CHILDSTATUS"} {
  set code [lindex [dict get $options_of_run -errorcode] 2]
}
puts "eqcheck: not proved (exit $code), see $out/eqcheck.log"
exit 1
