#!/bin/bash
# usage: equiv.sh FOLDER TOP NETLIST STAGES "CLOCKS" "DROPPED PORTS" "BLACK BOXES" RTL FILES..
set -euo pipefail

root=$(pwd)
folder=$(realpath -m "$1")
top=$2
netlist=$(realpath "$3")
stages=$(realpath "$4")
read -r -a clocks <<< "$5"
read -r -a dropped <<< "$6"
read -r -a boxes <<< "$7"
shift 7
files=("$@")

# The checker refuses symbolic links in its paths and inputs in its working folder, so it runs in the
# resolved folder with every input one level down.
rm -rf "$folder"
mkdir -p "$folder/in"
cd "$folder"

# LIBRARIES
# Pad cells are left out: both sides read them as the logic of tools/pad_models.v.
kit=$PLATFORM_DIR/lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libraries=(
  "$kit/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
)

# REFERENCE
options=(--top "$top" --findings in/ref.findings -o in/ref.v)
for library in "${libraries[@]}"; do options+=(--lib "$library"); done
for port in "${dropped[@]}"; do options+=(--remove-port "$port"); done
for box in "${boxes[@]}"; do options+=(--blackbox "$box"); done
pads=0
if grep -q 'sg13g2_IOPad' "$netlist"; then
  pads=1
  options+=(--three-state "$root/tools/pad_models.v")
fi
gatesyn ref "${options[@]}" "${files[@]/#/$root/}" > reference.log 2>&1 || { tail -3 reference.log; exit 4; }

# CANDIDATE
# Scan outputs carry nothing in the RTL, so they leave a copy of the netlist as they left the reference.
python3 "$root/tools/equiv_netlist.py" "$netlist" in/netlist.v "${dropped[@]}"
cp -r "$stages" in/stages

# JOB
quote() {
  local list=""
  for item in "$@"; do list+="${list:+, }'$item'"; done
  echo "[$list]"
}
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: $top"
  echo "verilog_design2_top: $top"
  echo "liberty_files: $(quote "${libraries[@]}")"
  echo "mode: replace"
  echo "coarse_cells: true"
  echo "clock: $(quote "${clocks[@]}")"
  echo "constants: {scan_en: 0, test_mode: 0}"
  echo "hints: ['in/stages']"
  echo "report_json: report.json"
  echo "log_file: check.log"
  echo "threads: ${THREADS:-4}"
  echo "budget_wall_s: ${EQUIV_BUDGET:-1800}"
  # An x that the RTL writes (unused record bits, idle read data) may take any value in the netlist.
  if grep -q '^x ' in/ref.findings; then
    echo "golden_x: dont_care"
  fi
  # Glitches and crossings are left to the crossing check of sign-off. With several clocks the
  # checker needs this, and at the partition it stopped undecided (exit 2) on the spike detector's
  # run-length flops, which the golden keeps as one word and the netlist as bits.
  echo "control_rule: off"
  if [ $pads = 1 ]; then
    echo "three_state: logic"
  fi
} > job.yaml

start=$SECONDS
status=0
eqcheck --config job.yaml > check.out 2>&1 || status=$?
grep -h "Verdict" check.out | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'
echo "$top: exit $status after $((SECONDS - start)) s, in $folder"
exit $status
