#!/usr/bin/env bash
# Usage: content_stamp.sh STAMP FILE... ; rewrites STAMP only when the inputs' content changed
set -euo pipefail

stamp=$1
shift

for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "content_stamp: missing input $file" >&2
        exit 1
    fi
done

digest=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
mkdir -p "$(dirname "$stamp")"

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    exit 0
fi
echo "$digest" > "$stamp"
