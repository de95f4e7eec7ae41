#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# sim_netlist.sh    Bench runs on the dpin netlist with Verilator
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${NETLIST:-build/flow/results/asap7/dpin/eco/6_final.v}
work=${WORK:-build/reports/sim_netlist}
runs=${RUNS:-+test=axil}
starts=${STARTS:-ones 1 2 3}
divider=${DIVIDER:-blocking}
run_limit=${RUN_LIMIT:-120}
jobs=${JOBS:-4}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
export TMPDIR=${TMPDIR:-/tmp}

fail() {
    echo "sim_netlist: FAIL ($1)"
    exit 1
}

# -----------------------------------------------------------------------------
# Tools and inputs
# -----------------------------------------------------------------------------

for tool in verilator yosys python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done
case "$(verilator --version 2>/dev/null)" in
    "Verilator 5."*) ;;
    *) fail "Verilator 5 is needed, found $(verilator --version 2>&1 | head -1)" ;;
esac
case "$divider" in
    blocking | nonblocking) ;;
    *) fail "DIVIDER must be blocking or nonblocking, not $divider" ;;
esac
[ -f "$netlist" ] || fail "missing netlist $netlist"
[ -f design.json ] || fail "missing design.json"
[ -n "${runs// /}" ] || fail "RUNS names no run"
for start in $starts; do
    [[ "$start" =~ ^(zeros|ones|[0-9]+)$ ]] || fail "STARTS takes zeros, ones or a seed, not $start"
done
[ -n "${starts// /}" ] || fail "STARTS names no start"
mkdir -p "$work" || fail "cannot create $work"

mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
[ "${#bench[@]}" -gt 0 ] || fail "design.json lists no bench files"
bench_top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])') \
    || fail "design.json names no bench top"
for file in "${bench[@]}" rtl/macro_models/*.sv; do
    [ -f "$file" ] || fail "missing $file"
done

# -----------------------------------------------------------------------------
# Netlist copy
# -----------------------------------------------------------------------------

# The divider flop gets a cell of its own, and every top port must be
# connected by the bench, which ties the scan inputs to 0.
rm -f "$work/netlist.txt"
python3 - "$netlist" "$work" "$divider" "${bench[@]}" <<'EOF'
import re
import sys

netlist, work, divider = sys.argv[1:4]
bench_files = sys.argv[4:]
report = open(f"{work}/netlist.txt", "w")


def stop(reason):
    report.write(reason + "\n")
    report.close()
    sys.exit(1)


with open(netlist) as handle:
    lines = handle.readlines()

# Divider instance
instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
found = []
for number, line in enumerate(lines):
    match = instance.match(line)
    if match and match.group(1) != "module" and "u_clock_reset.divider_q" in match.group(2):
        found.append((number, match.group(1), match.group(2)))
if len(found) != 1:
    stop(f"{len(found)} instances named u_clock_reset.divider_q* in {netlist}, expected 1")
number, cell, name = found[0]

# Top ports against the bench's connections of dut
header = re.search(r"^\s*module\s+dpin\s*\(([^;]*)\)\s*;", "".join(lines), re.M)
if header is None:
    stop(f"no module dpin in {netlist}")
ports = {port.strip().lstrip("\\") for port in header.group(1).split(",") if port.strip()}
connected = set()
for path in bench_files:
    text = open(path).read()
    body = re.search(r"\bdpin\s+dut\s*\((.*?)\);", text, re.S)
    if body:
        connected |= set(re.findall(r"\.(\w+)\s*\(", body.group(1)))
if not connected:
    stop("no dpin dut instance in the bench files")
open_ports = sorted(ports - connected)
if open_ports:
    stop(f"netlist ports the bench leaves open: {' '.join(open_ports)}")

if divider == "blocking":
    lines[number] = lines[number].replace(cell, f"{cell}_blocking", 1)
with open(f"{work}/dpin_netlist.v", "w") as handle:
    handle.writelines(lines)
report.write(f"{name.lstrip(chr(92))} {cell}\n")
report.close()
EOF
status=$?
outcome=$(tail -1 "$work/netlist.txt" 2>/dev/null)
[ $status -eq 0 ] || fail "${outcome:-could not read $netlist}"
read -r divider_name divider_cell <<< "$outcome"

# -----------------------------------------------------------------------------
# Cell models from the kit's Liberty and the divider's own
# -----------------------------------------------------------------------------

libraries=$(ls "$flow_home"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,R,SL}VT_TT_nldm_2*.lib* 2>/dev/null)
[ -n "$libraries" ] || fail "no ASAP7 Liberty under $flow_home/platforms/asap7/lib/NLDM"

reads=""
for library in $libraries; do
    reads+="read_liberty -ignore_miss_func -ignore_miss_dir $library; "
done
yosys -q -l "$work/models.log" -p "$reads write_verilog -noattr $work/cells.v" >/dev/null 2>&1 \
    || fail "yosys could not turn the Liberty into models, see $work/models.log"

# Yosys leaves out the clock gates, whose function is a state table. Each
# gets a latch that is open while CLK is low, as the Liberty describes it.
: > "$work/clock_gates.v"
for cell in $(zcat -f $libraries | sed -n 's/^ *cell *( *\(ICG[A-Za-z0-9_]*\) *).*/\1/p' | sort -u); do
    cat >> "$work/clock_gates.v" <<EOF
