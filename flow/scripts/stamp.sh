#!/usr/bin/env bash
# Content stamp for one flow stage
set -euo pipefail

stamp=$1
settings=$2
shift 2

hash=$( {
  printf '%s\n' "$settings"
  for file in "$@"; do
    printf '== %s\n' "$file"
    cat "$file"
  done
} | sha256sum | cut -d' ' -f1 )

mkdir -p "$(dirname "$stamp")"
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  exit 0
fi
name=$(basename "$stamp" .stamp)
echo "stamp: inputs of ${name#.} changed in $(dirname "$stamp")"
echo "$hash" > "$stamp"
