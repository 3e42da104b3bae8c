#!/usr/bin/env bash
# Equivalence of the stitched netlist with the RTL

set -euo pipefail
trap 'echo "equivalence: FAIL, stopped at line $LINENO of equivalence.sh"' ERR

mode=${1:-}
case "$mode" in
  prove|selftest) shift ;;
  *) echo "usage: equivalence.sh prove|selftest RTL_FILE..." >&2; exit 2 ;;
esac

top=$EQUIV_TOP
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL_S:-420}
platform=$(realpath -e "$PLATFORM_DIR")
odb=$(realpath -e "$EQUIV_ODB")
stages=$(realpath -e "$EQUIV_STAGES")
start=$SECONDS

# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs
# in the resolved build folder and reads everything that it compares from the folder below.
work=$(realpath -m "$EQUIV_DIR")
if [ "$mode" = selftest ]; then
  work=$work/selftest
fi
inputs=$work/inputs
rm -rf "$inputs"
mkdir -p "$inputs"

# Collect the slow corner of every flavour, the SRAM views last
libraries=()
for flavour in $EQUIV_VT; do
  for family in AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz \
                SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib; do
    libraries+=("$platform/lib/NLDM/asap7sc7p5t_$(printf "$family" "$flavour")")
  done
done
for macro in $EQUIV_MACROS; do
  libraries+=("$platform/lib/NLDM/$macro.lib")
done

# Write the netlist of the stitched layout without its tap, fill and decap cells
echo "equivalence: writing the netlist of $(basename "$odb")"
netlist=$inputs/$top.v
cat > "$work/write_netlist.tcl" <<EOF
read_db $odb
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [\$library getMasters] {
    set signals 0
    foreach mterm [\$master getMTerms] {
      if {[\$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!\$signals} { lappend physical [\$master getName] }
  }
}
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[\$inst getMaster] getName] in \$physical} { incr count }
}
puts "equivalence: \$count tap, fill and decap cells left out of the netlist"
write_verilog -remove_cells \$physical $netlist
EOF
"$PNR_TOOL" -threads "$threads" -no_splash -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
  || { tail -n 20 "$work/write_netlist.log"; echo "equivalence: FAIL, no netlist was written"; exit 1; }
grep '^equivalence: ' "$work/write_netlist.log"

# Write the reference from the RTL without the scan outputs, which the chains drive only after
# stitching
echo "equivalence: writing the reference of $top from $# files"
library_options=()
for library in "${libraries[@]}"; do
  library_options+=(--lib "$library")
done
"$SYNTH_TOOL" ref --top "$top" "${library_options[@]}" --remove-port scan_out \
  --findings "$inputs/reference.findings" -o "$inputs/reference.v" "$@" > "$work/reference.log" 2>&1 \
  || { tail -n 20 "$work/reference.log"; echo "equivalence: FAIL, no reference was written"; exit 1; }

# Show what the reference leaves open. An x of the RTL, such as a read past the end of an
# array, lets the netlist take any value there, so the job takes the reference's x as don't care.
grep -Ev '^(wire|memory|module|file|box) ' "$inputs/reference.findings" | sed 's/^/equivalence: reference finding: /' || true
if grep -q '^stop' "$inputs/reference.findings"; then
  echo "equivalence: FAIL, the reference was refused"
  exit 1
fi

# Take the scan outputs off a copy of the netlist
candidate=$inputs/$top.scan_off.v
python3 - "$netlist" "$candidate" <<'EOF'
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
header = re.search(r'module\s+\S+\s*\((.*?)\);', text, re.S)
ports = [port.strip() for port in header.group(1).split(',')]
ports.remove('scan_out')
text = text[:header.start(1)] + ',\n    '.join(ports) + text[header.end(1):]
text, count = re.subn(r'^(\s*)output(\s+\[\d+:0\]\s+scan_out;)', r'\1wire\2', text, count=1, flags=re.M)
if count != 1:
    sys.exit('equivalence: no declaration of the output scan_out')
open(target, 'w').write(text)
EOF

# Change the function of one gate for the self-test: the first AND2 becomes an OR2
if [ "$mode" = selftest ]; then
  mutant=$inputs/$top.mutant.v
  gate=$(grep -m 1 -oE '^ AND2x2_ASAP7_75t_R [^ ]+' "$candidate" | cut -d ' ' -f 3 || true)
  if [ -z "$gate" ]; then
    echo "equivalence selftest: FAIL, the netlist holds no AND2x2_ASAP7_75t_R"
    exit 1
  fi
  sed "0,/^ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /" "$candidate" > "$mutant"
  rm "$candidate"
  candidate=$mutant
  echo "equivalence: $gate changed from AND2x2_ASAP7_75t_R to OR2x2_ASAP7_75t_R"
fi

# Write the job. Both clocks are listed, scan shift and scan mode are held off, and every gate
# that is not in a library stops the run.
quoted_libraries=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/$(basename "$candidate")', 'inputs/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted_libraries%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['npu_clk', 'hclk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
hints: ['$stages']
no_guess: true
threads: $threads
budget_wall_s: $wall
budget_rss_gb: 8
report_json: 'report.json'
log_file: 'check.log'
EOF

# Run the proof. Only exit 0 is a proof, and 2 means that no answer was found.
echo "equivalence: proving $(basename "$candidate") against the reference, at most $wall s"
rm -f "$work/report.json" "$work/check.log"
status=0
(cd "$work" && "$LEC_TOOL" --config job.yaml) > "$work/output.log" 2>&1 || status=$?
grep -E 'search is at work|diagnosis:|Verdict:' "$work/output.log" | sed -e 's/^\[[^]]*\] \[[a-z]*\] \[[a-z]*\] //' \
  -e 's/^/equivalence: /' | cut -c 1-1000 || true
if [ "$status" -ne 0 ] && [ -f "$work/report.json" ]; then
  python3 -c 'import json, sys; print("equivalence: why:", json.load(open(sys.argv[1])).get("why") or "-")' \
    "$work/report.json" || true
fi
case $status in
  0) outcome="equal to the RTL" ;;
  1) outcome="not equal to the RTL" ;;
  2) outcome="no answer" ;;
  3) outcome="netlist refused" ;;
  4) outcome="job, library or reference refused" ;;
  *) outcome="the checker could not run" ;;
esac
elapsed=$((SECONDS - start))

# Pass the self-test where the proof fails on the changed gate. A fault deep in the next-state
# logic can end as no answer once the budget is spent, which the proof also counts as a failure.
# A refused netlist or job proves nothing about the check.
if [ "$mode" = selftest ]; then
  if [ "$status" -eq 1 ] || [ "$status" -eq 2 ]; then
    echo "equivalence selftest: PASS, the proof fails on the changed gate $gate (exit $status, $outcome) in $elapsed s"
    exit 0
  fi
  echo "equivalence selftest: FAIL, the changed gate $gate gave exit $status ($outcome) in $elapsed s"
  exit 1
fi

# Take exit 0 as a proof only with the checker's own verdict beside it
if [ "$status" -eq 0 ] && grep -q 'Verdict: EQUIVALENT (exit 0)' "$work/output.log"; then
  echo "equivalence: PASS, $(basename "$odb") is $outcome (exit 0) in $elapsed s"
  exit 0
fi
echo "equivalence: FAIL, $(basename "$odb") gave exit $status ($outcome) in $elapsed s, see $work/output.log"
exit 1
