#!/bin/bash
# Proves a layout's netlist equal to the RTL: equivalence.sh WORK NETLIST STAGES RTL_FILES...
set -euo pipefail
work=$(realpath -m "$1")
netlist=$2
stages=$3
shift 3

libraries=()
for vt in LVT SLVT; do
  for group in INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz \
      OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    libraries+=("$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_$group")
  done
done
for macro in fakeregfile_128x64 fakeram7_64x256 fakeram_256x128; do
  libraries+=("$FLOW_HOME/platforms/asap7/lib/NLDM/$macro.lib")
done

# eqcheck refuses inputs in its working folder and paths through links, so the inputs go one folder below a
# real one.
rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"
gatesyn ref --top ldpc_engine $(printf -- '--lib %s ' "${libraries[@]}") -o "$work/in/ref.v" \
  --findings "$work/in/ref.findings" "$@"

# The reference holds x (constant and index findings), which may take any value. Scan is held off, as sign-off's
# comparison holds it, and the two clocks need the control rule off.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'ldpc_engine'"
  echo "verilog_design2_top: 'ldpc_engine'"
  echo "liberty_files: [$(printf "'%s'," "${libraries[@]}" | sed 's/,$//')]"
  echo "mode: replace"
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock: ['dclk', 'fclk']"
  echo "hints: ['in/stages']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "budget_wall_s: 1800"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
