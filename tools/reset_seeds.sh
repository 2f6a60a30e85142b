#!/usr/bin/env bash
# Reset phase from random start states

set -uo pipefail

source_dir=${1:?source copy}
out_dir=${2:?output folder}
seeds=$(seq 1 16)
design=$source_dir/design.json
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models=tests/models/kit_cells.sv
start=$SECONDS

# check the inputs
for file in "$design" "$cell_models" "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  if [ ! -f "$file" ]; then
    echo "reset_seeds: FAIL: missing input $file"
    exit 1
  fi
done
rm -rf "$out_dir/obj" "$out_dir"/seed_*
mkdir -p "$out_dir"

# list the models, the RTL and the bench of the copy
python3 - "$design" "$sram_models" "$cell_models" "$out_dir" <<'EOF' || exit 1
import json
import os
import sys

design_file, sram_models, cell_models, out_dir = sys.argv[1:]
design = json.load(open(design_file))
sources = [cell_models, f"{sram_models}/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
sources += [f"{sram_models}/{macro}.v" for macro in design.get("macros", [])]
sources += design["files"] + design["bench"]["files"]
missing = [path for path in sources if not os.path.isfile(path)]
for path in missing:
    print(f"reset_seeds: FAIL: missing input {path}")
if missing:
    sys.exit(1)
include_dirs = design.get("inc", []) + design["bench"].get("inc", [])
include_dirs += sorted({os.path.dirname(path) for path in design["files"] + design["bench"]["files"]})
with open(f"{out_dir}/files.f", "w") as listing:
    for folder in include_dirs:
        listing.write(f"-I{folder}\n")
    listing.write("\n".join(sources) + "\n")
with open(f"{out_dir}/bench.txt", "w") as bench:
    bench.write(f"{design['bench']['top']} {design['clocks'][0]['period_ns']}\n")
EOF
read -r top period_ns < "$out_dir/bench.txt"

# build the bench once, on four threads
echo "reset_seeds: building $top from $source_dir"
poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --x-initial unique --x-assign unique --build-jobs 4 \
  --Mdir "$out_dir/obj" --top-module "$top" -o bench -f "$out_dir/files.f" > "$out_dir/build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$out_dir/obj/bench" ]; then
  tail -20 "$out_dir/build.log"
  echo "reset_seeds: FAIL: the bench did not build (exit $status)"
  exit 1
fi

# run one seed and judge its log
run_seed() {
  local seed=$1
  local log=$out_dir/seed_$seed.log
  local begin=$SECONDS
  local status error last
  timeout 300 "$out_dir/obj/bench" +test=reset_phase +verilator+rand+reset+2 +verilator+seed+$seed \
    +period_ns=$period_ns > "$log" 2>&1
  status=$?
  error=$(grep -m1 -E '%Error|ERROR|BENCH FAIL|Assertion failed' "$log")
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ -z "$error" ] && [ "$last" = "BENCH PASS" ]; then
    touch "$out_dir/seed_$seed.pass"
    echo "reset_seeds: seed $seed pass ($((SECONDS - begin)) s)"
  elif [ -n "$error" ]; then
    echo "reset_seeds: seed $seed FAIL (exit $status): $error"
  else
    echo "reset_seeds: seed $seed FAIL (exit $status) without BENCH PASS, last line: ${last:-none}"
  fi
}

# Run the seeds, four at a time. The simulator draws its start state otherwise than Verilator, so
# seed N here is not the start state of seed N in the sign-off's bench.
echo "reset_seeds: +test=reset_phase +verilator+rand+reset+2, seeds $(echo $seeds | tr ' ' ',')"
for seed in $seeds; do
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
    wait -n
  done
  run_seed "$seed" &
done
wait

# Count a seed only by its pass file. A crash or a lost run leaves none.
failed=()
for seed in $seeds; do
  if [ ! -f "$out_dir/seed_$seed.pass" ]; then
    failed+=("$seed")
  fi
done
elapsed=$((SECONDS - start))
if [ ${#failed[@]} -ne 0 ]; then
  echo "reset_seeds: FAIL: seeds ${failed[*]} failed, logs in $out_dir ($elapsed s)"
  exit 1
fi
echo "reset_seeds: PASS: $(echo $seeds | wc -w) seeds ($elapsed s)"
