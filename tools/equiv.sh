#!/usr/bin/env bash
# Netlist against RTL equivalence
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: tools/equiv.sh NETLIST OUT_DIR [STAGES_DIR]" >&2
  exit 2
fi
netlist=$(realpath "$1")
out_dir=$2
stages=${3:+$(realpath "$3")}
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET_S:-3600}
root=$(realpath "$(dirname "$0")/..")
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# Work in the real folder, with every input one folder below it
mkdir -p "$out_dir"
work=$(realpath "$out_dir")
rm -rf "$work/in" "$work/report.json" "$work/equiv.log"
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
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done

# Write the RTL reference without the scan outputs
echo "equiv: writing the RTL reference"
mapfile -t sources < <(grep -v -e '^\s*$' -e '^\s*#' -e '^\s*//' "$root/rtl/files.f" | sed "s|^|$root/|")
gatesyn ref --top pdr "${lib_args[@]}" --remove-port scan_out \
  --findings in/findings.txt -o in/ref.v "${sources[@]}"
if grep -q -E '^(stop|z)\b' in/findings.txt; then
  echo "equiv: the reference cannot be compared:"
  grep -E '^(stop|z)\b' in/findings.txt
  exit 1
fi

# Let an x of the RTL take any value, as sign-off does, and list each one
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case)\b' in/findings.txt; then
  golden_x=dont_care
  echo "equiv: the RTL leaves values open, compared as don't care:"
  grep -E '^(x|undriven|full_case|parallel_case)\b' in/findings.txt | sed 's/^/  /'
fi

# Copy the netlist with the scan outputs made inner wires
echo "equiv: copying $netlist without scan_out"
python3 "$root/tools/drop_port.py" scan_out "$netlist" in/net.v

# Take the synthesis stages as hints where they match this netlist
hints=""
if [ -n "$stages" ]; then
  cp -r "$stages" in/stages
  hints="hints: ['in/stages']"
fi

# Write the job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'pdr'"
  echo "verilog_design2_top: 'pdr'"
  printf "liberty_files: ["
  printf "'%s', " "${libs[@]::${#libs[@]}-1}"
  printf "'%s']\n" "${libs[-1]}"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "constants: {scan_en: 0}"
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "report_json: 'report.json'"
  echo "log_file: 'equiv.log'"
  [ -n "$hints" ] && echo "$hints"
} > job.yaml

# Prove it; only exit 0 is a pass
echo "equiv: proving $(basename "$netlist") against the RTL"
set +e
eqcheck --config job.yaml
status=$?
set -e
if [ $status -ne 0 ]; then
  echo "equiv: FAIL (exit $status), see $work/equiv.log"
  exit 1
fi
echo "equiv: PASS"
