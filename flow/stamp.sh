#!/bin/sh
# Content stamp of a flow stage: flow/stamp.sh STAMP TEXT FILE...
# Writes STAMP (the SHA-256 of TEXT and of the files' contents) only when that hash differs from the
# one it holds, so that make redoes a stage only when the content of its inputs changes.
set -e
stamp=$1
text=$2
shift 2
mkdir -p "$(dirname "$stamp")"
for f in "$@"; do
    [ -f "$f" ] || { echo "stamp: missing input $f" >&2; exit 1; }
done
new=$( { printf '%s\n' "$text"; sha256sum "$@"; } | sha256sum | cut -d' ' -f1 )
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$new" ]; then
    exit 0
fi
printf '%s\n' "$new" > "$stamp"
echo "stamp: $(basename "$stamp" .stamp) inputs changed"
