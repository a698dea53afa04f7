#!/usr/bin/env bash
# Usage: stamp.sh [--adopt] [--dry] STAMP INPUT... (settings on standard input)
# STAMP is rewritten only when the hash of the settings and of the inputs' names and contents changes, and
# STAMP.checked is touched once the hash is taken. The settings with the inputs' names, and the hash of each input,
# stand beside the stamp in STAMP.settings and STAMP.inputs, and a changed stamp names the inputs that changed.
# A SPEF is hashed without its *DATE line, which changes at every extraction.
# With --adopt a stamp that did not exist yet is dated 1970, so that the files made from it in a build from before
# the stamps are taken as they stand. With --dry (make -n) a missing input, which the real run would make first,
# leaves the stamp unchecked instead of failing.
set -euo pipefail

adopt=0
dry=0
while [[ $1 == --* ]]; do
    case $1 in
        --adopt) adopt=1 ;;
        --dry) dry=1 ;;
        *) echo "stamp.sh: unknown option $1" >&2; exit 1 ;;
    esac
    shift
done
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"

settings=$(mktemp)
listing=$(mktemp)
record=$(mktemp)
trap 'rm -f "$settings" "$listing" "$record"' EXIT
cat > "$settings"
{ cat "$settings"; echo "$@"; } > "$record"

for input in "$@"; do
    if [[ -d $input ]]; then
        find "$input" -type f -print0 | LC_ALL=C sort -z | xargs -0r sha256sum
    elif [[ $input == *.spef && -f $input ]]; then
        printf '%s  %s\n' "$(sed '/^\*DATE /d' "$input" | sha256sum | cut -d' ' -f1)" "$input"
    elif [[ -f $input ]]; then
        sha256sum "$input"
    elif [[ $dry == 1 ]]; then
        exit 0
    else
        echo "stamp.sh: $input is missing" >&2
        exit 1
    fi
done > "$listing"

hash=$(cat "$settings" "$listing" | sha256sum | cut -d' ' -f1)

if [[ ! -f $stamp || $(cat "$stamp") != "$hash" ]]; then
    changed=""
    new=1
    if [[ -f $stamp ]]; then
        new=0
    fi
    if [[ -f $stamp.inputs && -f $stamp.settings ]]; then
        head -n -1 "$stamp.settings" | cmp -s "$settings" - || changed="settings"
        for name in $(sort "$stamp.inputs" | comm -13 - <(sort "$listing") | cut -c 67-); do
            changed+="${changed:+, }$name"
        done
        for name in $(cut -c 67- "$stamp.inputs" | sort | comm -23 - <(cut -c 67- "$listing" | sort)); do
            changed+="${changed:+, }$name left out"
        done
    fi
    cat "$record" > "$stamp.settings"
    cat "$listing" > "$stamp.inputs"
    echo "$hash" > "$stamp"
    if [[ $adopt == 1 && $new == 1 ]]; then
        touch -d @0 "$stamp"
        echo "stamp: $stamp written for the files that stand"
    else
        echo "stamp: $stamp changed${changed:+ ($changed)}"
    fi
else
    cmp -s "$record" "$stamp.settings" 2>/dev/null || cat "$record" > "$stamp.settings"
    cmp -s "$listing" "$stamp.inputs" 2>/dev/null || cat "$listing" > "$stamp.inputs"
fi
touch "$stamp.checked"
