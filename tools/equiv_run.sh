#!/usr/bin/env bash
# Prove one netlist equal to the RTL: equiv_run.sh plain|scan FOLDER NETLIST STAGES RTL..
# or to another netlist that is proved equal to the RTL: equiv_run.sh netlist FOLDER NETLIST - GOLDEN
set -euo pipefail

kind=$1
folder=$2
netlist=$3
stages=$4
shift 4
synth=${SYNTH:-gatesyn}
equiv=${EQUIV:-eqcheck}
here=$(dirname "$0")

# Libraries, as synthesis reads them
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
platform=$FLOW_HOME/platforms/ihp-sg13g2
libs=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
lib_options=(--lib "${libs[0]}")
for macro in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist; do
    lib=$platform/lib/${macro}_slow_1p08V_125C.lib
    [ -f "$lib" ] || lib=$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    libs+=("$lib")
    lib_options+=(--lib "$lib")
done

# The checker refuses a path through a link and inputs beside the job, so the job runs in the real
# folder and its inputs lie in in/.
mkdir -p "$folder"
folder=$(cd "$folder" && pwd -P)
rm -rf "$folder/in"
mkdir "$folder/in"

# Reference and netlist
# With scan the chain outputs carry shift data, so they leave both designs and scan_en and test_mode
# are held low.
ref_options=()
constants='{}'
if [ "$kind" = scan ] || [ "$kind" = netlist ]; then
    ref_options=(--remove-port scan_out)
    constants='{scan_en: 0, test_mode: 0}'
    "$here/equiv_drop_port.sh" scan_out < "$netlist" > "$folder/in/net.v"
else
    cp "$netlist" "$folder/in/net.v"
fi
template=$here/equiv_job.yaml
if [ "$kind" = netlist ]; then
    # The golden is the synthesized netlist, proved equal to the RTL on its own, without its scan outputs.
    "$here/equiv_drop_port.sh" scan_out < "$1" > "$folder/in/ref.v"
    template=$here/equiv_job_netlist.yaml
else
    "$synth" ref --top lsm -G "LANES=${LANES:-4}" --language 1364-2005 "${lib_options[@]}" \
        "${ref_options[@]}" --findings "$folder/in/ref.findings" -o "$folder/in/ref.v" "$@" \
        > "$folder/ref.log" 2>&1 || { cat "$folder/ref.log"; exit 1; }
    cp -r "$stages" "$folder/in/stages"
fi

# Job
liberty=$(printf "'%s', " "${libs[@]}")
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@CONSTANTS@|$constants|" \
    -e "s|@THREADS@|${THREADS:-4}|" -e "s|@WALL@|${EQUIV_WALL:-300}|" \
    "$template" > "$folder/job.yaml"

# Check
cd "$folder"
start=$(date +%s)
status=0
"$equiv" --config job.yaml > run.log 2>&1 || status=$?
grep -m 1 'Verdict:' eqcheck.log 2>/dev/null || tail -n 5 run.log
echo "equivalence $kind: exit $status after $(( $(date +%s) - start )) s, $folder/report.json"
exit $status
