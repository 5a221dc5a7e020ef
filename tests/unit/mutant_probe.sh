#!/usr/bin/env bash
# Mutants that the unit tests must catch, each tried on its own copy of the RTL
set -euo pipefail

# One line per mutant: number, RTL file, make target, original text, mutated text.
# Further tables with lines of the same form can be given as arguments instead.
builtin_table() {
  mutant 7 rtl/read_table.sv unit-read-table "(start_target[i] ? left_h[i] : 7'd0)" "(start_target[i] ? left_h[i ^ 8] : 7'd0)"
  mutant 103 rtl/dispatch.sv unit-dispatch-cut "cut_wait <= 2'd2;" "cut_wait <= 2'd3;"
  mutant 110 rtl/dn_cdc.sv unit-dn-cdc "(~wr_req & ~rd_ack_l & (rd_gray_l == '0))" "(~wr_req & (rd_gray_l == '0))"
  mutant 111 rtl/np_tracker.sv unit-np-tracker-event-busy "check_valid_q | event_valid_q | |owed_vec" "check_valid_q | |owed_vec"
}

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:?BUILD must name the build folder}
probe=$build/mutant_probe

numbers=()
files=()
targets=()
originals=()
mutated=()

mutant() {
  if [ $# -ne 5 ]; then
    echo "mutant-probe: a table line needs five fields, got $#: $*"
    exit 1
  fi
  numbers+=("$1")
  files+=("$2")
  targets+=("$3")
  originals+=("$4")
  mutated+=("$5")
}

if [ $# -gt 0 ]; then
  for table in "$@"; do
    test -f "$table" || { echo "mutant-probe: no table $table"; exit 1; }
    # shellcheck source=/dev/null
    source "$table"
  done
else
  builtin_table
fi
if [ ${#numbers[@]} -eq 0 ]; then
  echo "mutant-probe: the table is empty"
  exit 1
fi

rm -rf "$probe"
mkdir -p "$probe"
failed=0

# Run one target on an RTL copy; the bench itself must report a failure for a mutant to
# count as caught, so a copy that does not build is not taken as caught
run_target() {
  local target=$1 folder=$2
  make --no-print-directory -C "$root" "$target" BUILD="$folder" UNIT_RTL="$folder/rtl" \
    > "$folder/run.log" 2>&1
}

# Clean copy, once for each target
declare -A clean_done=()
for i in "${!numbers[@]}"; do
  target=${targets[$i]}
  if [ -n "${clean_done[$target]:-}" ]; then
    continue
  fi
  clean_done[$target]=1
  folder=$probe/clean_$target
  mkdir -p "$folder"
  cp -r "$root/rtl" "$folder/rtl"
  if run_target "$target" "$folder"; then
    echo "mutant-probe: clean RTL passes $target"
  else
    echo "mutant-probe: clean RTL FAILS $target (log $folder/run.log)"
    failed=1
  fi
done

# Each mutant on its own copy
for i in "${!numbers[@]}"; do
  number=${numbers[$i]}
  file=${files[$i]}
  target=${targets[$i]}
  folder=$probe/$number
  mkdir -p "$folder"
  cp -r "$root/rtl" "$folder/rtl"

  case $file in
    rtl/*) ;;
    *)
      echo "mutant-probe: #$number names $file, which is not under rtl/"
      failed=1
      continue
      ;;
  esac

  if ! python3 - "$folder/$file" "${originals[$i]}" "${mutated[$i]}" <<'EOF'
import sys

path, original, changed = sys.argv[1:4]
try:
    text = open(path).read()
except OSError as error:
    print(f"mutant-probe: cannot read {path}: {error}")
    sys.exit(1)
count = text.count(original)
if count != 1:
    print(f"mutant-probe: original text found {count} times in {path}: {original}")
    sys.exit(1)
open(path, "w").write(text.replace(original, changed))
EOF
  then
    echo "mutant-probe: #$number NOT applied"
    failed=1
    continue
  fi

  if run_target "$target" "$folder"; then
    echo "mutant-probe: #$number NOT caught (log $folder/run.log)"
    failed=1
  elif grep -q '^FAIL' "$folder/run.log"; then
    echo "mutant-probe: #$number caught"
  else
    echo "mutant-probe: #$number NOT caught, the run failed before its checks (log $folder/run.log)"
    failed=1
  fi
done

exit $failed
