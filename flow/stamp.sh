#!/usr/bin/env bash
# Content stamp for make
set -euo pipefail

stamp=$1
shift

mkdir -p "$(dirname "$stamp")"
digest=$(mktemp)
trap 'rm -f "$digest"' EXIT

for item in "$@"; do
    if [[ $item == *=* ]]; then
        printf 'setting %s\n' "$item"
    elif [ -f "$item" ]; then
        printf '%s %s\n' "$(sha256sum < "$item" | cut -d' ' -f1)" "$item"
    else
        echo "stamp: input $item is missing" >&2
        exit 1
    fi
done > "$digest"

# touch the stamp only when the content changed, so that a stage reruns
# on a new input and not on a new time
if ! cmp -s "$digest" "$stamp"; then
    cp "$digest" "$stamp"
    echo "stamp: $stamp changed"
fi
