#!/bin/sh
set -e
# The stamp is rewritten only when the hash changes, so that make follows content, not time.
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
