#!/bin/sh
# Content stamp: rewrites OUT only when the settings or the content of the files change.
set -eu

if [ $# -lt 3 ]; then
    echo "usage: stamp.sh OUT SETTINGS FILE..." >&2
    exit 2
fi
out=$1
settings=$2
shift 2

new=$( { printf '%s\n' "$settings"; sha256sum -- "$@"; } )
mkdir -p "$(dirname "$out")"
if [ -f "$out" ] && [ "$(cat "$out")" = "$new" ]; then
    exit 0
fi
printf '%s\n' "$new" > "$out"
