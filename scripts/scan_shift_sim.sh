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

# chain lengths in flops
lengths=$(awk -F'\t' '$3 == "flop" { count[$1]++ } END { for (chain = 0; chain < 8; chain++) printf " +length%d=%d", chain, count[chain] }' "$chains")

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
grep -q "^scan shift: 8 chains, [0-9]* flops, 0 mismatches" run.log
