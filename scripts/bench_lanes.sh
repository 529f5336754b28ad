#!/usr/bin/env bash
# usage: scripts/bench_lanes.sh OUT LANES [RTL_FOLDER]
# builds the bench of design.json in Verilator with a copy of the package at LANES lanes and
# runs each of its plusargs entries (or those of BENCH_RUNS, separated by ';'); every run must
# end with BENCH PASS and print no BENCH FAIL
set -euo pipefail
out=$1
lanes=$2
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${3:-$root/rtl}
mkdir -p "$out"
rm -rf "$out/obj" "$out"/run_*.log

sed -E "s/(parameter int LANES = )[0-9]+;/\1$lanes;/" "$rtl/vmem_pkg.sv" > "$out/vmem_pkg.sv"
grep -q "parameter int LANES = $lanes;" "$out/vmem_pkg.sv" || { echo "FAIL no LANES parameter in $rtl/vmem_pkg.sv"; exit 1; }

files=$(python3 -c "
import json, sys
design = json.load(open(sys.argv[1]))
rtl = [sys.argv[2] + '/' + f.split('/', 1)[1] for f in design['files'] if not f.endswith('/vmem_pkg.sv')]
print(' '.join(rtl + [sys.argv[3] + '/' + f for f in design['bench']['files']]))" "$root/design.json" "$rtl" "$root")
period=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$root/design.json")
if [ -n "${BENCH_RUNS:-}" ]; then
  runs=$BENCH_RUNS
else
  runs=$(python3 -c "import json, sys; print(';'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" "$root/design.json")
fi

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  --x-initial unique --x-assign unique --top-module vmem_tb --Mdir "$out/obj" -o bench -j 4 \
  "$root/tb/icg_model.sv" "$root/tb/fakeram7_256x34.sv" "$out/vmem_pkg.sv" $files > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "FAIL bench build at $lanes lanes"; exit 1; }

status=0
IFS=';' read -ra run_list <<< "$runs"
for run in "${run_list[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log=$out/run_$name.log
  (cd "$root" && timeout 600 "$out/obj/bench" $run +period_ns=$period) > "$log" 2>&1 || true
  if grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log" && grep -q "Verilog \$finish" "$log"; then
    echo "pass $name at $lanes lanes: $(grep -m 1 '^run ' "$log")"
  else
    echo "FAIL $name at $lanes lanes"
    grep -m 5 'BENCH FAIL' "$log" || tail -5 "$log"
    status=1
  fi
done
exit $status
