#!/usr/bin/env bash
# Equivalence of a netlist and the RTL
set -u -o pipefail

# With EQUIV_GOLDEN_NETLIST set, the netlist is compared with that netlist,
# register by register, in place of the RTL.
golden=${EQUIV_GOLDEN_NETLIST:-}
if [ $# -lt 2 ] || { [ -z "$golden" ] && [ $# -lt 3 ]; }; then
  echo "equiv: usage: $0 WORK_DIR NETLIST RTL_FILE..." >&2
  echo "equiv:    or: EQUIV_GOLDEN_NETLIST=GOLDEN $0 WORK_DIR NETLIST" >&2
  exit 2
fi
required="EQUIV_TOP EQUIV_CLOCKS EQUIV_LIBS EQUIV_THREADS EQUIV_BUDGET_S"
[ -z "$golden" ] && required="$required EQUIV_HINTS"
for name in $required; do
  if [ -z "${!name:-}" ]; then
    echo "equiv: $name is not set" >&2
    exit 2
  fi
done

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real work folder with its inputs one level below.
work=$(realpath -m "$1")
if [ -z "$work" ] || [ "$work" = / ]; then
  echo "equiv: no work folder" >&2
  exit 2
fi
netlist=$2
shift 2
for file in "$netlist" $golden "$@" $EQUIV_LIBS; do
  if [ ! -r "$file" ]; then
    echo "equiv: cannot read $file" >&2
    exit 2
  fi
done
if [ -z "$golden" ] && [ ! -d "$EQUIV_HINTS" ]; then
  echo "equiv: no synthesis stages in $EQUIV_HINTS" >&2
  exit 2
fi
rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/in/netlist.v"

# Copy the golden netlist, or write the reference from the RTL without the
# scan outputs
lib_options=()
for lib in $EQUIV_LIBS; do
  lib_options+=(--lib "$lib")
done
remove_options=()
for port in ${EQUIV_REMOVE_PORTS:-}; do
  remove_options+=(--remove-port "$port")
done
if [ -n "$golden" ]; then
  cp "$golden" "$work/in/golden.v"
else
  cp -r "$EQUIV_HINTS" "$work/in/stages"
  echo "equiv: writing the reference from $# RTL files"
  if ! gatesyn ref --top "$EQUIV_TOP" "${lib_options[@]}" "${remove_options[@]}" \
       -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@" > "$work/ref.log" 2>&1; then
    tail -n 20 "$work/ref.log"
    echo "equiv: the reference could not be written, log in $work/ref.log" >&2
    exit 2
  fi
fi

# Write the job
quoted() {
  local list=""
  for item in "$@"; do
    list="$list${list:+, }'$item'"
  done
  echo "[$list]"
}
constants=""
for pair in ${EQUIV_HOLD:-}; do
  constants="$constants${constants:+, }${pair%%=*}: ${pair#*=}"
done
resets=""
for pair in ${EQUIV_RESET:-}; do
  resets="$resets${resets:+, }${pair%%=*}: ${pair#*=}"
done
{
  echo "input_paths:"
  if [ -n "$golden" ]; then
    echo "  - ['in/golden.v']"
    echo "  - ['in/netlist.v']"
  else
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
  fi
  echo "verilog_design1_top: '$EQUIV_TOP'"
  echo "verilog_design2_top: '$EQUIV_TOP'"
  echo "liberty_files: $(quoted $EQUIV_LIBS)"
  if [ -n "$golden" ]; then
    # The clock gate stage splits each gate into regional copies with the
    # gate's clock, enable and test enable. Their latches are separate states
    # that are taken to power up alike.
    echo "registers: paired"
    echo "cloned_gates: allow"
  else
    echo "mode: ${EQUIV_MODE:-replace}"
    if [ -n "$resets" ]; then
      echo "reset: {$resets}"
      echo "reset_cycles: ${EQUIV_RESET_CYCLES:-1}"
    fi
    echo "golden_x: free"
    echo "coarse_cells: true"
  fi
  echo "clock: $(quoted $EQUIV_CLOCKS)"
  [ -n "$constants" ] && echo "constants: {$constants}"
  # Two clocks, so the guard against pulses on clocks and resets is off
  echo "control_rule: off"
  [ -z "$golden" ] && echo "hints: ['in/stages']"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
  echo "threads: $EQUIV_THREADS"
  echo "budget_wall_s: $EQUIV_BUDGET_S"
} > "$work/job.yaml"

# Prove the netlist equal; only exit 0 is a pass
echo "equiv: proving $netlist against ${golden:-the RTL} in $work"
start=$(date +%s)
(cd "$work" && eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1
status=$?
verdict=$(grep -h 'Verdict:' "$work/eqcheck.out" "$work/eqcheck.log" 2>/dev/null | tail -n 1 | sed 's/.*Verdict: //')
echo "equiv: ${verdict:-no verdict, log in $work/eqcheck.out} ($(( $(date +%s) - start )) s)"
if [ $status -ne 0 ]; then
  grep -h 'diagnosis:' "$work/eqcheck.log" 2>/dev/null | sed 's/.*diagnosis: /equiv:   /' | head -n 10
fi
exit $status
