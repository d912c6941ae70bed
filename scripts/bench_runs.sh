#!/usr/bin/env bash
# ============================================================================
# bench_runs.sh : every bench run of a design in the four-state simulator
# ============================================================================
# Usage: SIM_RUN="..." bench_runs.sh DESIGN_JSON OUT_DIR [PKG_FILE]
# PKG_FILE replaces rtl/fme_pkg.sv, for a build at another LANES value.
# A run passes only when the simulator exits 0 and its last line is
# BENCH PASS with no BENCH FAIL before it.
set -euo pipefail

design=$1
out=$2
package=${3:-rtl/fme_pkg.sv}
: "${SIM_RUN:?SIM_RUN must name the simulator command}"
mkdir -p "$out"

# File list and runs from the design description
python3 - "$design" "$package" "$out/files.f" "$out/runs.txt" <<'PY'
import json, sys
design, package, files_out, runs_out = sys.argv[1:]
with open(design) as handle:
    config = json.load(handle)
files = [package if f == "rtl/fme_pkg.sv" else f for f in config["files"]]
files += ["tb/models/fakeram_256x128.sv", "tb/models/ICGx1_ASAP7_75t_L.sv"]
files += config["bench"]["files"]
with open(files_out, "w") as handle:
    handle.write("\n".join(files) + "\n")
with open(runs_out, "w") as handle:
    handle.write("\n".join(config["bench"]["plusargs"]) + "\n")
PY

# The clock period, from the one file that names it
period_ns=$(python3 scripts/period.py fme_engine --ns)

failed=0
while read -r plusargs; do
  [ -n "$plusargs" ] || continue
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log="$out/$name.log"
  start=$(date +%s%N)
  set +e
  # shellcheck disable=SC2086
  $SIM_RUN fme_tb -f "$out/files.f" --seed 1 $plusargs +period_ns="$period_ns" > "$log" 2>&1
  status=$?
  set -e
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  last=$(tail -n 1 "$log")
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    printf "PASS  %-32s %7d ms\n" "$name" "$milliseconds"
  else
    printf "FAIL  %-32s %7d ms  exit %d, last line: %s\n" "$name" "$milliseconds" "$status" "$last"
    failed=$((failed + 1))
  fi
done < "$out/runs.txt"

if [ "$failed" -ne 0 ]; then
  echo "$failed bench runs failed"
  exit 1
fi
echo "all bench runs passed"
