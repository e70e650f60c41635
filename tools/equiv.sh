#!/bin/bash
# Seille-EQ equivalence check

set -euo pipefail
if [ $# -lt 4 ]; then
    echo "usage: $0 NETLIST STAGES WORK RTL..." >&2
    exit 2
fi

netlist=$1
stages=$2
work=$3
shift 3
top=${TOP:-seille_eq}
threads=${THREADS:-4}
wall=${EQUIV_WALL_S:-1800}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# Collect the slow libraries of every flavour the layout may use
libraries=()
for flavour in LVT SLVT RVT; do
    libraries+=("$lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib"
                "$lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz"
                "$lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz"
                "$lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz"
                "$lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz")
done
libraries+=("$lib_dir/fakeregfile_64x64.lib")

# Prepare the work folder
# eqcheck refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with its inputs one level down.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Write the reference without the scan outputs
echo "equivalence: reference from ${#@} RTL files"
gatesyn ref --top "$top" --threads "$threads" \
    $(printf -- '--lib %s ' "${libraries[@]}") \
    --remove-port scan_out \
    --findings "$work/in/findings.txt" \
    -o "$work/in/reference.v" "$@" 2> "$work/reference.log"

# Show findings that would weaken the proof
if grep -E '^(x|z|undriven|full_case|parallel_case|latch|stop) ' "$work/in/findings.txt"; then
    echo "equivalence: the reference has the findings above"
fi

# Copy the netlist without the scan outputs
perl -0pe 's/(module\s+\Q'"$top"'\E\s*\([^;]*?)\s*,\s*scan_out\b/$1/;
           s/\boutput\s+\[15:0\]\s+scan_out\s*;/wire [15:0] scan_out;/' \
    "$netlist" > "$work/in/netlist.v"
if grep -qE '^\s*output\s+\[15:0\]\s+scan_out\s*;' "$work/in/netlist.v"; then
    echo "equivalence: scan_out is still a port of the netlist copy" >&2
    exit 1
fi
cp -r "$stages" "$work/in/stages"

# Fill in the job
liberty=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${liberty%, }|" \
    -e "s|@WALL@|$wall|" -e "s|@THREADS@|$threads|" \
    "$(dirname "$0")/equiv.yaml" > "$work/job.yaml"

# Prove the netlist against the reference
echo "equivalence: $(basename "$netlist") against the RTL"
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -E 'Verdict|Found difference|diagnosis' eqcheck.out || tail -5 eqcheck.out
exit $status
