#!/bin/sh
# sh tools/eqcheck/run.sh WORK NETLIST STAGES PLATFORM SOURCES..
# Proves the synthesized netlist against the RTL. eqcheck refuses paths
# through links and inputs in its own folder, so WORK is resolved to its
# real path and the inputs go into WORK/in.
set -eu

work=$(realpath -m "$1")
netlist=$2
stages=$3
platform=$(realpath "$4")
shift 4

rm -rf "$work"
mkdir -p "$work/in"

# standard cells as synthesis used them, macros as boxes
cells=""
for group in INVBUF SIMPLE AO OA SEQ; do
    for flavour in LVT RVT SLVT; do
        cells="$cells $(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*)"
    done
done
macros="$platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram_256x64.lib"

# reference, without the scan outputs that the layout rewires
lib_words=""
for file in $cells $macros; do
    lib_words="$lib_words --lib $file"
done
gatesyn ref --top btb $lib_words --remove-port scan_out \
    --findings "$work/in/ref.found" -o "$work/in/ref.v" "$@"
if [ -s "$work/in/ref.found" ]; then
    echo "reference findings:"
    cat "$work/in/ref.found"
fi

# netlist copy without the scan outputs
python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head, count=1)
body, found = re.subn(r"\boutput\s+(\[\d+:\d+\]\s*)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
if not found or "scan_out" in head:
    sys.exit("scan_out port not found in " + sys.argv[1])
open(sys.argv[2], "w").write(head + ";" + body)
EOF

cp -r "$stages" "$work/in/st"

# job
libraries=$(printf "'%s', " $cells $macros)
sed "s|@LIBRARIES@|[${libraries%, }]|" tools/eqcheck/job.yaml > "$work/job.yaml"

cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
echo "exit $status after $(( $(date +%s) - start )) s" | tee -a run.log
tail -n 20 run.log
exit $status
