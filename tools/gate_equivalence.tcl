# Clock gates against a release's enables

package require json

set options [dict merge {rtl rtl threads 4 wall 1800 modules {} mend {} mend_files {}} $argv]
foreach key {release out} {
  if {![dict exists $options $key]} {
    puts stderr "gate_equivalence.tcl: give '$key'"
    exit 2
  }
}
set release [dict get $options release]
set threads [dict get $options threads]
set wall [dict get $options wall]
set script_dir [file dirname [file normalize [info script]]]

# Work in the real folder, because the checker refuses a path through a link
set out [file normalize [dict get $options out]]
file mkdir $out
set out [exec readlink -f $out]

# Take the release's sources from git, and fail when git or the commit is missing
if {[catch {exec git rev-parse --verify --quiet $release^{commit}} commit]} {
  puts "gate_equivalence: FAIL: commit $release of the release is not in this repository ($commit)"
  exit 2
}
puts "gate_equivalence: release sources from commit $commit"
file delete -force $out/release_rtl
file mkdir $out/release_rtl
set release_files {}
foreach name [dict get [json::json2dict [exec git show $commit:design.json]] files] {
  set copy $out/release_rtl/[file tail $name]
  if {[catch {exec git show $commit:$name > $copy} message]} {
    puts "gate_equivalence: FAIL: $name of the release cannot be read ($message)"
    exit 2
  }
  lappend release_files $copy
}

# Take the files of a later RTL mend into the release's side, so that the proof compares the clock
# gates alone. Each such file must be the release's own until the mend, or the mend would hide a
# change of the gates.
set mend [dict get $options mend]
foreach name [dict get $options mend_files] {
  if {[catch {exec git rev-parse --verify --quiet $mend^{commit}} mend_commit]} {
    puts "gate_equivalence: FAIL: commit $mend of the mend is not in this repository ($mend_commit)"
    exit 2
  }
  if {[catch {exec git diff --quiet $commit $mend_commit^ -- $name}]} {
    puts "gate_equivalence: FAIL: $name changed between the release and the mend's parent, so the mend cannot stand in for it"
    exit 2
  }
  if {[catch {exec git show $mend_commit:$name > $out/release_rtl/[file tail $name]} message]} {
    puts "gate_equivalence: FAIL: $name of the mend cannot be read ($message)"
    exit 2
  }
  puts "gate_equivalence: $name from the mend, commit $mend_commit, on the release's side"
}

# Take the head's sources from the given folder, in the order of design.json
set channel [open design.json]
set head_files [lmap name [dict get [json::json2dict [read $channel]] files] {
  file normalize [dict get $options rtl]/[file tail $name]
}]
close $channel
foreach name $head_files {
  if {![file exists $name]} {
    puts "gate_equivalence: FAIL: $name is missing"
    exit 2
  }
}

set modules [dict get $options modules]
if {$modules eq ""} {
  set modules {vrd_sym_in vrd_mask_store vrd_dec_store vrd_pass_ctrl vrd_traceback vrd_engine vrd}
}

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
set library_words {}
foreach library $libraries {
  lappend library_words --lib $library
}

proc read_text {name} {
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {name text} {
  set channel [open $name w]
  puts -nonewline $channel $text
  close $channel
}

# List the ports of a written module with their directions
proc module_ports {text} {
  set ports {}
  foreach {- direction name} [regexp -all -inline -line {^\s*(input|output)\s+(?:\[[^]]*\]\s+)?(\S+);} $text] {
    dict set ports $name $direction
  }
  return $ports
}

# Write the reference and the netlist of one side
proc build_side {folder top sources} {
  global library_words script_dir threads
  file delete -force $folder
  file mkdir $folder
  set list [open $folder/files.f w]
  puts $list [join $sources \n]
  close $list
  if {[catch {exec gatesyn ref --top $top {*}$library_words --findings $folder/ref.findings \
                -o $folder/ref.v {*}$sources > $folder/ref.log 2>@1}]} {
    puts "gate_equivalence: FAIL: the reference of $top did not build, see $folder/ref.log"
    exit 2
  }
  if {[catch {exec gatesyn $script_dir/module_synth.tcl files $folder/files.f top $top out $folder \
                threads $threads > $folder/synth.log 2>@1}]} {
    puts "gate_equivalence: FAIL: synthesis of $top did not finish, see $folder/synth.log"
    exit 2
  }
}

# Prove one pair in its own folder with the inputs one folder below, and return the exit code
proc prove {folder top golden boxes candidate settings} {
  global libraries threads wall
  file delete -force $folder
  file mkdir $folder/in
  file copy $golden $folder/in/golden.v
  file copy $boxes $folder/in/golden.v.boxes
  file copy $candidate $folder/in/candidate.v
  set job [open $folder/job.yaml w]
  puts $job "input_paths:"
  puts $job "  - \['in/golden.v', 'in/golden.v.boxes'\]"
  puts $job "  - \['in/candidate.v', 'in/golden.v.boxes'\]"
  puts $job "verilog_design1_top: '$top'"
  puts $job "verilog_design2_top: '$top'"
  puts $job "liberty_files: \[[join [lmap library $libraries { string cat ' $library ' }] {, }]\]"
  foreach {key value} $settings {
    if {$key eq "hints"} {
      file copy $value $folder/in/stages
      set value {['in/stages']}
    }
    puts $job "$key: $value"
  }
  puts $job "threads: $threads"
  puts $job "budget_wall_s: $wall"
  puts $job "report_json: report.json"
  puts $job "log_file: eqcheck.log"
  close $job
  set here [pwd]
  cd $folder
  set status [catch {exec eqcheck --config job.yaml > run.log 2>@1} message run_options]
  cd $here
  if {$status == 0} {
    return 0
  }
  if {[lindex [dict get $run_options -errorcode] 0] eq "CHILDSTATUS"} {
    return [lindex [dict get $run_options -errorcode] 2]
  }
  return 5
}

