#!/usr/bin/env bash
# Scan shift simulation of every chain on a netlist, in Icarus Verilog with the kit's cell models.
set -uo pipefail
# The body is one block, so bash has read all of it before the first command runs.
{
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
    echo "scan: $*" >&2
    echo "SCAN FAIL"
    exit 1
}

database=build/afe/6_final.odb
netlist=build/afe/6_final.v
report=""
build=build/own-checks/scan
while [ $# -gt 0 ]; do
    case "$1" in
        --database) database=${2:?}; shift 2 ;;
        --netlist) netlist=${2:?}; shift 2 ;;
        # the flow's chain report; default: reports/scan_chains.txt beside the database
        --report) report=${2:?}; shift 2 ;;
        --build) build=${2:?}; shift 2 ;;
        *) fail "unknown option $1" ;;
    esac
done

cd "$root" || fail "cannot enter $root"
[ -n "$report" ] || report=$(dirname "$database")/reports/scan_chains.txt

# TOOLS AND INPUTS
for tool in openroad iverilog vvp awk; do
    command -v $tool >/dev/null 2>&1 || fail "$tool is not on PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cell_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
mapfile -t cell_models < <(ls "$cell_dir"/asap7sc7p5t_*_RVT_*.v 2>/dev/null)
[ ${#cell_models[@]} -eq 5 ] || fail "expected five RVT cell model files in $cell_dir, found ${#cell_models[@]}"
mapfile -t macro_models < <(ls models/fakeram7_*.v 2>/dev/null)
[ ${#macro_models[@]} -eq 3 ] || fail "expected three macro models in models/, found ${#macro_models[@]}"
[ -f "$database" ] || fail "database $database not found"
[ -f "$netlist" ] || fail "netlist $netlist not found"
[ -f "$report" ] || fail "chain report $report not found"
[ -f tb/afe_scan_tb.sv ] || fail "tb/afe_scan_tb.sv not found"

mkdir -p "$build" || fail "cannot create $build"
rm -f "$build"/chains.svh "$build"/chain_tasks.svh "$build"/cell_shims.v "$build"/afe_scan_tb.vvp "$build"/*.log

# CHAIN ORDER FROM THE DATABASE
# Each chain is traced from scan_in through buffers and inverters (hold and fan-out buffers) to
# the next SI, so every stage's polarity is known. The flow's report must agree on each chain's
# length, first and last flop.
cat >"$build/chain_order.tcl" <<'EOF'
source flow/settings.tcl
read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]

proc chain_loads {net parity} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm $parity] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[[$iterm getMTerm] getName] eq "SI"} { lappend found [list flop $inst $parity] }
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set flip [string match INV* $master]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[chain_loads [$output getNet] [expr {$parity ^ $flip}]]
        }
      }
    }
  }
  return $found
}

proc verilog_name {name} {
  set plain [string map {\\ {}} $name]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $plain]} { return $plain }
  return "\\$plain "
}

# REPORTED CHAINS
set handle [open $::env(SCAN_REPORT)]
set reported {}
foreach line [lrange [split [read $handle] \n] 1 end] {
  if {[string trim $line] eq ""} continue
  if {![regexp {^(\d+)\s+(\S+)\s+(\d+)\s+\S+\s+(\S+)\s+(\S+)$} $line -> id clock count first last]} {
    error "unparsed line in $::env(SCAN_REPORT): $line"
  }
  dict set reported $id [list $clock $count $first $last]
}
close $handle
if {[dict size $reported] != $scan_chains} {
  error "$::env(SCAN_REPORT) lists [dict size $reported] chains, not $scan_chains"
}

# TRACE
set on_chain {}
set lines {}
set probes {}
set longest 0
for {set id 0} {$id < $scan_chains} {incr id} {
  set port [$block findBTerm "scan_in\[$id\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "chain $id: scan_in\[$id\] drives no net" }
  set net [$port getNet]
  set parity 0
  set stages {}
  while 1 {
    set loads [chain_loads $net $parity]
    if {[llength $loads] != 1} {
      error "chain $id: [llength $loads] chain loads on net [$net getName] after [llength $stages] stages"
    }
    lassign [lindex $loads 0] kind object parity
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$id\]"} { error "chain $id ends at port [$object getName]" }
      break
    }
    set name [$object getName]
    if {[dict exists $on_chain $name]} { error "chain $id: $name is already a stage of chain [dict get $on_chain $name]" }
    dict set on_chain $name $id
    set parity [expr {$parity ^ 1}]
    lappend probes [format "    check_stage(%d, %d, 1'b%d, dut.%s.QN);" $id [llength $stages] $parity [verilog_name $name]]
    lappend stages $name
    set qn [$object findITerm QN]
    if {[$qn getNet] eq "NULL"} { error "chain $id: $name/QN is not connected" }
    set net [$qn getNet]
  }
  lassign [dict get $reported $id] clock count first last
  if {[llength $stages] != $count || [lindex $stages 0] ne $first || [lindex $stages end] ne $last} {
    error "chain $id: traced [llength $stages] stages from [lindex $stages 0] to [lindex $stages end],\
      the report has $count from $first to $last"
  }
  if {$clock ni {clk cfg_clk}} { error "chain $id: clock $clock in the report" }
  set longest [expr {max($longest, $count)}]
  lappend lines [format "  chain_length\[%d\] = %d; output_parity\[%d\] = 1'b%d; on_cfg_clk\[%d\] = 1'b%d;" \
    $id $count $id $parity $id [expr {$clock eq "cfg_clk"}]]
  puts "scan: chain $id on $clock, [llength $stages] stages, output polarity $parity"
}

set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
}
if {$flops != [dict size $on_chain]} { error "[expr {$flops - [dict size $on_chain]}] of $flops scan flops are on no chain" }

set out [open $::env(SCAN_INCLUDE)/chains.svh w]
puts $out "localparam int CHAINS = $scan_chains;"
puts $out "localparam int LONGEST = $longest;"
close $out
set out [open $::env(SCAN_INCLUDE)/chain_tasks.svh w]
puts $out "task automatic load_chains;"
puts $out [join $lines \n]
puts $out "endtask"
puts $out "task automatic check_stages;"
puts $out [join $probes \n]
puts $out "endtask"
close $out
EOF
SCAN_DATABASE=$database SCAN_REPORT=$report SCAN_INCLUDE=$build \
    timeout 900 openroad -no_init -exit -threads 4 "$build/chain_order.tcl" >"$build/chain_order.log" 2>&1
status=$?
grep -E "^(scan:|\[ERROR|Error)" "$build/chain_order.log"
[ $status -eq 0 ] || fail "tracing the chains in $database ended with status $status"
[ -s "$build/chains.svh" ] && [ -s "$build/chain_tasks.svh" ] || fail "no chain data written"

# CELL MODELS
# The kit ships RVT models only. Each LVT and SLVT cell becomes a module of its own name that
# holds the RVT model, so the netlist and the model files are read as they are.
awk '
    function flush(    count, i, names, connections, vt) {
        if (cell == "") return
        count = split(ports, names, /[ ,]+/)
        connections = ""
        for (i = 1; i <= count; i++) {
            if (names[i] != "") connections = connections (connections == "" ? "" : ", ") "." names[i] "(" names[i] ")"
        }
        for (vt = 1; vt <= 2; vt++) {
            printf "module %s_ASAP7_75t_%s (%s);\n%s  %s_ASAP7_75t_R model (%s);\nendmodule\n\n", \
                cell, suffix[vt], ports, declarations, cell, connections
        }
        cell = ""
    }
    BEGIN { suffix[1] = "L"; suffix[2] = "SL" }
    /^module [A-Za-z0-9_]+_ASAP7_75t_R *\(.*\) *;/ {
        flush()
        match($0, /^module [A-Za-z0-9_]+_ASAP7_75t_R/)
        cell = substr($0, 8, RLENGTH - 19)
        ports = $0
        sub(/^[^(]*\(/, "", ports)
        sub(/\).*/, "", ports)
        declarations = ""
        in_header = 1
        next
    }
    /^module / { flush(); in_header = 0; next }
    in_header && /^[ \t]*(input|output|inout)[ \t]/ { line = $0; sub(/^[ \t]*/, "", line); declarations = declarations "  " line "\n"; next }
    in_header && /^[ \t]*$/ { next }
    in_header { in_header = 0; flush() }
    END { flush() }
' "${cell_models[@]}" >"$build/cell_shims.v" || fail "cannot write the LVT and SLVT cell modules"
[ "$(grep -c '^module' "$build/cell_shims.v")" -gt 300 ] || fail "too few cell modules taken from $cell_dir"

# COMPILE
# Icarus cannot take the edge-sensitive paths with ifnone in the sequential cells' specify
# blocks. That is a timing annotation only, and this simulation has no delays.
start=$(date +%s)
iverilog -g2012 -o "$build/afe_scan_tb.vvp" -s afe_scan_tb -I "$build" \
    tb/afe_scan_tb.sv "$netlist" "$build/cell_shims.v" "${cell_models[@]}" "${macro_models[@]}" \
    >"$build/compile.log" 2>&1
status=$?
benign='sorry: ifnone with an edge-sensitive path is not supported'
grep -v "$benign" "$build/compile.log" | head -n 20
if [ $status -ne 0 ] || grep -E '(error|sorry|syntax|I give up)' "$build/compile.log" | grep -qv "$benign"; then
    fail "Icarus could not compile the netlist (status $status), see $build/compile.log"
fi
echo "scan: compiled in $(($(date +%s) - start)) s"

# SIMULATE
start=$(date +%s)
timeout 3600 vvp -n "$build/afe_scan_tb.vvp" >"$build/simulation.log" 2>&1
status=$?
cat "$build/simulation.log"
echo "scan: simulated in $(($(date +%s) - start)) s"
[ $status -ne 124 ] || fail "the simulation ran past its 3600 s time-out"
[ $status -eq 0 ] || fail "vvp ended with status $status"
grep -q '^SCAN FAIL' "$build/simulation.log" && exit 1
[ "$(grep -c '^chain [0-7] .* PASS$' "$build/simulation.log")" -eq 8 ] || fail "not every chain reported a pass"
grep -qx 'SCAN PASS' "$build/simulation.log" || fail "the testbench did not finish"
exit 0
}
