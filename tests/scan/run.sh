#!/bin/sh
# Scan shift through every chain of the placed netlist
set -u
cd "$(dirname "$0")/../.."

netlist=${SCAN_NETLIST:-build/flow/4_place.v}
chains=${CHAIN_LIST:-build/flow/reports/scan_chains.txt}
out=${OUT_DIR:-build/tb/scan}
cells=/opt/orfs/flow/platforms/asap7/verilog/stdcell
passed=0
failed=0

check() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "check $2: pass"
  else
    failed=$((failed + 1))
    echo "check $2: FAIL"
  fi
}

give_up() {
  echo "$1"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
}

for file in "$netlist" "$chains" $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v; do
  [ -f "$file" ] || give_up "missing $file"
done
rm -rf "$out"
mkdir -p "$out/cells"

# take copies, so that a flow run in the meantime changes nothing here
cp "$netlist" "$out/netlist.v"
cp "$chains" "$out/chains.txt"
echo "netlist $netlist ($(grep -c 'SDFHx[0-9]*_ASAP7' "$out/netlist.v") scan flops), chain list $chains"

# The kit models name only RVT cells. Renamed copies serve for LVT and SLVT,
# since the flavors behave alike.
for model in $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_OA_RVT_TT_201020.v \
    $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $cells/empty.v \
    tests/scan/sequential_cells.v; do
  name=$(basename "$model" .v)
  cp "$model" "$out/cells/${name}_R.v"
  for flavor in L SL; do
    sed "s/_ASAP7_75t_R\\b/_ASAP7_75t_$flavor/g" "$model" > "$out/cells/${name}_$flavor.v"
  done
done

# skip the sequential UDP tables in the kit files by setting their guards
guards=$(grep -ho '_udp_def_[a-z0-9_]*' $cells/*.v | sort -u | sed 's/^/-D/')

echo "building the netlist with Verilator"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module scan_tb \
    -Mdir "$out/verilator" -o scan_tb $guards "$out"/cells/*.v tb/models/fake*.sv "$out/netlist.v" \
    tests/scan/scan_tb.sv > "$out/build.log" 2>&1; then
  grep -m 10 '%Error' "$out/build.log"
  give_up "the netlist did not build, see $out/build.log"
fi

# shift well past the longest chain
longest=$(awk 'NR > 1 && $3 > m { m = $3 } END { print m + 0 }' "$out/chains.txt")
cycles=$((longest + 256))
"$out/verilator/scan_tb" +cycles=$cycles +verilator+rand+reset+2 +verilator+seed+7 2>&1 | tee "$out/sim.log" |
  grep --line-buffered '^ \|^shifting'
grep -q '^SCAN DONE' "$out/sim.log" || give_up "the simulation did not finish, see $out/sim.log"

# compare each chain's length with the list, and expect an odd one to invert
listed=$(awk 'NR > 1' "$out/chains.txt" | wc -l)
[ "$listed" -eq 24 ]
check $? "the chain list names $listed chains (24)"
for chain in $(seq 0 23); do
  expected=$(awk -v c=$chain 'NR > 1 && $1 == c { print $3 }' "$out/chains.txt")
  domain=$(awk -v c=$chain 'NR > 1 && $1 == c { print $2 }' "$out/chains.txt")
  measured=$(awk -v c=$chain '$1 == "chain" && $2 == c { print $4 }' "$out/sim.log")
  polarity=$(awk -v c=$chain '$1 == "chain" && $2 == c { print $5 }' "$out/sim.log")
  if [ $((${expected:-0} % 2)) -eq 1 ]; then want=inverted; else want=direct; fi
  [ -n "$expected" ] && [ "$measured" = "$expected" ] && [ "$polarity" = "$want" ]
  status=$?
  if [ "${measured:-none}" = none ]; then
    check $status "chain $chain ($domain): the pattern never came out, listed ${expected:-nothing}"
  else
    check $status "chain $chain ($domain): pattern out after $measured shifts, $polarity, listed ${expected:-nothing}"
  fi
done

total=$(awk 'NR > 1 { s += $3 } END { print s + 0 }' "$out/chains.txt")
flops=$(grep -c 'SDFHx[0-9]*_ASAP7' "$out/netlist.v")
[ "$total" -eq "$flops" ]
check $? "the chains hold $total flops, the netlist $flops scan flops"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
