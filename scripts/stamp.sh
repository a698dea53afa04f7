#!/usr/bin/env bash
# Usage: stamp.sh STAMP INPUT... (settings on standard input)
# STAMP is rewritten only when the hash of the settings and of the inputs' names and contents changes.
set -euo pipefail

stamp=$1
shift

hash=$(
    {
        cat
        for input in "$@"; do
            if [[ -d $input ]]; then
                find "$input" -type f -print0 | LC_ALL=C sort -z | xargs -0r sha256sum
            elif [[ -f $input ]]; then
                sha256sum "$input"
            else
                echo "stamp.sh: $input is missing" >&2
                exit 1
            fi
        done
    } | sha256sum | cut -d' ' -f1
)

if [[ ! -f $stamp || $(cat "$stamp") != "$hash" ]]; then
    mkdir -p "$(dirname "$stamp")"
    echo "$hash" > "$stamp"
    echo "stamp: $stamp changed"
fi
