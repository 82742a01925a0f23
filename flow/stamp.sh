#!/bin/sh
stamp=$1
shift
files=
settings=
while [ $# -gt 0 ]; do
    if [ "$1" = "--" ]; then
        shift
        settings="$*"
        break
    fi
    files="$files $1"
    shift
done
for file in $files; do
    if [ ! -f "$file" ]; then
        echo "stamp.sh: $stamp: missing input $file" >&2
        exit 1
    fi
done

# The stamp is rewritten only when the digest of the files and settings changed.
digest=$( { cat $files | sha256sum; printf '%s\n' "$settings"; } | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
    mkdir -p "$(dirname "$stamp")"
    echo "$digest" > "$stamp"
fi
