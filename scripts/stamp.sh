#!/bin/sh
# Writes the settings and the content hashes of the files to STAMP, and touches it only when they changed.
stamp=$1
settings=$2
shift 2
mkdir -p "$(dirname "$stamp")"
{ echo "$settings"; sha256sum "$@"; } > "$stamp.new" || exit 1
if cmp -s "$stamp.new" "$stamp"; then
    rm -f "$stamp.new"
else
    mv "$stamp.new" "$stamp"
fi
