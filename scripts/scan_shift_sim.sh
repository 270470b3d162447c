#!/bin/sh
# usage: scan_shift_sim.sh NETLIST(.v or .odb) WORK [CHAIN_LIST]
set -e

if [ ! -f "$1" ]; then
  echo "scan shift: no netlist '$1'"
  exit 1
fi
netlist=$(realpath "$1")
work=$2
chains=${3:-$(dirname "$netlist")/bicm_scan_chains.txt}
here=$(cd "$(dirname "$0")" && pwd)
stdcell_lib=${STDCELL_LIB:-$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib}
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib

for file in "$chains" "$stdcell_lib"; do
  if [ ! -f "$file" ]; then
    echo "scan shift: missing $file"
    exit 1
  fi
done
chains=$(realpath "$chains")
mkdir -p "$work"
cd "$work"
work=$(pwd)

# netlist from a database
case $netlist in
  *.odb)
    cat > write_netlist.tcl <<EOF
read_db $netlist
write_verilog netlist.v
EOF
    openroad -no_init -exit -threads 2 write_netlist.tcl > write_netlist.log 2>&1
    netlist=$work/netlist.v
    ;;
esac

# Cell models come from Liberty. The clock gates and the lockup latch are
# taken from the testbench, and the SRAMs stay empty because shift never
# reaches them.
srams=""
for lib in "$sram_dir"/*_slow_1p08V_125C.lib; do
  srams="$srams read_liberty -lib $lib;"
done
yosys -q -p "read_liberty -ignore_miss_func $stdcell_lib; $srams
  delete sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dllrq_1;
  write_verilog -noattr cells.v; write_verilog -noattr -blackboxes srams.v" > cells.log 2>&1

# chain lengths in flops, within one of each other
lengths=$(awk -F'\t' '$3 == "flop" { count[$1]++ } END { for (chain = 0; chain < 8; chain++) printf " +length%d=%d", chain, count[chain] }' "$chains")
echo "scan shift: chain lengths$lengths"
echo "$lengths" | tr ' ' '\n' | awk -F= 'NF == 2 { if (first == "" || $2 < low) low = $2; if (first == "" || $2 > high) high = $2; first = 1 }
  END { if (high - low > 1) { print "scan shift: FAIL chain lengths differ by " high - low; exit 1 } }' || failed=1

# Every scan flop of the netlist must be in the chain file, except spare
# flops whose clock pin is on a tie cell. Names are compared without the
# escapes, which differ between the database and Verilog.
awk -F'\t' 'FNR == NR { if ($3 == "flop") { name = $4; gsub(/\\/, "", name); listed[name] = 1; count++ } next }
  { statement = statement " " $0 }
  /;[ \t]*$/ {
    split(statement, words, " ")
    cell = words[1]
    name = words[2]
    gsub(/\\/, "", name)
    if (cell ~ /^sg13g2_tie(lo|hi)$/ && match(statement, /\.L_(LO|HI)\([^)]*\)/)) {
      tie[substr(statement, RSTART + 6, RLENGTH - 7)] = 1
    } else if (cell ~ /^sg13g2_sdfrbpq/ && match(statement, /\.CLK\([^)]*\)/)) {
      clock[name] = substr(statement, RSTART + 5, RLENGTH - 6)
    }
    statement = ""
  }
  END {
    for (name in clock) {
      if (clock[name] in tie || clock[name] ~ /^1.b[01]$/) {
        spares++
        if (name in listed) { print "scan shift: FAIL tied spare flop " name " is in the chain file"; failed++ }
      } else {
        flops++
        if (!(name in listed)) { if (missing++ < 5) print "scan shift: FAIL scan flop " name " is in no chain"; failed++ }
        seen[name] = 1
      }
    }
    for (name in listed) {
      if (!(name in seen)) { print "scan shift: FAIL " name " of the chain file is no scan flop of the netlist"; failed++ }
    }
    printf "scan shift: %d scan flops in the netlist, %d tied spare flops left out, %d flops in the chain file\n", flops, spares, count
    exit (failed > 0)
  }' "$chains" "$netlist" || failed=1

verilator --binary --timing -j 2 --top-module scan_shift_sim -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-PINMISSING -Wno-COMBDLY -Wno-LATCH \
  --Mdir obj_dir -o scan_shift_sim \
  "$here/scan_shift_sim.sv" cells.v srams.v "$netlist" > verilator.log 2>&1 || {
  tail -20 verilator.log
  echo "scan shift: build failed"
  exit 1
}

./obj_dir/scan_shift_sim $lengths > run.log 2>&1 || true
cat run.log
grep -q "^scan shift: 8 chains, [0-9]* flops, 0 mismatches" run.log && [ -z "${failed:-}" ]
