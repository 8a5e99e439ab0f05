#!/bin/bash
# ============================================================================
# check.sh : generate, compile and run one Murphi model
# ============================================================================
set -euo pipefail

name=$1
fault=${2:-0}
here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD:-$here/../build/model}
threads=${THREADS:-3}

# The pipeline model always has a clock edge to take, so deadlock is left to
# its liveness property.
case $name in
  erb_messages) deadlock=stuck ;;
  erb_append)   deadlock=off ;;
  *)            echo "check.sh: unknown model $name" >&2; exit 2 ;;
esac

mkdir -p "$build"
stem=$build/$name
if [ "$fault" != 0 ]; then
  stem=$build/${name}_fault$fault
fi

# Model copy with the fault switch set
sed "s/^\(  FAULT  *: \)FAULT_NONE;/\1$fault;/" "$here/$name.m" > "$stem.m"
if ! grep -q "^  FAULT  *: \(FAULT_NONE\|$fault\);" "$stem.m"; then
  echo "check.sh: no fault switch in $name.m" >&2
  exit 2
fi

# Verifier
rumur --quiet --threads "$threads" --deadlock-detection "$deadlock" \
  --output "$stem.c" "$stem.m"
cc -O2 -mcx16 -o "$stem" "$stem.c" -lpthread

# Run
start=$(date +%s)
status=0
"$stem" > "$stem.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$stem.log" | tail -n 1)
reason=$( (grep -m 1 -A 2 -E 'error trace for the error|property .* violated|not hit' "$stem.log" \
          | grep -v -E '^$|error trace for' | head -n 1 | sed 's/^[[:space:]]*//') || true)

# Report
label=$name
if [ "$fault" != 0 ]; then
  label="$name fault $fault"
fi
if [ "$fault" = 0 ]; then
  if [ "$status" = 0 ] && grep -q 'No error found' "$stem.log"; then
    printf '%-22s %10s states %5s s  pass\n' "$label" "${states:-?}" "$seconds"
  else
    printf '%-22s %10s states %5s s  FAIL  %s\n' "$label" "${states:-?}" "$seconds" "$reason"
    exit 1
  fi
else
  if [ "$status" != 0 ] && [ -n "$reason" ]; then
    printf '%-22s %10s states %5s s  caught  %s\n' "$label" "${states:-?}" "$seconds" "$reason"
  else
    printf '%-22s %10s states %5s s  MISSED\n' "$label" "${states:-?}" "$seconds"
    exit 1
  fi
fi
