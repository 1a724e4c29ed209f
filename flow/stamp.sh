#!/bin/sh
# ============================================================================
# stamp.sh                          Content stamp of a stage's inputs
# ============================================================================
# Usage: stamp.sh STAMP FILE...
# Writes the SHA-256 sums of the files into STAMP, and touches STAMP only when
# they differ from what it holds, so that make redoes a stage on a change of
# content and never on a change of date alone.

set -e
stamp=$1
shift

for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stamp.sh: missing input $file" >&2
        exit 1
    fi
done

mkdir -p "$(dirname "$stamp")"
sha256sum "$@" > "$stamp.new"
if [ -f "$stamp" ] && cmp -s "$stamp" "$stamp.new"; then
    rm -f "$stamp.new"
else
    mv -f "$stamp.new" "$stamp"
fi