module $cell (GCLK, ENA, SE, CLK);
    output GCLK;
    input  ENA, SE, CLK;
    reg    enable_q;
    always @(CLK or ENA or SE) if (!CLK) enable_q <= ENA | SE;
    assign GCLK = CLK & enable_q;
endmodule
EOF
done
[ -s "$work/clock_gates.v" ] || fail "no clock gate cell in the Liberty"

# In the layout the axil tree is balanced to the core tree, so an axil
# register takes the value that a core register held before their shared
# edge. A zero-delay flop would change axil_clk only after the core flops of
# that edge, so the divider's model is its kit model with a blocking load,
# as in the RTL, and axil_clk rises in core_clk's step.
: > "$work/divider.v"
if [ "$divider" = blocking ]; then
    sed -n "/^module $divider_cell(/,/^endmodule/p" "$work/cells.v" \
        | sed -e "s/^module $divider_cell(/module ${divider_cell}_blocking(/" -e 's/<=/=/g' \
        > "$work/divider.v"
    grep -q "^module ${divider_cell}_blocking(" "$work/divider.v" \
        || fail "no model of the divider cell $divider_cell in the Liberty"
    grep -q "always @(posedge CLK" "$work/divider.v" \
        || fail "the divider cell $divider_cell is not a rising-edge flop"
    grep -q "<=" "$work/divider.v" && fail "the divider model keeps a nonblocking load"
fi

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

begin=$(date +%s)
rm -rf "$work/obj"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
    --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --timescale 1ns/1ps --top-module "$bench_top" -Mdir "$work/obj" -o bench \
    "${bench[@]}" "$work/dpin_netlist.v" "$work/cells.v" "$work/clock_gates.v" "$work/divider.v" \
    rtl/macro_models/*.sv \
    > "$work/build.log" 2>&1 || fail "verilator could not build the bench, see $work/build.log"
build_seconds=$(( $(date +%s) - begin ))

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# Every run is repeated from each start: all zeros, all ones, or random
# flop and memory contents from a seed that also seeds the bench's $urandom.
# A run passes as in sign-off's bench check: its last line is BENCH PASS,
# with no failure, error or assertion.
rm -f "$work"/run_*.log
failed=""
summary=""
index=0
for plusargs in $runs; do
    index=$(( index + 1 ))
    for start in $starts; do
        case "$start" in
            zeros) initial="+verilator+rand+reset+0 +verilator+seed+1" ;;
            ones)  initial="+verilator+rand+reset+1 +verilator+seed+1" ;;
            *)     initial="+verilator+rand+reset+2 +verilator+seed+$start" ;;
        esac
        log="$work/run_${index}_$start.log"
        begin=$(date +%s.%N)
        timeout "$run_limit" "$work/obj/bench" $initial $plusargs +period_ns=1.0 > "$log" 2>&1
        status=$?
        seconds=$(awk -v begin="$begin" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - begin }')
        last=$(grep -v '^- ' "$log" | grep -v '^ *$' | tail -1)
        if [ $status -eq 124 ]; then
            verdict="FAIL (over $run_limit s)"
        elif [ $status -ne 0 ]; then
            verdict="FAIL (status $status)"
        elif grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' -e 'Assertion failed' "$log"; then
            verdict="FAIL (error in the log)"
        elif [ "$last" != "BENCH PASS" ]; then
            verdict="FAIL (last line: $last)"
        else
            verdict="PASS"
        fi
        [ "$verdict" = PASS ] || failed+=" $plusargs/$start"
        summary+=$(printf 'Run         %-20s %-6s %6s s  %s  log %s' "$plusargs" "$start" "$seconds" "$verdict" "$log")$'\n'
    done
done

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

echo "Netlist     $netlist"
echo "Cells       models from the ASAP7 TT Liberty, clock gates as latches"
if [ "$divider" = blocking ]; then
    echo "Divider     $divider_name ($divider_cell), blocking load"
else
    echo "Divider     $divider_name ($divider_cell), kit model with nonblocking load"
fi
echo "Build       $build_seconds s, log $work/build.log"
printf '%s' "$summary"

[ -z "$failed" ] || fail "runs failed:$failed"
echo "sim_netlist: PASS"
