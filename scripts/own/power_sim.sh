#!/usr/bin/env bash
set -euo pipefail
if [ $# -ne 2 ]; then
  echo "usage: power_sim.sh NETLIST FOLDER" >&2
  exit 2
fi
netlist=$1
out=$2
project=$(cd "$(dirname "$0")/../.." && pwd)
jobs=${THREADS:-2}

if [ ! -s "$netlist" ]; then
  echo "power_sim: no netlist at $netlist" >&2
  exit 1
fi
mkdir -p "$out"
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
cd "$project"

# CELL MODELS
bash scripts/own/cell_models.sh "$out/cells.v"

# BUILDS
# Verilator 5.046 stops with an internal error (V3Localize) when the testbench is built with tracing.
# The testbench's workload therefore runs on the RTL untraced, and its port activity is recorded and
# replayed into the traced netlist, whose outputs must then equal the recorded ones at every edge.
# Cells and macros are libraries, so that only the ones in use are built. The netlist build takes
# about ten times as long as the RTL one, so it gets all threads but one.
netlist_jobs=$(( jobs > 1 ? jobs - 1 : 1 ))
libraries=(-v "$out/cells.v")
for model in rtl/macros/*.sv; do
  libraries+=(-v "$model")
done
common=(--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-assign 0 --x-initial 0
        +incdir+scripts/own "${libraries[@]}")
build() {
  local name=$1 threads=$2
  shift 2
  /usr/bin/time -f '%e s, %M kB' -o "$out/$name.build.time" \
    verilator "${common[@]}" -j "$threads" --build-jobs "$threads" -Mdir "$out/$name.obj" -o "$name" "$@" \
    > "$out/$name.build.log" 2>&1
}
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
build record 1 -Wno-MULTITOP $rtl model/hmt_ref.sv tb/hmt_tb.sv scripts/own/stimulus_recorder.sv &
record_build=$!

# Verilator leaves names that begin with an underscore out of the trace, and most cells of a synthesized
# netlist have such names (_062660_), so without --trace-underscore their pins get no activity.
build power "$netlist_jobs" --trace-vcd --trace-underscore --top-module hmt_power_tb "$netlist" scripts/own/power_tb.sv &
power_build=$!
status=0
wait $record_build || { echo "power_sim: recorder build failed, see $out/record.build.log" >&2; status=1; }
wait $power_build || { echo "power_sim: netlist build failed, see $out/power.build.log" >&2; status=1; }
[ $status -eq 0 ] || exit 1

# WORKLOAD RECORD
/usr/bin/time -f '%e s, %M kB' -o "$out/record.run.time" \
  "$out/record.obj/record" +test=workload +period_ns=1.111 +stimulus="$out/stimulus.txt" > "$out/record.log" 2>&1 || status=1
grep -q '^RECORD DONE' "$out/record.log" || { echo "power_sim: the workload did not reach its window's end, see $out/record.log" >&2; exit 1; }

# The record stops at the window's end, so only the checks made until then are known
if grep -q '^CHECK FAILED' "$out/record.log"; then
  echo "power_sim: the testbench failed a check before the window's end, see $out/record.log" >&2
  exit 1
fi

# NETLIST RUNS
/usr/bin/time -f '%e s, %M kB' -o "$out/idle.run.time" \
  "$out/power.obj/power" +mode=idle +dump="$out/idle.vcd" > "$out/idle.log" 2>&1 &
idle_run=$!
/usr/bin/time -f '%e s, %M kB' -o "$out/full.run.time" \
  "$out/power.obj/power" +mode=replay +stimulus="$out/stimulus.txt" +dump="$out/full.vcd" > "$out/full.log" 2>&1 &
full_run=$!
wait $idle_run || status=1
wait $full_run || status=1
grep -q '^POWER DONE' "$out/idle.log" || { echo "power_sim: idle run failed, see $out/idle.log" >&2; status=1; }
grep -q '^POWER DONE' "$out/full.log" || { echo "power_sim: workload replay failed, see $out/full.log" >&2; status=1; }
exit $status
