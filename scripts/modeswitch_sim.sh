#!/bin/sh
# usage: modeswitch_sim.sh NETLIST(.v or .odb) WORK
set -e

if [ ! -f "$1" ]; then
  echo "mode switch: no netlist '$1'"
  exit 1
fi
netlist=$(realpath "$1")
work=$2
root=$(cd "$(dirname "$0")/.." && pwd)
stdcell_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"
cd "$work"
work=$(pwd)
rm -f run.log

# netlist from a database
case $netlist in
  *.odb)
    echo "read_db $netlist
write_verilog netlist.v" > write_netlist.tcl
    openroad -no_init -exit -threads 2 write_netlist.tcl > write_netlist.log 2>&1
    netlist=$work/netlist.v
    ;;
esac

# cells from Liberty, except the clock gates and latches of modeswitch_sim.v
yosys -q -p "read_liberty -ignore_miss_func $stdcell_lib
  delete sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlhq_1 sg13g2_dlhrq_1 sg13g2_dlhr_1 sg13g2_dllrq_1 sg13g2_dllr_1
  write_verilog -noattr cells.v" > cells.log 2>&1

macros=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['macros']))")
sram_models="$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for macro in $macros; do
  sram_models="$sram_models $srams/$macro.v"
done

verilator --binary --timing -j 2 --top-module bicm_tb --timescale 1ns/1ps -DFUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-PINMISSING -Wno-COMBDLY \
  -Wno-LATCH -Wno-TIMESCALEMOD -Wno-MODDUP -Wno-ZERODLY --x-initial unique --x-assign unique \
  --Mdir obj_dir -o modeswitch_sim \
  "$root/tb/bicm_framer.sv" "$root/tb/bicm_tb.sv" "$root/scripts/modeswitch_sim.v" cells.v $sram_models \
  "$netlist" > verilator.log 2>&1 || {
  tail -20 verilator.log
  echo "mode switch: build failed"
  exit 1
}

# The bench reads its cases from the project root. A random start fills
# the flops and SRAMs, as a netlist without reset values would power up.
period=$(python3 -c "import json; print(json.load(open('$root/design.json'))['clocks'][0]['period_ns'])")
cd "$root"
"$work/obj_dir/modeswitch_sim" +verilator+seed+1 +verilator+rand+reset+2 +test=rate_switch +period_ns=$period \
  > "$work/run.log" 2>&1 || true
cd "$work"

grep -E "case switch|shortest|BENCH" run.log || true
if grep -q "BENCH FAIL" run.log || ! grep -q "^BENCH PASS" run.log || ! grep -q "shortest fa_clk or fb_clk pulse" run.log; then
  tail -n 5 run.log
  echo "mode switch: FAIL on $netlist"
  exit 1
fi
echo "mode switch: PASS on $netlist"
