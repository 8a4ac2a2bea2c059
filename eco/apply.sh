#!/bin/sh
# Sources of a patched revision
set -eu

out=$1
shift
[ $# -gt 0 ] || { echo "eco: no patch named" >&2; exit 1; }

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# Copy the base sources
cp -r rtl tb tests "$scratch"/

# Apply the patches in the order given
for name in "$@"; do
    patch_file=eco/$name.patch
    [ -f "$patch_file" ] || { echo "eco: no $patch_file" >&2; exit 1; }
    patch -s -p1 --no-backup-if-mismatch -d "$scratch" < "$patch_file"
    if find "$scratch" -name '*.rej' -o -name '*.orig' | grep -q .; then
        echo "eco: $patch_file does not apply cleanly" >&2
        exit 1
    fi
done

# Update the copy file by file
# Contents are compared, so a file whose content did not change keeps its date.
mkdir -p "$out"
rsync -rc --delete "$scratch"/rtl "$scratch"/tb "$scratch"/tests "$out"/

# The copy's test scripts run the simulator through tools/ (the link is
# left alone when it is right, since checks may read the copy meanwhile)
[ "$(readlink "$out/tools" 2>/dev/null)" = "$PWD/tools" ] || ln -sfn "$PWD/tools" "$out/tools"
echo "eco: $* applied in $out"
