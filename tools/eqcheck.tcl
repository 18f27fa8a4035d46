# Netlist equivalence with the RTL

# Take the netlist, its synthesis stages, a work folder and the lane count
if {[llength $argv] < 3} {
    puts stderr "usage: tclsh tools/eqcheck.tcl NETLIST STAGES WORK_DIR \[LANES\]"
    exit 2
}
lassign $argv netlist stages work_dir lanes
if {$lanes eq ""} {
    set lanes 16
}
set top merbabu_tf

# Prepare the work folder
# eqcheck refuses paths through links and inputs beside its job, so it runs in the real
# folder with every input one level below.
foreach input [list $netlist $stages] {
    if {![file exists $input]} {
        puts stderr "eqcheck: missing $input"
        exit 2
    }
}
file mkdir $work_dir
set work [exec realpath $work_dir]
file delete -force $work/in $work/report.json $work/eqcheck.log
file mkdir $work/in

# Libraries of the slow corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib]

# Write the reference without scan_out
# The chains exist only in the netlist, and scan_en is held low below.
puts "equivalence: writing the reference, LANES=$lanes"
set library_words {}
foreach library $libraries {
    lappend library_words --lib $library
}
set sources [lsort [glob [file normalize rtl]/*.sv]]
if {[catch {exec gatesyn ref --top $top {*}$library_words -G LANES=$lanes \
        --remove-port scan_out --findings $work/in/ref.findings \
        -o $work/in/ref.v {*}$sources 2>@stderr} message]} {
    puts stderr "eqcheck: the reference failed: $message"
    exit 4
}

# Read the findings
# Where the RTL leaves values open (x, full_case), an x of the reference may match any value.
set golden_x free
set channel [open $work/in/ref.findings]
foreach line [split [read $channel] "\n"] {
    set kind [lindex [split $line] 0]
    if {$line eq "" || $kind in {wire memory module file box}} continue
    puts "equivalence: reference finding: $line"
    if {$kind in {x undriven full_case parallel_case}} {
        set golden_x dont_care
    }
}
close $channel
puts "equivalence: golden_x $golden_x"

# Refuse a netlist older than the RTL
foreach source $sources {
    if {[file mtime $source] > [file mtime $stages]} {
        puts stderr "eqcheck: $source is newer than $stages: synthesize again"
        exit 2
    }
}

# Merge the copies of clock gates
# The reference has one cell for each gate, and the prover finds no partner
# for a copy. Each copy is first checked to take its original's cell,
# enable, test enable and clock source, and then merged into it.
if {[catch {exec python3 [file normalize checks/gate_copies] $netlist --out $work/merged.v >@stdout 2>@stderr}]} {
    puts stderr "eqcheck: a copy of a clock gate differs from its original"
    exit 4
}

# Copy the netlist without scan_out
set channel [open $work/merged.v]
set text [read $channel]
close $channel
set header_start [string first "module $top" $text]
set header_end [string first ";" $text $header_start]
if {$header_start < 0 || $header_end < 0} {
    puts stderr "eqcheck: no module $top in $netlist"
    exit 4
}
set header [string range $text $header_start $header_end]
set removed [regsub {,\s*scan_out\s*(?=[,)])|scan_out\s*,\s*} $header {} header]
set text [string replace $text $header_start $header_end $header]
incr removed [regsub {\moutput\s+(\[15:0\]\s+)?scan_out\s*;} $text {wire \1scan_out;} text]
if {$removed != 2} {
    puts stderr "eqcheck: could not take scan_out off $netlist"
    exit 4
}
set channel [open $work/in/$top.v w]
puts -nonewline $channel $text
close $channel
file copy $stages $work/in/stages

# Write the job
set threads 4
set wall_seconds 3600
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/$top.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \['[join $libraries {', '}]'\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'hclk'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/stages'\]"
puts $job "threads: $threads"
puts $job "budget_wall_s: $wall_seconds"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job

# Prove
# Only exit 0 is a proof: 1 is a difference, 2 no answer, 3 to 5 a refused input or setup.
puts "equivalence: proving $netlist in $work"
set start [clock seconds]
cd $work
set status [catch {exec eqcheck --config job.yaml >@stdout 2>@stderr}]
set code 0
if {$status} {
    set code [lindex $::errorCode 2]
    if {[lindex $::errorCode 0] ne "CHILDSTATUS"} {
        set code 5
    }
}
set seconds [expr {[clock seconds] - $start}]
if {$code == 0} {
    puts "equivalence: PROVED equal in $seconds s"
} else {
    puts "equivalence: NOT PROVED (exit $code) after $seconds s, see $work/eqcheck.log"
}
exit $code
