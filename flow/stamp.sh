#!/bin/sh
# Content stamp of a stage's inputs
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stamp: $file is missing" >&2
        exit 1
    fi
done
# Rewrite the stamp only when the files' names or contents change
# Make then redoes a stage for new content and never for a new date.
sum=$(for file in "$@"; do printf '%s ' "$file"; sha256sum < "$file"; done | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
    echo "$sum" > "$stamp"
    echo "stamp: $(basename "$stamp" .sum) inputs changed"
fi
