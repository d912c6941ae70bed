#!/usr/bin/env bash
# ============================================================================
# gate_sims.sh : scan shift and reset checks of final netlists
# ============================================================================
# Usage: SIM_RUN="..." GATE_SIM_FLAGS="..." gate_sims.sh CHECK LEVEL OUT_DIR
# CHECK is scan or reset-x, or scan-bypass or reset-x-cut, which pass only
# when the check fails on a broken copy of the netlist. LEVEL is tile or engine.
# GATE_ENGINE_NETLIST and GATE_ENGINE_STITCH_LOG name another top's final
# netlist and the log that lists its chains.
set -euo pipefail

check=$1
level=$2
out=$3
: "${SIM_RUN:?SIM_RUN must name the simulator command}"
: "${GATE_SIM_FLAGS?GATE_SIM_FLAGS must hold the gate-level simulator options}"
: "${FLOW_HOME:=/opt/orfs/flow}"

tile_netlist=build/tile/final/fme_tile.v
engine_netlist=${GATE_ENGINE_NETLIST:-build/engine/final/fme_engine.v}
tile_stitch_log=build/tile/place/place.log
engine_stitch_log=${GATE_ENGINE_STITCH_LOG:-build/engine/place/place.log}
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell

fail() {
  echo "FAIL  $check $level: $*"
  exit 1
}

case $check in
  scan | reset-x | scan-bypass | reset-x-cut) ;;
  *) fail "unknown check" ;;
esac
case $level in
  tile | engine) ;;
  *) fail "unknown level" ;;
esac
for file in "$tile_netlist" "$tile_stitch_log" "$cell_models"; do
  [ -e "$file" ] || fail "$file is missing"
done
if [ "$level" = engine ]; then
  for file in "$engine_netlist" "$engine_stitch_log"; do
    [ -e "$file" ] || fail "$file is missing"
  done
fi

rm -rf "$out"
mkdir -p "$out/cells"

# ============================================================================
# Cell models
# ============================================================================
# The kit models its cells at regular threshold only, so each file is copied
# once for each threshold that the netlists use. Every flop output gets a
# delay of 10 ps: with the clock tree's buffers at zero delay, a flop at the
# end of a deeper branch would otherwise see the data of a flop at a shallower
# branch change in the same time step and shift two places at once.
models=()
for vt in L SL; do
  for file in "$cell_models"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v; do
    [ -f "$file" ] || fail "no cell models in $cell_models"
    copy="$out/cells/$(basename "$file" .v)_$vt.v"
    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
      -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' "$file" > "$copy"
    models+=("$copy")
  done
done
delayed=$(grep -c 'buf #0.01' "$out"/cells/asap7sc7p5t_SEQ_*_L.v || true)
[ "$delayed" -gt 0 ] || fail "no flop output found in the sequential cell models"

# ============================================================================
# Broken netlists for the fails targets
# ============================================================================
# scan-bypass: on the first chain of the level's own flops (0 at the tile, 16
# at the top), traced from its scan input through buffers and inverters, the
# SI of flop 101 is moved to the net that feeds flop 100, so the chain loses
# one flop.
# reset-x-cut: the cell that drives a control output (wb_valid of the tile,
# axil_bvalid of the top) drives a new net instead, so the port is undriven.
netlist=$tile_netlist
chain=0
port=wb_valid
if [ "$level" = engine ]; then
  netlist=$engine_netlist
  chain=16
  port=axil_bvalid
fi
broken=""
if [ "$check" = scan-bypass ] || [ "$check" = reset-x-cut ]; then
  broken="$out/$(basename "$netlist")"
  python3 - "$check" "$netlist" "$broken" "$chain" "$port" <<'PY' || fail "the netlist could not be broken"
import re
import sys

check, source, target, chain_index, port = sys.argv[1:]
text = open(source).read()

instance = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")

# Cells and their pins, and the cells on each net
cells = []
on_net = {}
for match in instance.finditer(text):
    master, name, body = match.groups()
    if master in ("module", "input", "output", "wire", "inout", "assign"):
        continue
    pins = {pin: net.strip() for pin, net in connection.findall(body)}
    cell = (master, name.strip(), pins, match.start(3), match.end(3))
    cells.append(cell)
    for pin, net in pins.items():
        on_net.setdefault(net, []).append((cell, pin))

def replace_pin(text, cell, pin, net):
    if net.startswith("\\"):
        net += " "
    start, end = cell[3], cell[4]
    body, count = re.subn(r"\.%s\(\s*(\\\S+\s|[^()\s]+)\s*\)" % pin, ".%s(%s)" % (pin, net), text[start:end])
    if count != 1:
        sys.exit("pin %s of %s found %d times" % (pin, cell[1], count))
    return text[:start] + body + text[end:]

if check == "scan-bypass":
    passing = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_75t_")

    # Scan inputs reached from a net through buffers and inverters, with the
    # net at each
    def next_flops(net):
        found = []
        seen = set()
        todo = [net]
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, pin in on_net.get(net, []):
                if pin == "SI" and cell[0].startswith("SDFH"):
                    found.append((cell, net))
                elif pin == "A" and passing.match(cell[0]):
                    todo.append(cell[2]["Y"])
        return found

    chain = []
    feeds = []
    net = "scan_in[%s]" % chain_index
    while True:
        found = next_flops(net)
        if len(found) != 1:
            break
        chain.append(found[0][0])
        feeds.append(found[0][1])
        net = found[0][0][2]["QN"]
    if len(chain) < 200:
        sys.exit("chain %s traced through %d flops only" % (chain_index, len(chain)))
    text = replace_pin(text, chain[100], "SI", feeds[99])
    print("chain %s traced through %d flops, %s bypassed" % (chain_index, len(chain), chain[99][1]))
