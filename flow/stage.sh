#!/bin/sh
# Run a flow stage when the content of its inputs has changed
set -eu

name=$1
shift
inputs=""
while [ "$1" != "--" ]; do
    inputs="$inputs $1"
    shift
done
shift

mkdir -p "$OUT_DIR"
stamp="$OUT_DIR/$name.stamp"
log="$OUT_DIR/$name.log"

# Hash the inputs and the settings that steer the stage
sums=$( (md5sum $inputs; env | grep -E '^(LEVEL|SDC|CLOCK_PERIOD_PS|RTL_DIR)=' | sort) )
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sums" ]; then
    echo "stage $name of $LEVEL: up to date"
    exit 0
fi

echo "stage $name of $LEVEL: running, log in $log"
rm -f "$stamp"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
    tail -n 20 "$log"
    echo "stage $name of $LEVEL: FAILED after $(( $(date +%s) - start )) s"
    exit 1
fi
grep -E '^(floorplan|scan_swap|scan_stitch|place_global|place_detail|views|image|synth):' "$log" || true
echo "$sums" > "$stamp"
echo "stage $name of $LEVEL: done in $(( $(date +%s) - start )) s"
