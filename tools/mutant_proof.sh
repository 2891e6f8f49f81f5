#!/bin/bash
# usage: mutant_proof.sh FOLDER PATCH TOP SDC "CLOCKS" "DROPPED PORTS" "BLACK BOXES" RTL FILES..
set -euo pipefail

root=$(pwd)
folder=$(realpath -m "$1")
patch_file=$(realpath "$2")
top=$3
sdc=$(realpath "$4")
clocks=$5
dropped=$6
boxes=$7
shift 7
files=("$@")

# MUTATED COPY
# The patch goes to a copy of the RTL, never to rtl/, and must change it.
rm -rf "$folder"
mkdir -p "$folder/design"
cp -r rtl "$folder/design/"
patch --quiet --forward -p1 -d "$folder/design" < "$patch_file"
if diff -rq rtl "$folder/design/rtl" > /dev/null; then
  echo "$patch_file leaves the RTL unchanged"
  exit 6
fi

# SYNTHESIS
# The same script and settings as the layout's netlists, run in the copy so that its files are read.
words=()
for box in $boxes; do words+=("blackbox=$box"); done
start=$SECONDS
(cd "$folder/design" && PLATFORM_DIR=$PLATFORM_DIR THREADS=${THREADS:-4} gatesyn --run-record "$folder/synth.record" \
  "$root/tools/synth.tcl" "$top" "$folder/synth" "$sdc" "${files[@]}" "${words[@]}") > "$folder/synth.log" 2>&1 ||
  { tail -20 "$folder/synth.log"; echo "synthesis of the mutated copy failed"; exit 6; }
sed -i -E 's/^(  [A-Za-z_][A-Za-z0-9_]*) \#\(.*\) (\\\S+ +\()$/\1 \2/' "$folder/synth/synth.v"
echo "$top: mutated copy synthesized in $((SECONDS - start)) s"

# EQUIVALENCE
# The unmutated RTL is the golden, under the constants of the project's own runs (scan_en and
# test_mode held at 0).
status=0
"$root/tools/equiv.sh" "$folder/equiv" "$top" "$folder/synth/synth.v" "$folder/synth/stages" "$clocks" "$dropped" \
  "$boxes" "${files[@]}" || status=$?
exit $status