else:
    drivers = [(cell, pin) for cell, pin in on_net.get(port, []) if pin in ("Y", "Q", "QN")]
    if len(drivers) != 1:
        sys.exit("%d drivers of %s" % (len(drivers), port))
    cell, pin = drivers[0]
    text = replace_pin(text, cell, pin, "reset_x_cut")
    header_end = text.index(");", text.index("module ")) + 2
    text = text[:header_end] + "\n wire reset_x_cut;" + text[header_end:]
    print("%s of %s (%s) moved off %s" % (pin, cell[1], cell[0], port))

open(target, "w").write(text)
PY
fi

if [ "$level" = tile ] && [ -n "$broken" ]; then
  tile_netlist=$broken
elif [ -n "$broken" ]; then
  engine_netlist=$broken
fi

# ============================================================================
# Reported chain lengths
# ============================================================================
# Tile chain i is top chain 2t + i of tile t. The top's own chains are in its
# stitch log, one line a chain.
plusargs=()
case $check in
  scan | scan-bypass)
    tile_lengths=$(sed -nE 's/^Scan stitch: 2 chains of ([0-9]+), ([0-9]+) flops$/\1 \2/p' "$tile_stitch_log")
    read -r -a tile_chain <<< "$tile_lengths"
    [ "${#tile_chain[@]}" -eq 2 ] || fail "no chain lengths in $tile_stitch_log"
    if [ "$level" = tile ]; then
      plusargs+=("+chain_length_0=${tile_chain[0]}" "+chain_length_1=${tile_chain[1]}")
    else
      for tile in 0 1 2 3 4 5 6 7; do
        plusargs+=("+chain_length_$((2 * tile))=${tile_chain[0]}")
        plusargs+=("+chain_length_$((2 * tile + 1))=${tile_chain[1]}")
      done
      found=0
      while read -r index length; do
        plusargs+=("+chain_length_$index=$length")
        found=$((found + 1))
      done < <(sed -nE 's/^Scan chain ([0-9]+) \((clk|aclk)\): ([0-9]+) flops$/\1 \3/p' "$engine_stitch_log")
      [ "$found" -eq 16 ] || fail "$found top chains in $engine_stitch_log, 16 due"
    fi
    printf '%s\n' "${plusargs[@]}" > "$out/reported.txt"
    ;;
esac

# ============================================================================
# File list and run
# ============================================================================
case $check in
  scan | scan-bypass) bench=scan ;;
  *) bench=reset_x ;;
esac
top=fme_${level}_${bench}_tb
{
  printf '%s\n' "${models[@]}"
  echo rtl/fme_pkg.sv
  echo "$tile_netlist"
  if [ "$level" = engine ]; then
    echo tb/models/fakeram_256x128.sv
    echo "$engine_netlist"
  fi
  [ "$bench" = scan ] && echo tb/gate/fme_scan_check.sv
  echo "tb/gate/$top.sv"
} > "$out/files.f"

log="$out/$top.log"
start=$(date +%s%N)
set +e
# shellcheck disable=SC2086
$SIM_RUN "$top" -f "$out/files.f" $GATE_SIM_FLAGS "${plusargs[@]}" > "$log" 2>&1
status=$?
set -e
seconds=$(awk -v ns=$(( $(date +%s%N) - start )) 'BEGIN { printf "%.1f", ns / 1e9 }')

# ============================================================================
# Verdict
# ============================================================================
# Of a broken netlist's run only the first few faults are shown
if [ -n "$broken" ]; then
  grep -E '^(SCAN|RESETX) FAIL ' "$log" | head -n 4 || true
else
  grep -E '^(SCAN|RESETX) (PASS|FAIL) ' "$log" || true
fi
tag=SCAN
[ "$bench" = reset_x ] && tag=RESETX
passed=0
if [ "$status" -eq 0 ] && grep -q "^$tag PASS fme_$level: " "$log" && ! grep -q "$tag FAIL" "$log"; then
  passed=1
fi

case $check in
  scan | reset-x)
    if [ "$passed" -eq 1 ]; then
      echo "PASS  $check $level: ${seconds} s, log $log"
    else
      echo "FAIL  $check $level: ${seconds} s, exit $status, log $log"
      exit 1
    fi
    ;;
  scan-bypass)
    if [ "$passed" -eq 0 ] && grep -qE "^SCAN FAIL chain $chain: [0-9]+ flops shifted, [0-9]+ reported" "$log"; then
      echo "PASS  $check $level: the scan check failed on chain $chain with a flop bypassed (${seconds} s)"
    else
      echo "FAIL  $check $level: the scan check did not find the bypassed flop, log $log"
      exit 1
    fi
    ;;
  reset-x-cut)
    if [ "$passed" -eq 0 ] && grep -qE "^RESETX FAIL cycle [0-9]+ after release: .*${port#axil_} [xz]" "$log"; then
      echo "PASS  $check $level: the reset check failed on the cut $port (${seconds} s)"
    else
      echo "FAIL  $check $level: the reset check did not find the cut $port, log $log"
      exit 1
    fi
    ;;
esac
