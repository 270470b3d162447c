#!/bin/sh
# usage: fourstate_sim.sh WORK [NETLIST(.v or .odb)]
set -e

work=$1
netlist=$2
root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram

if [ -n "$netlist" ] && [ ! -f "$netlist" ]; then
  echo "fourstate: no netlist '$netlist'"
  exit 1
fi
[ -n "$netlist" ] && netlist=$(realpath "$netlist")
rtl_dir=$(realpath "$rtl_dir")
mkdir -p "$work"
cd "$work"
rm -f design.v sim.vvp run.log

macros=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['macros']))")
sram_models="$srams/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
sram_libs=""
for macro in $macros; do
  sram_models="$sram_models $srams/verilog/$macro.v"
  sram_libs="$sram_libs read_liberty -lib $srams/lib/${macro}_typ_1p20V_25C.lib;"
done

# design under test
case $netlist in
  "")
    # Icarus cannot read the RTL's array parameters, so Yosys elaborates the
    # RTL and writes it as plain Verilog. Only proc and bwmuxmap run, so every
    # flop keeps its reset as written and the kit cells and SRAMs stay instances.
    files=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))" |
            sed "s#rtl/#$rtl_dir/#g")
    yosys -q -l yosys.log -p "read_liberty -lib $cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib; $sram_libs
      read_slang --top bicm $files; hierarchy -top bicm; proc; bwmuxmap; opt_clean; write_verilog -noattr design.v" \
      > /dev/null 2>&1 || { tail -20 yosys.log; echo "fourstate: RTL not read"; exit 1; }
    echo "fourstate: RTL from $rtl_dir"
    ;;
  *.odb)
    echo "read_db $netlist
write_verilog design.v" > write_netlist.tcl
    openroad -no_init -exit -threads 2 write_netlist.tcl > write_netlist.log 2>&1
    echo "fourstate: netlist from $netlist"
    ;;
  *)
    ln -sf "$netlist" design.v
    echo "fourstate: netlist $netlist"
    ;;
esac

iverilog -g2012 -DFUNCTIONAL -s fourstate_sim -o sim.vvp "$root/scripts/fourstate_sim.v" design.v \
  "$cells/verilog/sg13g2_stdcell.v" "$cells/verilog/sg13g2_udp.v" $sram_models > iverilog.log 2>&1 || {
  grep -v "sorry: ifnone" iverilog.log | tail -20
  echo "fourstate: build failed"
  exit 1
}

vvp -n sim.vvp > run.log 2>&1 || true
cat run.log
grep -q "^fourstate: PASS" run.log
