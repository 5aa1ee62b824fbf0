#!/bin/sh
# Makes the run-time copy of the ASAP7 platform that every stage reads.
# The withdrawn fakeram7_256x256 is taken out of it, views and lists alike,
# so that no stage can map to it.
set -eu

kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
target=${1:-build/platform/asap7}
withdrawn=fakeram7_256x256

# fresh copy
rm -rf "$target.new"
mkdir -p "$(dirname "$target")"
cp -a "$kit" "$target.new"

# withdrawn macro
find "$target.new" -name "*$withdrawn*" -print -exec rm -f {} +
grep -rlI "$withdrawn" "$target.new" | while read -r file; do
    sed -i "/$withdrawn/d" "$file"
    echo "dropped $withdrawn from $file"
done

# compressed views are searched too, since grep -I skips them
left=$(grep -rlI "$withdrawn" "$target.new" || true)
for file in $(find "$target.new" -name "*.gz"); do
    if zcat "$file" | grep -q "$withdrawn"; then
        left="$left $file"
    fi
done
if [ -n "$left" ]; then
    echo "error: $withdrawn still named in:$left" >&2
    exit 1
fi

rm -rf "$target"
mv "$target.new" "$target"