# Take the verdict from the checker's log
proc verdict_line {folder} {
  set line "no verdict in $folder/run.log"
  catch {
    foreach text [split [read_text $folder/run.log] \n] {
      if {[regexp {Verdict: (.*)$} $text -> found]} { set line $found }
    }
  }
  return $line
}

# Name the module's clocks, and turn the control rule off where it has several
proc job_settings {ports} {
  set clocks [lmap name {clk memory_clk core_clk ctrl_clk tck} {
    if {![dict exists $ports $name]} continue
    set name
  }]
  set settings [list clock "\[[join [lmap name $clocks { string cat ' $name ' }] {, }]\]"]
  if {[llength $clocks] > 1} {
    lappend settings control_rule off
  }
  return $settings
}

# Let an x of the RTL stand for any value where the reference has one
proc golden_x {folder} {
  foreach line [split [read_text $folder/ref.findings] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
      return dont_care
    }
  }
  return free
}

set failed 0
set results {}
foreach top $modules {
  set start [clock seconds]
  set folder $out/$top
  puts "gate_equivalence: $top: building the release's and the head's netlists"
  build_side $folder/release $top $release_files
  build_side $folder/head $top $head_files

  set gates [lmap side {release head} {
    regexp -all {ICGx1_ASAP7_75t_R } [read_text $folder/$side/net.v]
  }]
  puts "gate_equivalence: $top: [lindex $gates 0] clock gates in the release's netlist, [lindex $gates 1] in the head's"

  set release_ports [module_ports [read_text $folder/release/ref.v]]
  set head_ports [module_ports [read_text $folder/head/ref.v]]
  set settings [job_settings $head_ports]

  # Give the release's netlist the head's new inputs, unread, so that the checker can hold them
  set release_net [read_text $folder/release/net.v]
  set added {}
  dict for {name direction} $head_ports {
    if {[dict exists $release_ports $name]} continue
    if {$name ne "scan_en" || $direction ne "input"} {
      puts "gate_equivalence: FAIL: $top has a new port $name that the proof cannot hold"
      exit 2
    }
    if {![regsub "module\\s+$top\\s*\\(" $release_net "&$name, " release_net]} {
      puts "gate_equivalence: FAIL: no module $top in $folder/release/net.v"
      exit 2
    }
    regsub "(module\\s+$top\\s*\\(\[^;\]*\\);)" $release_net "\\1\n  input $name;" release_net
    lappend added $name
  }
  write_text $folder/release/net_ports.v $release_net
  if {$added ne ""} {
    puts "gate_equivalence: $top: the release's netlist takes the new input [join $added {, }], unread"
  }

  # Prove the head's netlist against the release's register by register, with the clock gates
  # as enables, and each netlist against its own RTL as the layout's proof does
  set gate_settings [concat $settings {registers paired clock_gates as_enables}]
  if {[dict exists $head_ports scan_en]} {
    lappend gate_settings constants "{scan_en: 0}"
  }
  set release_ref $folder/release/ref.v
  set head_ref $folder/head/ref.v
  set steps [list \
    release "the release's netlist against its RTL" $release_ref $folder/release/net.v \
      [concat $settings mode replace coarse_cells true golden_x [golden_x $folder/release] hints $folder/release/stages] \
    gates "the head's netlist, gates as enables, against the release's" $folder/release/net_ports.v $folder/head/net.v \
      $gate_settings \
    head "the head's netlist against its RTL" $head_ref $folder/head/net.v \
      [concat $settings mode replace coarse_cells true golden_x [golden_x $folder/head] hints $folder/head/stages]]
  foreach {step title golden candidate step_settings} $steps {
    set boxes [expr {$step eq "head" ? "$head_ref.boxes" : "$release_ref.boxes"}]
    set proof_start [clock seconds]
    set code [prove $folder/proof_$step $top $golden $boxes $candidate $step_settings]
    set line [verdict_line $folder/proof_$step]
    puts "gate_equivalence: $top: $title, [expr {[clock seconds] - $proof_start}] s: $line"
    if {$code != 0} {
      incr failed
      set summary [expr {$code == 1 ? "not equivalent" : "not proved"}]
      puts "gate_equivalence: $top: $step $summary (exit $code), see $folder/proof_$step/eqcheck.log"
      lappend results "$top $step $summary (exit $code)"
    }
  }
  puts "gate_equivalence: $top: [expr {[clock seconds] - $start}] s"
}

if {$failed > 0} {
  puts "gate_equivalence: FAIL: [join $results {; }]"
  exit 1
}
puts "gate_equivalence: PASS: [llength $modules] modules equal to release $release with each new clock gate as its enable"
