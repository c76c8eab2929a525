#!/usr/bin/env bash
# Stage key from file contents
# Usage: key.sh KEY FILE... ; KEY is rewritten only when the contents change, so make
# reruns a stage when its inputs change and not when their dates do.
set -euo pipefail
key=$1
shift
mkdir -p "$(dirname "$key")"
for file in "$@"; do
  if [[ ! -e $file ]]; then
    echo "key: missing input $file" >&2
    exit 1
  fi
done
sum=$(cat "$@" | sha256sum | cut -d' ' -f1)
if [[ ! -e $key ]] || [[ $(cat "$key") != "$sum" ]]; then
  echo "$sum" > "$key"
fi
