#!/usr/bin/env bash
# Source dates by content

# The flow's stages compare file dates, and a new checkout gives every file a new date. Each
# source whose content matches what the last build in the build folder read gets that build's
# date back, so a stage is redone only where an input's content changed.
set -euo pipefail
cd "$(dirname "$0")/.."
build=${1:?usage: source_dates.sh BUILD}
records=$build/source_dates
mkdir -p "$records"
kept=0
changed=0
while IFS= read -r -d '' file; do
    sum=$(sha1sum "$file" | cut -d' ' -f1)
    record=$records/$(printf '%s' "$file" | tr '/' '%')
    if [ -f "$record" ] && [ "$(cut -d' ' -f1 "$record")" = "$sum" ]; then
        touch -m -d "@$(cut -d' ' -f2 "$record")" "$file"
        kept=$((kept + 1))
    else
        echo "$sum $(stat -c %Y "$file")" > "$record"
        changed=$((changed + 1))
    fi
done < <(find rtl flow constraints design.json -type f -print0)
echo "source_dates: $kept sources keep their dates, $changed new or changed"
