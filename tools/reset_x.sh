#!/usr/bin/env bash
# Reset X simulation of a netlist

set -uo pipefail

netlist=${1:?netlist}
out_dir=${2:?output folder}
bench=${3:-tests/reset_x/reset_x_tb.sv}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
macros="RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist"

# check the inputs
for file in "$netlist" "$bench" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_io/verilog/sg13g2_io.v"; do
  if [ ! -f "$file" ]; then
    echo "reset_x: FAIL: missing input $file"
    exit 1
  fi
done

# list the kit models, the netlist and the bench
mkdir -p "$out_dir"
{
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "-v $kit/sg13g2_io/verilog/sg13g2_io.v"
  echo "-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  for macro in $macros; do
    echo "-v $kit/sg13g2_sram/verilog/$macro.v"
  done
  echo "$netlist"
  echo "$bench"
} > "$out_dir/files.f"

# simulate in four states without timing
echo "reset_x: simulating $netlist"
poppy sim -f "$out_dir/files.f" --top reset_x_tb -nospecify --threads 4 > "$out_dir/sim.log" 2>&1
status=$?
grep "reset_x:" "$out_dir/sim.log"
if [ $status -ne 0 ]; then
  tail -20 "$out_dir/sim.log"
  echo "reset_x: FAIL: the simulator exited with $status"
  exit 1
fi
if ! grep -q "reset_x: PASS" "$out_dir/sim.log"; then
  tail -20 "$out_dir/sim.log"
  echo "reset_x: FAIL: the bench printed no verdict"
  exit 1
fi
