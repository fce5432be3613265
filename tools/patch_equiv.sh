#!/usr/bin/env bash
# ECO patch against the patched synthesis
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: tools/patch_equiv.sh PATCHED_SYNTH CHANGED_NETLIST OUT_DIR" >&2
  exit 2
fi
golden=$(realpath "$1")
candidate=$(realpath "$2")
out_dir=$3
root=$(realpath "$(dirname "$0")/..")
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

mkdir -p "$out_dir"
work=$(realpath "$out_dir")
rm -rf "$work"/in "$work"/diff.vcd "$work"/report.json "$work"/equiv.log "$work"/job.yaml
mkdir -p "$work/in"
cd "$work"

# Gather the slow-corner cells and the SRAM views
libs=()
for vt in RVT LVT SLVT; do
  for group in INVBUF SIMPLE AO OA SEQ; do
    libs+=("$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)")
  done
done
for macro in fakeram7_64x256 fakeram_256x128 fakeregfile_128x64; do
  libs+=("$lib_dir/$macro.lib")
done

# Compare both without the scan outputs, register by register, in function.
# The pulse rule is off, because the base's repair already gave a clock gate
# enable a register reader that synthesis lacks (the proof of the routed base
# against its own synthesis stops there); sign-off's equivalence judges the
# finished layout in full.
python3 "$root/tools/drop_port.py" scan_out "$golden" in/golden.v
python3 "$root/tools/drop_port.py" scan_out "$candidate" in/candidate.v
{
  echo "input_paths: ['in/golden.v', 'in/candidate.v']"
  echo "verilog_design1_top: 'pdr'"
  echo "verilog_design2_top: 'pdr'"
  printf "liberty_files: ["
  printf "'%s', " "${libs[@]::${#libs[@]}-1}"
  printf "'%s']\n" "${libs[-1]}"
  echo "registers: paired"
  echo "constants: {scan_en: 0}"
  echo "control_rule: off"
  echo "threads: ${EQUIV_THREADS:-4}"
  echo "report_json: 'report.json'"
  echo "log_file: 'equiv.log'"
  echo "trace_vcd: 'diff.vcd'"
} > job.yaml
echo "patch equiv: proving $(basename "$candidate") against $(basename "$golden")"
set +e
eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
set -e
grep -E '^(EQUIVALENT|NOT-EQUIVALENT|INCONCLUSIVE)|first difference' eqcheck.out || true

# Exit 0 when equal, 1 with a trace of a difference, 2 when no answer came
case $status in
  0) echo "patch equiv: PASS"; exit 0 ;;
  1) if [ -s diff.vcd ]; then echo "patch equiv: FAIL, trace in $work/diff.vcd"; exit 1; fi
     echo "patch equiv: FAIL without a trace"; exit 2 ;;
  *) echo "patch equiv: no answer (exit $status), see $work/eqcheck.out"; tail -5 eqcheck.out; exit 2 ;;
esac
