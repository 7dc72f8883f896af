#!/bin/bash
set -uo pipefail

cannot_run() {
  echo "FAIL lef_compare_selftest: could not run: $*"
  exit 2
}

[ $# -eq 2 ] || cannot_run "usage: signoff/lef_compare_selftest.sh REFERENCE.lef SCRATCH_DIR"
reference=$1
scratch=$2
repo=$(cd "$(dirname "$0")/.." && pwd -P)
[ -r "$reference" ] || cannot_run "cannot read $reference"
case "$(realpath -m "$scratch")/" in
  "$repo"/*) cannot_run "$scratch is inside the repository" ;;
esac
mkdir -p "$scratch" || cannot_run "cannot make $scratch"

# MOVED COPY
# The first pin moves 0.216 um along its edge, in y when it touches the west or
# east side of the SIZE box and in x otherwise.
moved=$scratch/$(basename "$reference" .lef)_moved.lef
pin=$(awk -v CONVFMT=%.4f -v OFMT=%.4f -v out="$moved" '
  $1 == "MACRO" { in_macro = 1 }
  $1 == "SIZE" && width == "" { width = $2 }
  in_macro && $1 == "PIN" && pin == "" { pin = $2 }
  pin != "" && $1 == "END" && $2 == pin { done = 1 }
  pin != "" && !done && $1 == "RECT" {
    if ($2 == 0 || $4 == width) { $3 += 0.216; $5 += 0.216 } else { $2 += 0.216; $4 += 0.216 }
    shifted++
  }
  { print > out }
  END { if (shifted) print pin }' "$reference") || cannot_run "cannot write $moved"
[ -n "$pin" ] || cannot_run "the first pin in $reference has no RECT shapes"

# COMPARISON
output=$("$repo/signoff/lef_compare.py" "$reference" "$moved")
status=$?
echo "$output"
if [ $status -eq 1 ] && grep -qF "pin $pin" <<< "$output"; then
  echo "lef_compare_selftest: PASS (the moved pin $pin was caught)"
  exit 0
fi
[ $status -le 1 ] || cannot_run "lef_compare.py ended with status $status"
echo "FAIL lef_compare_selftest: the moved pin $pin was not caught"
exit 1
