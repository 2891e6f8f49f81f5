#!/bin/bash
# usage: eco_diff.sh FOLDER TOP NEW_NETLIST BASE_NETLIST "CLOCKS" "BLACK BOXES" RTL FILES..
# Proves the new synthesis equal to the base's routed netlist register by register, once the ECO's
# registers are cut from both: their D pins and the registers that only one side has become inputs.
# A pass shows that the list of ECO registers is complete.
set -euo pipefail

root=$(pwd)
folder=$(realpath -m "$1")
top=$2
new=$(realpath "$3")
base=$(realpath "$4")
read -r -a clocks <<< "$5"
read -r -a boxes <<< "$6"
shift 6
files=("$@")

rm -rf "$folder"
mkdir -p "$folder/in"
cd "$folder"

kit=$PLATFORM_DIR/lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libraries=(
  "$kit/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
)

# BLACK BOXES
# The reference run only supplies the boxes' port lists.
options=(--top "$top" --findings in/ref.findings -o in/ref.v --three-state "$root/tools/pad_models.v")
for library in "${libraries[@]}"; do options+=(--lib "$library"); done
for box in "${boxes[@]}"; do options+=(--blackbox "$box"); done
gatesyn ref "${options[@]}" "${files[@]/#/$root/}" > reference.log 2>&1 || { tail -3 reference.log; exit 4; }

# NETLISTS
python3 "$root/tools/equiv_netlist.py" "$new" in/new.v
python3 "$root/tools/equiv_netlist.py" "$base" in/base.v

quote() {
  local list=""
  for item in "$@"; do list+="${list:+, }'$item'"; done
  echo "[$list]"
}
{
  echo "input_paths:"
  echo "  - ['in/new.v', 'in/ref.v.boxes']"
  echo "  - ['in/base.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: $top"
  echo "verilog_design2_top: $top"
  echo "liberty_files: $(quote "${libraries[@]}")"
  echo "registers: paired"
  echo "coarse_cells: true"
  echo "clock: $(quote "${clocks[@]}")"
  echo "constants: {scan_en: 0, test_mode: 0}"
  echo "report_json: report.json"
  echo "log_file: check.log"
  echo "threads: ${THREADS:-4}"
  echo "budget_wall_s: ${EQUIV_BUDGET:-1800}"
  echo "control_rule: off"
  echo "three_state: logic"
} > job.yaml

status=0
eqcheck --config job.yaml > check.out 2>&1 || status=$?
grep -h "Verdict" check.out | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' || true
echo "$top: exit $status"
exit $status
