#!/usr/bin/env bash
# Each step runs whatever the others gave; the summary line counts them and the exit code follows it.
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}
threads=${THREADS:-8}
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

step model python3 model/check_model.py
step function signoff run signoff/rsc.toml --only lock,design,bench,mutants,coverage -j "$threads" --out "$build/signoff/ci-rsc"

# patched copies of the sources
# The designs of rsc_metal and rsc_compact name their patched sources under build/rsc_metal/source,
# so their steps fail when the build folder is elsewhere rather than judge a stale copy.
in_build() {
  [ "$(realpath -m "$build")" = "$(realpath -m build)" ] || { echo "the patched levels read build/, not $build"; return 1; }
  "$@"
}
step metal-source in_build make metal-source BUILD="$build"

step place make place THREADS="$threads"
step floorplan make check-floorplan SCAN=1 THREADS="$threads"
step equivalence make equivalence-placed THREADS="$threads"
step placed-def make placed-def THREADS="$threads"
step early-rsc signoff run signoff/rsc.toml --early "$build/rsc/placed/rsc.def" -j "$threads" --out "$build/signoff/ci-rsc-early"

# release 1.6: its lock, design and bench on the patched sources, and its early sign-off on its
# placement with the block's floorplan
step function-rsc_metal in_build signoff run signoff/rsc_metal.toml --only lock,design,bench -D build="$build" \
  -j "$threads" --out "$build/signoff/ci-rsc_metal"
step metal-placed-def in_build make metal-placed-def BUILD="$build" THREADS="$threads"
step early-rsc_metal in_build signoff run signoff/rsc_metal.toml --early "$build/rsc_metal/placed/rsc.def" -D build="$build" \
  -j "$threads" --out "$build/signoff/ci-rsc_metal-early"

# compact derivative: its lock, design and bench on the patched sources, its floorplan through
# global placement, held to the floorplan check and the slot, and its early sign-off; routing and
# sign-off take longer than CI allows
step function-rsc_compact in_build signoff run signoff/rsc_compact.toml --only lock,design,bench -D build="$build" \
  -j "$threads" --out "$build/signoff/ci-rsc_compact"
step compact-floorplan in_build make compact-check-floorplan SCAN=1 BUILD="$build" THREADS="$threads"
step compact-slot in_build make compact-check-slot compact-check-slot-bad BUILD="$build" THREADS="$threads"
step early-rsc_compact in_build signoff run signoff/rsc_compact.toml --early "$build/rsc_compact/placed/rsc.def" \
  -D build="$build" -j "$threads" --out "$build/signoff/ci-rsc_compact-early"

step reference make reference-netlist THREADS="$threads"
step early-rsc_ihp signoff run signoff/rsc_ihp.toml --early "$build/rsc_ihp/reference/rsc.v" -D build="$build" -j "$threads" --out "$build/signoff/ci-rsc_ihp-early"

[ -z "$failures" ] || echo "failed:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
