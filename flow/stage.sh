#!/usr/bin/env bash
# Runs one flow stage when the content of its inputs or its command has changed.
# usage: flow/stage.sh NAME "INPUT FILES" "OUTPUT FILES" COMMAND...
set -euo pipefail

name=$1
inputs=$2
outputs=$3
shift 3

build=${BUILD:-build/flow}
mkdir -p "$build/stamps" "$build/logs"
stamp=$build/stamps/$name.sha256
log=$build/logs/$name.log

# Content of every input, and the command itself
digest=$( { for file in $(printf '%s\n' $inputs | sort -u); do
              if [ ! -f "$file" ]; then echo "$name: missing input $file" >&2; exit 1; fi
              sha256sum "$file"
            done
            echo "$*"; } | sha256sum | cut -d' ' -f1 )

fresh=1
for file in $outputs; do
    [ -f "$file" ] || fresh=0
done
if [ $fresh = 1 ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    echo "$name: up to date"
    exit 0
fi

rm -f "$stamp"
echo "$name: running, log in $log"
start=$(date +%s)
status=0
"$@" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
echo "$name $seconds s, exit $status" | tee -a "$build/times.txt"
if [ $status != 0 ]; then
    tail -n 30 "$log"
    exit $status
fi
for file in $outputs; do
    if [ ! -f "$file" ] || [ "$(stat -c %Y "$file")" -lt "$start" ]; then echo "$name: $file was not written" >&2; exit 1; fi
done
echo "$digest" > "$stamp"
