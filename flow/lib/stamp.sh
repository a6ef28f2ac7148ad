#!/bin/sh
# rewrites the stamp only when the content of its inputs changed, so that make judges by content, not by date
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
for input in "$@"; do
  if [ -f "$input" ]; then
    sha256sum "$input"
  else
    echo "missing $input"
  fi
done > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
  rm "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
