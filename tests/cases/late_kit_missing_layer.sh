#!/bin/bash
# ============================================================================
# late_kit_missing_layer.sh : kit copies that lack one layer's capacitance
# ============================================================================
# The late kit derivation must refuse both copies and name what is missing,
# because a layer left out would keep its installed capacitance. The first
# copy's setRC.tcl has no Metal3 line, the second copy's extraction rules have
# no Metal 4 UNDER table.
set -u
cd "$(dirname "$0")/../.."
work=${1:?usage: late_kit_missing_layer.sh FOLDER}
platform=$FLOW_HOME/platforms/ihp-sg13g2
status=0

# Platform of links to the installed files, with the named files replaced
link_platform() {
  rm -rf "$1"
  mkdir -p "$1"
  for entry in "$platform"/*; do
    ln -s "$entry" "$1/$(basename "$entry")"
  done
}

# Derivation that must fail with the given message
expect_refusal() {
  local case=$1 message=$2
  rm -rf "$work/$case/late_kit"
  ${PYTHON:-python3} flow/lib/late_kit.py --platform "$work/$case/platform" "$work/$case/late_kit" \
    > "$work/$case/late_kit.log" 2>&1
  local result=$?
  cat "$work/$case/late_kit.log"
  if [ $result -eq 0 ] || grep -q Traceback "$work/$case/late_kit.log" \
      || ! grep -q "^late_kit.py: .*$message" "$work/$case/late_kit.log"; then
    echo "FAIL $case: late_kit.py did not refuse with '$message'"
    status=1
  elif [ -e "$work/$case/late_kit" ]; then
    echo "FAIL $case: late_kit.py left $work/$case/late_kit behind"
    status=1
  else
    echo "PASS $case: late_kit.py refused with '$message'"
  fi
}

# setRC.tcl without Metal3
link_platform "$work/setrc/platform"
rm "$work/setrc/platform/setRC.tcl"
grep -v -- '-layer Metal3 ' "$platform/setRC.tcl" > "$work/setrc/platform/setRC.tcl"
expect_refusal setrc "no capacitance for Metal3"

# Rules without the Metal 4 UNDER table
link_platform "$work/rules/platform"
rm "$work/rules/platform/IHP_rcx_patterns.rules" "$work/rules/platform/rcx_patterns.rules"
awk '/^Metal 4 UNDER$/ { skip = 1 } /^Metal 4 DIAGUNDER$/ { skip = 0 } !skip' \
  "$platform/IHP_rcx_patterns.rules" > "$work/rules/platform/IHP_rcx_patterns.rules"
cp "$work/rules/platform/IHP_rcx_patterns.rules" "$work/rules/platform/rcx_patterns.rules"
if grep -q '^Metal 4 UNDER' "$work/rules/platform/IHP_rcx_patterns.rules"; then
  echo "FAIL rules: the Metal 4 UNDER table is still in the copy"
  status=1
fi
expect_refusal rules "no capacitance table for Metal 4 UNDER"

exit $status
